read_slang --top fhr_rx_fifo_path --single-unit ../../rtl/fhr_reset_sync.sv ../../rtl/fhr_sync.sv ../../rtl/fhr_clock_gate.sv ../../rtl/fhr_async_fifo.sv ../../rtl/fhr_lane_rx_arbiter.sv icg_model.sv fhr_rx_fifo_path.sv
proc
flatten
memory
opt_clean
rename fhr_rx_fifo_path gold
design -stash gold
