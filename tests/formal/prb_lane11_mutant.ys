mutate -mode const0 -module gate -cell mutant_0 -port Y -portbit 1
