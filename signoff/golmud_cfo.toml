include = "signoff/golmud_cfo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
def = "build/flow/route.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/golmud_cfo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/golmud_cfo_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[allow]]
what = "constant_output"
names = ["o_mac_rpt_data[63]"]
reason = "the report's reserved bit 63 is 0 by the interface specification"
