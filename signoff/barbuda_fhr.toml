include = "signoff/barbuda_fhr.limits.toml"
design = "designs/barbuda_fhr.json"

[files]
synth = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/base/1_2_yosys.v"
odb = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/base/6_final.odb"
gds = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barbuda_fhr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barbuda_fhr.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fhr_lane"
lef = "build/flow/fhr_lane/views/fhr_lane.lef"
gds = "build/flow/fhr_lane/results/asap7/fhr_lane/base/6_final.gds"
lib = { slow = "build/flow/fhr_lane/views/fhr_lane_slow.lib", typical = "build/flow/fhr_lane/views/fhr_lane_typical.lib", fast = "build/flow/fhr_lane/views/fhr_lane_fast.lib" }
