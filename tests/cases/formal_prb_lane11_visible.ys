mutate -mode const1 -module gate -cell mutant_0 -port Y -portbit 3
