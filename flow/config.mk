# OpenROAD-flow-scripts settings for aisrx, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth
KIT_DIR ?= $(PROJECT_DIR)/build/flow/kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = aisrx
export PLATFORM = sky130hd
export NUM_CORES = 8

# Design
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/aisrx.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Run-time copies of the SRAM views: the Liberty without its 0.04 ns pin slew limit, the LEF
# with gate areas on its inputs for the antenna repair
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM).lib

# Corners: setup at ss, hold at ss and ff
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Scan flops come in after the floorplan and enable flops are slow as scan flops, so synthesis
# and repair take neither
export DONT_USE_CELLS += sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__edfxtp* sky130_fd_sc_hd__edfxbp* \
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*

# Floorplan
export DIE_AREA := $(shell PDK_ROOT=$(PDK_ROOT) tclsh $(FLOW_DIR)/outline.tcl die)
export CORE_AREA := $(shell PDK_ROOT=$(PDK_ROOT) tclsh $(FLOW_DIR)/outline.tcl core)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# The floorplan's own repair sizes cells on wire-load guesses before anything is placed, which
# cost 0.18 mm2 at the first run for nothing the placement repair would not redo. This margin
# leaves it no endpoint to take. The hooks of the later stages set REPAIR_SETUP_MARGIN in its
# place.
export SETUP_SLACK_MARGIN = -10.0
export REPAIR_SETUP_MARGIN = 0.0

# Wire resistance and capacitance for estimates, per corner: fitted to the sign-off's maximum-RC
# (slow) and minimum-RC (fast) extraction of a routed layout of this design (runs/layer-rc.rst).
# The platform's values read 0.80 of the capacitance and 0.74 of the resistance at ss.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Routing layers: signals on met1 to met4, met5 carries power only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree. The stage's own repair is skipped: the hook after the tree reads the constraints
# again, so that port budgets count from the built tree, and repairs there.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.15

# Repairs fix slew to 30% under the limit. Extraction after routing reads nets that detour round
# an SRAM row up to a fifth slower than the estimates that repair times them on.
export SLEW_MARGIN = 30

# Global route. Antennas are repaired in the hook with a margin, in place of the stage's own pass.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
