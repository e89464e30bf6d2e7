# Yosys, after the sources are read (SYNTH_CANONICALIZE_TCL).
#
# The core reset reaches each partition through two flops of its own (lane_core_rst_stage_n and
# lane_core_rst_n), and the top's own logic through a third (top_core_rst_n). Their inputs are
# equal, so opt_merge made one flop of all nine, and route-8's flat shift timing read that flop
# driving all four partitions from one place: 363 ps of its path to u_lane3 lay in the top
# (-7.1 ps at SS). A keep attribute on a multi-bit register does not stop the merge of its bits,
# so these registers are split into one-bit flops first and each flop is kept. The counts stop
# synthesis if the registers are renamed or changed.
set fhr_reset_flops {w:lane_core_rst_stage_n w:lane_core_rst_n w:top_core_rst_n %u %u %ci1}
select -assert-count 3 {*}$fhr_reset_flops t:\$dff %i
techmap {*}$fhr_reset_flops t:\$dff %i
select -assert-count 9 {*}$fhr_reset_flops t:\$_DFF_P_ %i
setattr -set keep 1 {*}$fhr_reset_flops t:\$_DFF_P_ %i
