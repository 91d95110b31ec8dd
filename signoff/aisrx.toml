include = "signoff/aisrx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aisrx.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
