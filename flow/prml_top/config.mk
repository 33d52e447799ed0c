include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = prml_top
export DESIGN_NICKNAME = prml_top
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v))
export SDC_FILE = $(PROJECT_DIR)/sdc/prml_top.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = prml_part
# State machines keep the encoding of their RTL. Re-encoded one-hot, the
# deskew buffers' BIST handover of run top-22 lost the recovery of its
# default branch: a scan load of all zeros left it there, and BIST on
# capture frames never ended in the netlist simulation of the scan run.
export SYNTH_ARGS = -nofsm

# PARTITION VIEWS
# Written from the placed partition, one corner a session.
PARTITION_DIR = $(WORK_HOME)/results/ihp-sg13g2/prml_part/base
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lefs,$(MACROS)) $(PARTITION_DIR)/prml_part.lef
export ADDITIONAL_GDS = $(call sram_gds,$(MACROS)) $(PARTITION_DIR)/6_final.gds
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,$(MACROS),slow_1p08V_125C) \
  $(PARTITION_DIR)/prml_part_slow.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_libs,$(MACROS),fast_1p32V_m55C) \
  $(PARTITION_DIR)/prml_part_fast.lib
export PARTITION_CLOCKS = $(PARTITION_DIR)/prml_part_slow.clock $(PARTITION_DIR)/prml_part_fast.clock
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_libs,$(MACROS),typ_1p20V_25C) \
  $(PARTITION_DIR)/prml_part_typ.lib
# Synthesis reads the partition's RTL as a black box, but elaborates every
# memory wrapper, so it needs all three memories' views.
export LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(call sram_libs,$(MACROS) RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,slow_1p08V_125C)
export CORNERS = slow fast

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/prml_top/die_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/prml_top/floorplan.tcl
export MACRO_ROW_HALO = 10
export DESKEW_GAP = 150
export PDN_TCL = $(FLOW_DIR)/prml_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/prml_top/supply_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/prml_top/global_place.tcl

# SPARE CELLS
# Groups stay off the clock trunks' rows (the band at y = 1,559.2 um and the
# partition trunks above it), the deskew read registers' rows under each
# buffer and the pin rows.
export SPARE_GRID = 190 1500 380 200
export SPARE_CLOCK_NET = clk_top_sample
export SPARE_SNAP = 110
export SPARE_KEEPOUT = 0 1549 3802 1590  1140 1643 1826 1667  1976 1643 2662 1667  0 1870 3802 1890

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/prml_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/prml_top/post_cts.tcl
export TEST_HOLD_MODES = shift capture
export TEST_CLOCKS_TCL = $(FLOW_DIR)/prml_top/test_clocks.tcl

# ROUTING
export FASTROUTE_TCL = $(FLOW_DIR)/prml_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/block_antennas.tcl

# SCAN
# The top's segment of each chain follows the partitions' segments and their
# bypass registers, whose selected output arrives on the scan output net.
# The scan clock's phase counter stays off the chains.
export SCAN_HEAD_PORT = scan_out
export SCAN_ENABLE_PIN = part[0].u_part/scan_en
export SCAN_EXCLUDE = u_scan_clock.* part?*.bypass*
export SCAN_SYNC_FIRST_STAGE = *sync.stage?0?*
export SCAN_END_RESET = 1

# ECO
# Setup margin of the repair on the extracted routed database
export ECO_SETUP_MARGIN = 0.1
export ECO_TEST_CLOCKS_TCL = $(FLOW_DIR)/prml_top/test_clock_trim.tcl
