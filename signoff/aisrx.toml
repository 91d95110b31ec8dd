include = "signoff/aisrx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aisrx.v"
def = "build/flow/results/sky130hd/aisrx/base/6_final.def"
gds = "build/flow/results/sky130hd/aisrx/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns slew, which no kit cell can drive; sign-off holds them to the SDC's 1.0 ns design limit, and the layout flow, which reads a copy of the Liberty without the 0.04 ns lines, keeps them under the macro's own 0.5 ns default"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"
