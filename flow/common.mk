export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export WORK_HOME = $(PROJECT_DIR)/build/flow
export INTERFACE_DOC = $(PROJECT_DIR)/doc/interface.rst
export NUM_CORES = 8
export PLATFORM_TCL = $(FLOW_DIR)/derates.tcl

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(PLATFORM_DIR)/lib
sram_lefs = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
sram_gds = $(foreach m,$(1),$(SRAM_DIR)/gds/$(m).gds)
sram_libs = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_$(2).lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export CLOCK_GATE_CELL = sg13g2_slgcp_1 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
# FOOTPRINT_TCL places our macros and pins, not a pad ring, so the platform
# must not add its pad views.
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_PDN_TCL = $(FLOW_DIR)/layer_directions.tcl

# The die is locked at 3,802.56 x 1,901.28 um. Four partitions in a row
# with their channels fill its width, and the strip above them takes what
# their height leaves. The strip carries every net that runs across the
# top, under and over the deskew buffers (219.77 um high). At 358 um it
# failed global routing in run top-1, so it is kept above 400 um.
export DIE_WIDTH = 3802.56
export PARTITION_SPACING = 20
export TOP_STRIP_MIN_HEIGHT = 400

# PLACEMENT
# The library allows 2.5 ns of slew and 0.3 pF, far more than a path at
# 115 MHz can carry, so design repair works to 1 ns and 0.15 pF.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED = 1
export SLEW_MARGIN = 60
export CAP_MARGIN = 50
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 20

# SCAN
# The chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so the
# leaf clusters hold 8 sinks at most and the trunk is buffered every 100 um.
# Timing repair waits for the SDC to be read again over the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ROUTING
# Decap cells placed after routing broke spacing to the wires, so the filler
# is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export DETAILED_ROUTE_END_ITERATION = 40
export SKIP_REPORT_METRICS = 1
