# The synchronizer that carries the core reset to the write side asserts at once
read_slang --top fhr_rx_fifo_path --top fhr_rx_fifo_path_at_once --single-unit ../../rtl/fhr_reset_sync.sv ../../rtl/fhr_sync.sv ../../rtl/fhr_clock_gate.sv ../../rtl/fhr_async_fifo.sv ../../rtl/fhr_lane_rx_arbiter.sv icg_model.sv rx_reset_at_once.sv fhr_rx_fifo_path.sv
proc
flatten
memory
opt_clean
rename fhr_rx_fifo_path gate
