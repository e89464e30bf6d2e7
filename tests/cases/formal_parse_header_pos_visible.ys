mutate -mode inv -module gate -cell mutant_0 -port A -portbit 0
mutate -mode inv -module gate -cell mutant_0 -port A -portbit 2
mutate -mode inv -module gate -cell mutant_0 -port A -portbit 3
