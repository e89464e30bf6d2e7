read_slang --top fhr_relay_parse --single-unit ../../rtl/fhr_relay_parse.sv
proc
memory
opt_clean
rename fhr_relay_parse gold
design -stash gold

read_slang --top fhr_relay_parse --single-unit ../../rtl/fhr_relay_parse.sv
proc
memory
opt_clean
rename fhr_relay_parse gate

# Reset multiplexer of header_pos, whose A input holds the reset value
rename -enumerate -pattern mutant_% w:header_pos %ci2:+$dff[Q,D] %ci2:+$mux[Y] t:$mux %i
