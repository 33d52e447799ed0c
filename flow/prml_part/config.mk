include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = prml_part
export DESIGN_NICKNAME = prml_part
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v)) $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v))
export SDC_FILE = $(PROJECT_DIR)/sdc/prml_part.sdc
export FLOW_SDC = $(SDC_FILE)

MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lefs,$(MACROS))
export ADDITIONAL_GDS = $(call sram_gds,$(MACROS))
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,$(MACROS),slow_1p08V_125C)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_libs,$(MACROS),fast_1p32V_m55C)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_libs,$(MACROS),typ_1p20V_25C)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/prml_part/core_size.tcl
export PARTITION_UTILIZATION = 52
# The placed cell area grew 1.226 times from the synthesized netlist with
# scan flops to the final layout of run part-11 (447,676 to 548,744 um2).
export CELL_AREA_GROWTH = 1.226
export SURVIVOR_SIDE_GAP = 40
export FOOTPRINT_TCL = $(FLOW_DIR)/prml_part/floorplan.tcl
export MACRO_ROW_HALO = 10
export SURVIVOR_CHANNEL = 150
export PDN_TCL = $(FLOW_DIR)/prml_part/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62

# SPARE CELLS
# Grid origin and pitch in um (X0 Y0 DX DY), odd rows half a pitch west;
# a group may sit up to SPARE_SNAP um from its grid point (plan, "Spare
# cells").
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/spare_clocks.tcl
export SPARE_GRID = 125 45 250 195
export SPARE_CLOCK_NET = clk
export SPARE_SNAP = 60
# No register lies beside the lower survivor memory, and spare flops there
# drew the register tree south (trial part-20-spare-a: mean leaf wire 993 to
# 1,360 um, latest register 0.29 ns later); the pin rows are kept clear too.
export SPARE_KEEPOUT = 0 0 930.24 152  0 1420 930.24 1443.96

# ROUTING
# The nets between the array and the traceback channel pass the gaps beside
# the upper survivor memory, where Metal2 kept two gcells of overflow at an
# adjustment of 0.5 once the grid's straps moved onto the cut grid.
export GRT_METAL2_ADJUSTMENT = 0.45
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/block_antennas.tcl

# ECO
# Setup margin of the repair on the extracted routed database
export ECO_SETUP_MARGIN = 0.1

# VIEWS
# The clock arrival file beside each view is written with the transition
# that the top's last stage in front of clk gives at that corner: an
# sg13g2_buf_16 30 um from the pin, loaded by the pin's 0.166 pF and the
# wire, read from the kit's Liberty (rising output, input 0.097 ns).
export CLOCK_PIN = clk
export CLOCK_PIN_TRANSITION = slow 0.088 typ 0.058 fast 0.040
