mutate -mode inv -module gate -cell mutant_0 -port A -portbit 2
