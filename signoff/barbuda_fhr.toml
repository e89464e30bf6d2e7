include = "signoff/barbuda_fhr.limits.toml"
design = "designs/barbuda_fhr.json"

[files]
synth = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/base/1_synth.v"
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
