include = "signoff/fhr_lane.limits.toml"
design = "designs/fhr_lane.json"

[files]
synth = "build/flow/fhr_lane/results/asap7/fhr_lane/base/1_synth.v"
odb = "build/flow/fhr_lane/results/asap7/fhr_lane/base/6_final.odb"
gds = "build/flow/fhr_lane/results/asap7/fhr_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_lane.shift.sdc"]
