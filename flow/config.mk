# Snowstorm-CHE settings for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = asap7
export DESIGN_NAME = snowstorm_che
export DESIGN_NICKNAME = snowstorm_che

# Design
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The flow leaves scan_en free, so that the shift paths and the paths from scan_en get hold repair (see func.sdc).
export SNOWSTORM_SCAN_EN_FREE = 1

# Libraries and corners
# LVT gives the flops and clock buffers. RVT holds the port driver and the clock gate cell that the RTL names.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock full-adder map and the generic ABC pass give slow multipliers at this clock.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Every unit keeps its module, so placement scripts and reports can find the combining network, the banks
# and the clock gates by instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Arrays are mapped to flops before the coarse pass, so that every register keeps its RTL name and place.
# The flow does not rebuild synthesis when this hook changes: remove 1_1_yosys_canonicalize.rtlil first.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Scan
# Flops become scan flops after the floorplan and are stitched into chains by location after global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SNOWSTORM_SCAN_STITCH = $(POST_GLOBAL_PLACE_TCL)
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# scan_out passes an AND gate with scan_en ahead of its port buffer, so that it stays low in the functional mode
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.50

# Repair
export HOLD_SLACK_MARGIN = 10

# The stock report after each stage takes up to 8 minutes at this size. The hooks print the figures that the run records use.
export SKIP_REPORT_METRICS = 1

# Clock tree
# A trunk from the west pin to the middle of the core feeds the tree builder. The gates' branches and the
# banks' clock pins are then set by the flow's own script, and timing is repaired there once the port
# budgets have been read again from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SNOWSTORM_SDC = $(SDC_FILE)
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Each bank's feed buffer drives the wire from the tree to the bank, up to 176 um, and its tap drives the bank's
# clock gate beside it. A BUFx4f feed read up to 348 ps of slew at the tap at SS (run signoff_7).
export CLOCK_TAP_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_FEED_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 100

# The tree builder starts at the trunk's last net. Given that net alone, it builds no tree behind the
# clock gates, whose copies then drive their registers directly.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets clock_trunk_3
# Each gate copy drives its registers directly. ICGx4 copies of 24 registers reached 138 ps of slew at SS once
# routed (run signoff_2); ICGx8DC copies of 16 keep within the clock slew limit.
export CLOCK_GATE_FANOUT = 16
export CLOCK_GATE_SPAN = 30
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_L

# Estimated delay of a bank's feed, tap and clock gate, and of one delay buffer, at the slow corner, in ps
export CLOCK_TAP_DELAY = 70
export CLOCK_DELAY_STEP = 20

# The banks need 50 ps of hold on every input, so their clock leads their registers' by that much.
export BANK_CLOCK_LEAD = 50

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_setup.tcl

include $(FLOW_DIR)/checks.mk
