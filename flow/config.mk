export DESIGN_NAME = vcb
export PLATFORM = asap7

export VCB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export VCB_FLOW = $(VCB_ROOT)/flow

# sources
VCB_PACKAGE = $(VCB_ROOT)/rtl/vcb_pkg.sv
export VERILOG_FILES = $(VCB_PACKAGE) $(filter-out $(VCB_PACKAGE),$(sort $(wildcard $(VCB_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(VCB_ROOT)/constraints/func.sdc
export VCB_SDC = $(SDC_FILE)
export VCB_TEST_PORTS_FREE = 1

# macros, with the same typical view at both corners
VCB_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(VCB_SRAM_LIBS)

# corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VCB_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VCB_SRAM_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 888
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# sized from the scan netlist of the first synthesis, see flow/README.md
export DIE_AREA = 0 0 199.26 166.05
export CORE_AREA = 1.08 1.08 198.18 164.97
export VCB_MACRO_HALO = 5
export VCB_PIN_CHANNEL = 10.8
export VCB_PIN_CHANNEL_DENSITY = 45
VCB_HALF_A_MACROS ?= *half_a*
VCB_HALF_B_MACROS ?= *half_b*
export VCB_HALF_A_MACROS VCB_HALF_B_MACROS
export MACRO_PLACEMENT_TCL = $(VCB_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(VCB_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -exclude top:*
export POST_FLOORPLAN_TCL = $(VCB_FLOW)/scan_swap.tcl
export PDN_TCL = $(VCB_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(VCB_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL = $(VCB_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(VCB_FLOW)/detail_place_post.tcl
# routed wires and the tree cost the engines' loop about 15 ps after global route (run r03): repair aims 20 ps above zero
export SETUP_SLACK_MARGIN = 20
# Routing took up to 20 ps of hold from the global-route estimate (run r05: +10 ps there, -9.5 ps at sign-off),
# most of it on registers whose clock pins the tree step had left at the end of long wires. A margin of 25 ps
# asked for over 9,000 hold buffers on the shift paths and still missed (trial e1, placed at a density of 0.36),
# so the margin is 15 ps and the clock pins get near drivers instead.
export HOLD_SLACK_MARGIN = 15
# Extraction put a 108-load leaf net of the half-round counter's low bit 7 ps over the 320 ps slew limit, which
# repair had met on estimates (run r05), so repair aims 20% inside the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree
export LAYER_PARASITICS_FILE = $(VCB_FLOW)/rc.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(VCB_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(VCB_FLOW)/cts_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
