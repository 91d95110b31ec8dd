# Release 1.3: the capture cancel ECO on the routed database of release 1.2 (flow/eco_cancel.tcl)
include = "signoff/aisrx.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/aisrx.v"
def = "build/flow/results/sky130hd/aisrx/eco/6_final.def"
gds = "build/flow/results/sky130hd/aisrx/eco/6_final.gds"

# Start: the final layout of release 1.2. No start cell moves or goes, and no port, pin, outline
# or clock tree cell changes.
[frozen]
start = "build/flow/results/sky130hd/aisrx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_csr.cap_cancel*"]
reason = "the new cancel request register is a sink of the core_clk tree, on the leaf net of cap_active beside it"

# Own targets, from the patch: 17 clears, the cancel term, the decode, three repeaters and the
# new register make 23 cells, and the global router's antenna repair puts one load gate on the
# long nets (seen in the ECO's trial runs). The patch touches 48 nets: 23 new ones and 25 that
# gained or lost a pin.
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit and word aligned, so the byte address bits of the APB address are ignored as the interface specification states"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_lane[*].u_fifo.wr_gray", "u_ingress.g_lane[*].u_fifo.rd_gray", "u_ingress.g_lane[*].u_fifo.lane_ack", "u_ingress.g_lane[*].u_fifo.lane_overflow", "u_ingress.u_deskew.flush", "u_apb_slave.req", "u_csr.ack"]
reason = "Gray pointers of the lane FIFOs both ways, the flush handshake, the lane overflow level and the APB request and acknowledge levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_lane[*].u_fifo.g_word[*].word_data"]
to = ["u_ingress.g_lane[*].u_fifo.head_data", "u_ingress.g_lane[*].u_fifo.head_flag"]
reason = "FIFO words are read into the head register only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata"]
to = ["u_csr.access_write", "u_csr.access_addr", "u_csr.access_wdata"]
reason = "the APB side holds address, data and direction while its request is high; the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_err"]
to = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "the core holds read data and error while its acknowledge is high; the APB side takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n", "lane_rst_n*"]
to = ["u_core_rst.meta_n", "u_apb_rst.meta_n", "g_lane_rst[*].u_lane_rst.meta_n"]
reason = "each reset pin enters its own domain's reset synchronizer, which asserts and releases on the clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_rst.sync_n", "u_apb_rst.sync_n", "u_ingress.core_up", "u_ingress.g_lane[*].u_fifo.lane_up"]
reason = "a domain's reset state reaches the other side of a lane FIFO or of the APB handshake only through a synchronizer there"
