[tasks]
proof
selftest

[options]
mode prove
timeout 1800
proof: expect pass
selftest: expect fail

[engines]
abc pdr

[script]
read_slang --top fhr_relay --single-unit fhr_lane_pkg.sv fhr_relay.sv fhr_relay_crc.sv fhr_relay_delineate.sv fhr_relay_descramble.sv fhr_relay_extract.sv fhr_relay_fcs_insert.sv fhr_relay_fcs_sum.sv fhr_relay_lookup.sv fhr_relay_parse.sv fhr_relay_rewrite.sv check.sv
prep -top fhr_relay
memory_map
setundef -zero -init

[files]
../../rtl/fhr_lane_pkg.sv
../../rtl/fhr_relay.sv
../../rtl/fhr_relay_crc.sv
../../rtl/fhr_relay_delineate.sv
../../rtl/fhr_relay_descramble.sv
../../rtl/fhr_relay_extract.sv
../../rtl/fhr_relay_fcs_insert.sv
../../rtl/fhr_relay_fcs_sum.sv
../../rtl/fhr_relay_lookup.sv
../../rtl/fhr_relay_parse.sv
../../rtl/fhr_relay_rewrite.sv
proof: check.sv fhr_relay_count.sv
selftest: check.sv ../cases/formal_relay_count_tight.sv
