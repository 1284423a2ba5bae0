export PLATFORM = asap7
export DESIGN_NAME = pickaxe_mdm

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/flow.sdc
export CORNER = WC
# LVT comes first, so flops and clock buffers are LVT. The RTL's clock gates
# and clock multiplexers and the port driver of the sign-off limits are RVT
# cells, so RVT is read too, and every RVT cell is dont_use (mk/flow.mk).
export ASAP7_USE_VT = LVT SLVT RVT
export ABC_AREA = 0
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_ARGS = -noabc
# Arrays become flip-flops word by word before synthesis (see the script).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_memories.tcl
# Clock gates are inferred from the registers' load enables (see the script).
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth_gated.tcl
export CLOCK_GATE_MIN_FLOPS = 8

# macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef \
                         $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
# The chains are stitched by location once the cells have a first place.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/port_buffers.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl
export PLACE_DENSITY = 0.62
# Sign-off read the worst hold at FF 9 ps under the flow's aim in signoff-7
# (+1.0 ps against 10), and a top that times the block flat reads hold inside
# it 4 to 6 ps worse, so the block aims higher than before. At 18 ps nearly
# every scan input fell under the aim, and the repair after the tree stopped
# at its buffer limit (trial9, 12,807 buffers); 14 ps finished with 9,622
# (trial11), against 7,236 at 10 (trial10).
export HOLD_SLACK_MARGIN = 14
# Slew margin: signoff-2 found 639 pins over the 320 ps limit at SS after
# the repairs had met it on the estimates, and signoff-3, with 10%, still 54:
# long nets from small drivers read up to 24% above the estimate once
# extracted (runs/slew-classes.rst).
export SLEW_MARGIN = 25
# Setup slack read about 60 ps worse after extraction than with global-route
# parasitics in route-2, so the repairs keep a margin.
export SETUP_SLACK_MARGIN = 40
# Timing repair works on the worst fifth of the failing endpoints by total
# slack. At 80,000 cells a full pass after global routing did not finish in
# the cts-1 run.
export TNS_END_PERCENT = 20
# After the step's timing repair, slew is repaired once more on the final
# global routes (see the script).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route_repair.tcl

# clock tree
# Clock buffers are SLVT and flops stay LVT, the first threshold read. The
# tree's own repair is skipped, because port budgets follow the built tree and
# the constraints must be read again before setup and hold are repaired.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/clock_tree_repair.tcl
export CLOCK_TREE_SDC = $(PROJECT_DIR)/flow/constraints/flow.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/clock_layers.tcl
# The global router's resistance-aware layer choice. On trial22's tree-stage
# database, the global-route estimate read ck_dev's registers 282.9 to 372.0 ps
# at SS with the stock routing, and 274.1 to 331.0 ps with it: the stock route
# took one upper tree net's branch 53 um south and back on M5 (34 ps at the
# routed branch), and with it none (runs/clock-gates.rst).
export ENABLE_RESISTANCE_AWARE = 1

# finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_report.tcl

# runs
# The stock metrics reports take minutes a stage at this size, and the checks
# in mk/flow.mk report what the flow is held to.
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
export OR_SEED = 7
