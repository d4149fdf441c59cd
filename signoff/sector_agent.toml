include = "signoff/sector_agent.limits.toml"
design = "design.json"

# FILES
[files]
synth = "build/flow/synth/sector_agent.v"
def = "build/flow/final/sector_agent.def"
gds = "build/flow/final/sector_agent.gds"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
