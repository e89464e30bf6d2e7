# MITER
# Every output of both copies is compared at every step of the global clock, from a start of
# zeros, with each design clock free to rise at any step. Undefined
# constants are read as zeros in both.
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setattr -set gclk 1 w:in_global_clock
setundef -zero -init
setundef -zero

# AIGER MODEL
formalff -clk2ff w:in_global_clock %co1 t:$dff %i
clk2fflogic
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit -hierarchy
setundef -undriven -anyseq
opt -fast
flatten
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
setundef -zero
