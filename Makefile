FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/ihp-sg13g2

# The flow runs pinned to eight cores, so runs repeat and leave the rest of
# the machine free. Its thread count stays 8 (flow/common.mk) whichever
# cores are named, so a second run beside the first may take FLOW_CORES=8-14.
FLOW_CORES ?= 0-7
export FLOW_CORES
ORFS = TMPDIR=/tmp taskset -c $(FLOW_CORES) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/prml_part/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/prml_top/config.mk

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds the hash of its inputs, the upstream stamps among them.
hash = cat $(sort $(1)) | sha256sum | cut -c1-64
unchanged = test -f $@ && test "$$($(call hash,$(1)))" = "$$(cat $@)" && echo "$(notdir $@): inputs unchanged"
stamp = $(call hash,$(1)) > $@

.PHONY: all part top place abstract handoff proof reports ci-flow check-floorplan clean FORCE
.DELETE_ON_ERROR:
all: part top handoff

SYNTH_FLOW := flow/common.mk flow/synth.tcl
FLOORPLAN_FLOW := flow/common.mk flow/derates.tcl flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl \
  flow/scan_replace.tcl flow/pin_order.tcl flow/layer_directions.tcl doc/interface.rst
PLACE_FLOW := flow/common.mk flow/derates.tcl flow/place_repair.tcl flow/scan_stitch.tcl flow/spares.tcl

# PARTITION
PART_RTL := $(wildcard rtl/part/*.v) $(wildcard rtl/lib/*.v)
PART_SYNTH_IN := $(PART_RTL) sdc/prml_part.sdc flow/prml_part/config.mk $(SYNTH_FLOW)
PART_FLOORPLAN_IN := $(STAMPS)/part-synth flow/prml_part/config.mk flow/prml_part/core_size.tcl \
  flow/prml_part/floorplan.tcl flow/prml_part/pdn.tcl $(FLOORPLAN_FLOW)
PART_PLACE_IN := $(STAMPS)/part-floorplan flow/prml_part/config.mk $(PLACE_FLOW)
CTS_FLOW := flow/common.mk flow/derates.tcl flow/post_cts.tcl flow/spare_clocks.tcl
ROUTE_FLOW := flow/common.mk flow/derates.tcl flow/fastroute.tcl flow/block_antennas.tcl flow/port_antennas.tcl
PART_CTS_IN := $(STAMPS)/part-place flow/prml_part/config.mk sdc/prml_part.sdc $(CTS_FLOW)
PART_ROUTE_IN := $(STAMPS)/part-cts flow/prml_part/config.mk $(ROUTE_FLOW)
PART_ECO_IN := $(STAMPS)/part-route flow/prml_part/config.mk flow/eco_extract.tcl flow/eco.tcl flow/port_antennas.tcl
PART_FINAL_IN := $(STAMPS)/part-eco flow/prml_part/config.mk
PART_ABSTRACT_IN := $(STAMPS)/part-final flow/abstract.tcl sdc/prml_part.sdc

$(STAMPS)/part-synth: $(PART_SYNTH_IN) FORCE
	@mkdir -p $(STAMPS)
	@$(call unchanged,$(PART_SYNTH_IN)) || { \
	  $(PART) clean_synth && \
	  $(PART) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(call stamp,$(PART_SYNTH_IN)); }

$(STAMPS)/part-floorplan: $(PART_FLOORPLAN_IN) FORCE
	@$(call unchanged,$(PART_FLOORPLAN_IN)) || { \
	  $(PART) clean_floorplan && \
	  $(PART) do-floorplan && \
	  $(call stamp,$(PART_FLOORPLAN_IN)); }

$(STAMPS)/part-place: $(PART_PLACE_IN) FORCE
	@$(call unchanged,$(PART_PLACE_IN)) || { \
	  $(PART) clean_place && \
	  $(PART) do-place && \
	  $(call stamp,$(PART_PLACE_IN)); }

$(STAMPS)/part-cts: $(PART_CTS_IN) FORCE
	@$(call unchanged,$(PART_CTS_IN)) || { \
	  $(PART) clean_cts && \
	  $(PART) do-cts && \
	  $(call stamp,$(PART_CTS_IN)); }

$(STAMPS)/part-route: $(PART_ROUTE_IN) FORCE
	@$(call unchanged,$(PART_ROUTE_IN)) || { \
	  $(PART) clean_route && \
	  $(PART) do-route && \
	  $(call stamp,$(PART_ROUTE_IN)); }

# The last setup, hold and antenna misses are repaired on the routed
# database, against its own extraction, and the ECO's database takes the
# place of the routed one.
$(STAMPS)/part-eco: $(PART_ECO_IN) FORCE
	@$(call unchanged,$(PART_ECO_IN)) || { \
	  $(PART) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(PART) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  cp $(RESULTS)/prml_part/base/5_4_eco.odb $(RESULTS)/prml_part/base/5_route.odb && \
	  $(call stamp,$(PART_ECO_IN)); }

$(STAMPS)/part-final: $(PART_FINAL_IN) FORCE
	@$(call unchanged,$(PART_FINAL_IN)) || { \
	  $(PART) clean_finish && \
	  $(PART) do-finish do-gds && \
	  $(call stamp,$(PART_FINAL_IN)); }

# One corner a session, from an SDC without set_driving_cell, so that no
# view carries another corner's clock-to-output or the port driver's delay.
$(STAMPS)/part-abstract: $(PART_ABSTRACT_IN) FORCE
	@$(call unchanged,$(PART_ABSTRACT_IN)) || { \
	  grep -v set_driving_cell sdc/prml_part.sdc > $(BUILD)/prml_part_abstract.sdc && \
	  for corner in slow typ fast; do \
	    $(PART) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	      CORNERS=$$corner ABSTRACT_SDC=$(CURDIR)/$(BUILD)/prml_part_abstract.sdc || exit 1; \
	  done && \
	  $(call stamp,$(PART_ABSTRACT_IN)); }

# TOP
TOP_RTL := $(wildcard rtl/top/*.v) $(PART_RTL)
TOP_SYNTH_IN := $(TOP_RTL) sdc/prml_top.sdc flow/prml_top/config.mk $(SYNTH_FLOW)
TOP_FLOORPLAN_IN := $(STAMPS)/top-synth $(STAMPS)/part-abstract flow/prml_top/config.mk flow/prml_top/fastroute.tcl \
  flow/prml_top/die_size.tcl flow/prml_top/floorplan.tcl flow/prml_top/pdn.tcl \
  flow/prml_top/supply_pins.tcl $(FLOORPLAN_FLOW)
TOP_PLACE_IN := $(STAMPS)/top-floorplan flow/prml_top/config.mk flow/prml_top/global_place.tcl flow/prml_top/read_registers.tcl $(PLACE_FLOW)
TOP_CTS_IN := $(STAMPS)/top-place flow/prml_top/config.mk sdc/prml_top.sdc flow/test_hold.tcl \
  flow/prml_top/pre_cts.tcl flow/prml_top/clock_trunk.tcl flow/prml_top/post_cts.tcl flow/prml_top/test_clocks.tcl $(CTS_FLOW)
TOP_ROUTE_IN := $(STAMPS)/top-cts flow/prml_top/config.mk flow/prml_top/fastroute.tcl $(ROUTE_FLOW)
TOP_ECO_IN := $(STAMPS)/top-route flow/prml_top/config.mk flow/eco_extract.tcl flow/eco.tcl flow/port_antennas.tcl flow/prml_top/test_clock_trim.tcl \
  scripts/clock_tree.tcl
TOP_FINAL_IN := $(STAMPS)/top-eco flow/prml_top/config.mk

$(STAMPS)/top-synth: $(TOP_SYNTH_IN) FORCE
	@mkdir -p $(STAMPS)
	@$(call unchanged,$(TOP_SYNTH_IN)) || { \
	  $(TOP) clean_synth && \
	  $(TOP) do-yosys-canonicalize do-yosys && \
	  $(call stamp,$(TOP_SYNTH_IN)); }

# The first database of the top holds the partition's LEF as it was read,
# so it is built with the floorplan, after the partition views.
$(STAMPS)/top-floorplan: $(TOP_FLOORPLAN_IN) FORCE
	@$(call unchanged,$(TOP_FLOORPLAN_IN)) || { \
	  $(TOP) clean_floorplan && \
	  $(TOP) do-1_synth do-floorplan && \
	  $(call stamp,$(TOP_FLOORPLAN_IN)); }

$(STAMPS)/top-place: $(TOP_PLACE_IN) FORCE
	@$(call unchanged,$(TOP_PLACE_IN)) || { \
	  $(TOP) clean_place && \
	  $(TOP) do-place && \
	  $(call stamp,$(TOP_PLACE_IN)); }

# The test modes' hold repair runs between the tree and the copy that
# global routing starts from, one session per mode and corner, as the
# sign-off times them: with both corners loaded, the test modes' generated
# clocks take the slow corner's latency at the fast one too.
$(STAMPS)/top-cts: $(TOP_CTS_IN) FORCE
	@$(call unchanged,$(TOP_CTS_IN)) || { \
	  $(TOP) clean_cts && \
	  $(TOP) do-4_1_cts && \
	  for mode in $$($(TOP) print-TEST_HOLD_MODES | sed 's/^TEST_HOLD_MODES: *//'); do \
	    for corner in slow fast; do \
	      $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/test_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_$${mode}_$$corner \
	        TEST_HOLD_MODE=$$mode CORNERS=$$corner || exit 1; \
	    done; \
	  done && \
	  $(TOP) do-4_cts && \
	  $(call stamp,$(TOP_CTS_IN)); }

$(STAMPS)/top-route: $(TOP_ROUTE_IN) FORCE
	@$(call unchanged,$(TOP_ROUTE_IN)) || { \
	  $(TOP) clean_route && \
	  $(TOP) do-route && \
	  $(call stamp,$(TOP_ROUTE_IN)); }

# The clock tree script's flat session on the extraction before the ECO,
# one corner: the partitions' own register means against the top's, which
# the ECO's partition trims are corrected by.
eco_clock = env CLOCK_LEVEL=flat PRML_MODE=func CLOCK_CORNER=$$library \
  CLOCK_PART_NETLIST=$(RESULTS)/prml_part/base/6_final.v CLOCK_TOP_NETLIST=$(RESULTS)/prml_top/base/5_4_eco_pre.v \
  CLOCK_PART_SPEF=$(RESULTS)/prml_part/base/6_final_$$corner.spef CLOCK_TOP_SPEF=$(RESULTS)/prml_top/base/5_4_eco_$$corner.spef \
  CLOCK_TABLE=$(RESULTS)/prml_top/base/5_4_eco_clock_$$corner.tsv \
  taskset -c $(FLOW_CORES) sta -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/clock_tree.tcl \
  > $(BUILD)/logs/ihp-sg13g2/prml_top/base/5_4_eco_clock_$$corner.log 2>&1

# In the top, hold is then repaired once more under each test mode's
# constraints, one pass a mode and corner on the functional pass's database,
# each on an extraction of the database that the pass before it wrote.
$(STAMPS)/top-eco: $(TOP_ECO_IN) FORCE
	@$(call unchanged,$(TOP_ECO_IN)) || { \
	  $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; library=$${pair#*:}; \
	    $(eco_clock) & \
	  done; wait && \
	  for corner in slow fast; do \
	    grep -q "^CLOCK TREE DONE flat func" $(BUILD)/logs/ihp-sg13g2/prml_top/base/5_4_eco_clock_$$corner.log || \
	      { echo "flat clock reading failed at $$corner"; exit 1; }; \
	  done && \
	  $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  for mode in $$($(TOP) print-TEST_HOLD_MODES | sed 's/^TEST_HOLD_MODES: *//'); do \
	    for corner in slow fast; do \
	      $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$${mode}_$$corner \
	        ECO_MODE=$$mode && \
	      $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${mode}_$$corner \
	        ECO_MODE=$$mode CORNERS=$$corner || exit 1; \
	    done; \
	  done && \
	  cp $(RESULTS)/prml_top/base/5_4_eco.odb $(RESULTS)/prml_top/base/5_route.odb && \
	  $(call stamp,$(TOP_ECO_IN)); }

$(STAMPS)/top-final: $(TOP_FINAL_IN) FORCE
	@$(call unchanged,$(TOP_FINAL_IN)) || { \
	  $(TOP) clean_finish && \
	  $(TOP) do-finish do-gds && \
	  $(call stamp,$(TOP_FINAL_IN)); }

TOP_ABSTRACT_IN := $(STAMPS)/top-final flow/abstract.tcl flow/clock_paths.tcl sdc/prml_top.sdc

$(STAMPS)/top-abstract: $(TOP_ABSTRACT_IN) FORCE
	@$(call unchanged,$(TOP_ABSTRACT_IN)) || { \
	  grep -v set_driving_cell sdc/prml_top.sdc > $(BUILD)/prml_top_abstract.sdc && \
	  for corner in slow typ fast; do \
	    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	      CORNERS=$$corner ABSTRACT_SDC=$(CURDIR)/$(BUILD)/prml_top_abstract.sdc || exit 1; \
	  done && \
	  $(call stamp,$(TOP_ABSTRACT_IN)); }

part: $(STAMPS)/part-final
top: $(STAMPS)/top-final

include flow/handoff.mk

place: $(STAMPS)/part-place $(STAMPS)/top-place
abstract: $(STAMPS)/part-abstract

# SIGN-OFF
# Both levels from a clean checkout to GDS with their hand-off views, the
# sign-off command at each level, then the project's own checks, each also
# on a bad input that it must reject. Every step runs, and the target fails
# at the end if any step failed or a level is not SIGNOFF PASS.
SIGNOFF_OUT := build/signoff
OWN := build/own
own = { $(2) > $(OWN)/$(1).log 2>&1 && echo "PASS  $(1)" || { echo "FAIL  $(1), see $(OWN)/$(1).log"; echo $(1) >> $(OWN)/failed; }; }
rejects = { ! $(2) > $(OWN)/$(1).log 2>&1 && grep -q -E '$(3)' $(OWN)/$(1).log && echo "PASS  $(1) (rejected)" || { echo "FAIL  $(1): the bad input was not rejected, see $(OWN)/$(1).log"; echo $(1) >> $(OWN)/failed; }; }

.PHONY: signoff
signoff: all
	@rm -rf $(OWN) && mkdir -p $(OWN) && touch $(OWN)/failed
	@for level in prml_part prml_top; do \
	  signoff run signoff/$$level.toml -j 8 --out $(SIGNOFF_OUT)/$$level > $(OWN)/signoff_$$level.log 2>&1; \
	  tail -n 1 $(OWN)/signoff_$$level.log; \
	  tail -n 1 $(OWN)/signoff_$$level.log | grep -q '^SIGNOFF PASS' || echo signoff_$$level >> $(OWN)/failed; \
	done
	@$(call own,shift,scripts/netlist_sim.sh shift)
	@$(call own,bist,scripts/netlist_sim.sh bist)
	@$(call own,xcheck,scripts/netlist_sim.sh xcheck)
	@$(call rejects,shift_gate,scripts/netlist_sim.sh shift --inject gate,^NETLIST SIM FAIL)
	@$(call rejects,shift_chain,scripts/netlist_sim.sh shift --inject chain,^NETLIST SIM FAIL)
	@$(call rejects,bist_table,scripts/netlist_sim.sh bist --inject table,^NETLIST SIM FAIL)
	@$(call rejects,bist_survivor,scripts/netlist_sim.sh bist --inject survivor,^NETLIST SIM FAIL)
	@$(call rejects,bist_deskew,scripts/netlist_sim.sh bist --inject deskew,^NETLIST SIM FAIL)
	@$(call rejects,xcheck_reset,scripts/netlist_sim.sh xcheck --inject reset,^NETLIST SIM FAIL)
	@$(call own,flat,env FLAT_JOBS=3 scripts/flat_sta.sh $(OWN)/flat)
	@$(call rejects,flat_bad,env FLAT_JOBS=3 scripts/flat_sta.sh --inject $(OWN)/flat_bad,^FLAT TIMING FAIL)
	@$(call rejects,flat_endpoint,env FLAT_JOBS=3 scripts/flat_sta.sh --inject-endpoint $(OWN)/flat_endpoint,^  Not listed: )
	@$(call own,clock_tree,env CLOCK_JOBS=3 scripts/clock_tree.sh $(OWN)/clock_tree)
	@$(call rejects,clock_tree_bad,env CLOCK_JOBS=3 scripts/clock_tree.sh --inject $(OWN)/clock_tree_bad,^CLOCK TREE FAIL: .*missing file)
	@$(call own,view_check,scripts/view_check.sh $(OWN)/view_check)
	@$(call rejects,view_check_bad,env VIEW_LEVELS=prml_part scripts/view_check.sh --inject $(OWN)/view_check_bad,^VIEW CHECK FAIL: .*differs by more than 2%)
	@$(call rejects,view_check_path,env VIEW_LEVELS=prml_top VIEW_CORNERS=slow_1p08V_125C scripts/view_check.sh --inject-path $(OWN)/view_check_path,^VIEW CHECK FAIL: slow_1p08V_125C clk_sample max_clock_tree_path rise differs by more than 0.05 ns)
	@for level in prml_part prml_top; do \
	  odb=$(SIGNOFF_OUT)/$$level/layout/final.odb; \
	  $(call own,ir_$${level}_func,scripts/ir_drop.sh $$level func $$odb $(OWN)/ir $(SIGNOFF_OUT)/$$level/power/instances.tsv); \
	  $(call own,ir_$${level}_shift,scripts/ir_drop.sh $$level shift $$odb $(OWN)/ir); \
	done
	@$(call rejects,ir_bad,scripts/ir_drop.sh --inject prml_part shift $(SIGNOFF_OUT)/prml_part/layout/final.odb $(OWN)/ir_bad,^IR DROP FAIL)
	@$(call own,tm2,$(PYTHON_EXE) scripts/tm2_spacing.py $(RESULTS)/prml_top/base/6_final.gds)
	@$(call rejects,tm2_bad,$(PYTHON_EXE) scripts/tm2_spacing.py --inject $(OWN)/tm2_bad.gds,^TM2 SPACING FAIL)
	@for level in prml_part prml_top; do \
	  $(call own,antenna_$$level,scripts/antenna_strict.sh $$level $(OWN)/antenna_$$level); \
	done
	@$(call rejects,antenna_bad,scripts/antenna_strict.sh --inject $(OWN)/antenna_bad,^ANTENNA STRICT FAIL bad_gate: .*Ant.b_Metal1 1)
	@for level in prml_part prml_top; do \
	  $(call own,layout_$$level,env LAYOUT_ODB=$(RESULTS)/$$level/base/6_final.odb openroad -no_init -threads 3 -exit scripts/check_layout.tcl); \
	  $(call rejects,layout_$${level}_bad,env LAYOUT_INJECT=1 LAYOUT_ODB=$(RESULTS)/$$level/base/6_final.odb openroad -no_init -threads 3 -exit scripts/check_layout.tcl,^CHECK LAYOUT .* FAIL); \
	done
	@$(call own,spare_prml_part,scripts/spare_check.sh prml_part $(OWN)/spare)
	@$(call own,spare_prml_top,scripts/spare_check.sh prml_top $(OWN)/spare)
	@$(call rejects,spare_floating,scripts/spare_check.sh prml_part $(OWN)/spare_bad --inject floating,^SPARE CHECK FAIL prml_part: .*inputs not tied .*nand2 B)
	@$(call rejects,spare_group,scripts/spare_check.sh prml_top $(OWN)/spare_bad --inject group,^SPARE CHECK FAIL prml_top: .*[0-9]+ groups. [0-9]+ expected)
	@echo "The SDC sets no slew limit on clock paths, so no clock-tree slew script runs."
	@! test -s $(OWN)/failed || { echo "make signoff: failed: $$(tr '\n' ' ' < $(OWN)/failed)"; exit 1; }

# REPORTS
# Placed timing at the slow corner, which fails beyond 5% of the period, the
# floorplan check, global routing for overflow and a picture of each level.
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

reports: $(BUILD)/prml_part_placed.rpt $(BUILD)/prml_top_placed.rpt check-floorplan \
  $(BUILD)/prml_part_congestion.log $(BUILD)/prml_top_congestion.log \
  runs/prml_part_placed.png runs/prml_top_placed.png

$(BUILD)/prml_part_placed.rpt: $(STAMPS)/part-place scripts/placed_timing.tcl
	$(PART) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  CORNERS=slow TIMING_REPORT=$(CURDIR)/$@

$(BUILD)/prml_top_placed.rpt: $(STAMPS)/top-place scripts/placed_timing.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  CORNERS=slow TIMING_REPORT=$(CURDIR)/$@

$(BUILD)/prml_%_congestion.log: $(STAMPS)/%-place scripts/placed_congestion.tcl
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/prml_$*/config.mk run \
	  RUN_SCRIPT=$(CURDIR)/scripts/placed_congestion.tcl RUN_LOG_NAME_STEM=placed_congestion \
	  CONGESTION_REPORT=$(CURDIR)/$(BUILD)/prml_$*_congestion > $@

# Pictures of each level's routed layout with its clock tree (the top's in
# the README)
runs/prml_%_die.png: $(STAMPS)/%-final scripts/die_picture.py scripts/clock_segments.tcl
	CLOCK_ODB=$(RESULTS)/prml_$*/base/6_final.odb CLOCK_SEGMENTS=$(BUILD)/prml_$*_clock.txt \
	  CLOCK_SPARES=$(BUILD)/prml_$*_spares.txt openroad -no_init -no_splash -threads 1 -exit scripts/clock_segments.tcl
	klayout -zz -r scripts/die_picture.py -rd gds=$(RESULTS)/prml_$*/base/6_final.gds \
	  -rd segments=$(CURDIR)/$(BUILD)/prml_$*_clock.txt -rd spares=$(CURDIR)/$(BUILD)/prml_$*_spares.txt \
	  -rd png=$(CURDIR)/$@ $(if $(filter part,$*),-rd width=700)

runs/prml_%_placed.png: $(STAMPS)/%-place scripts/layout_picture.py
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/prml_$*/config.mk run \
	  RUN_SCRIPT=$(CURDIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=picture DEF_OUT=$(CURDIR)/$(BUILD)/prml_$*_placed.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/prml_$*_placed.def \
	  -rd lefs=$(LEFS),$$($(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/prml_$*/config.mk print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS: *//; s/ \+/,/g; s/,$$//') \
	  -rd png=$(CURDIR)/$@

check-floorplan: place
	$(PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=3_place.odb
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=3_place.odb

# CI
# The partition through global placement, held to its constraints, macros,
# supplies and floorplan targets. The floorplan check must also fail on the
# floorplan before the rows are cut around the macros.
ci-flow: $(STAMPS)/part-floorplan
	$(PART) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=3_3_place_gp.odb
	$(PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_gp \
	  CHECK_ODB=3_3_place_gp.odb
	! $(PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_uncut \
	  CHECK_ODB=2_1_floorplan.odb

# PROOFS
# The capture-mode multicycle on the registered scan enable rests on this
# proof, with a cover of the capture edge. It must also fail on a copy of the
# phase counter whose enable rises on the capture edge.
PROOF := build/proof

proof:
	rm -rf $(PROOF) && mkdir -p $(PROOF)/bad
	cd formal && sby -f --prefix $(CURDIR)/$(PROOF)/scan_enable scan_enable.sby
	sed 's/end else if (phase\[3\]) begin/end else if (phase[2]) begin/' rtl/top/prml_scan_clock.v > $(PROOF)/bad/prml_scan_clock.v
	! cmp -s rtl/top/prml_scan_clock.v $(PROOF)/bad/prml_scan_clock.v
	sed 's#^\.\./rtl/top/prml_scan_clock.v#$(CURDIR)/$(PROOF)/bad/prml_scan_clock.v#; s#^\.\./#$(CURDIR)/#; s#^\([a-z_0-9]*\.s\?v\)$$#$(CURDIR)/formal/\1#' \
	  formal/scan_enable.sby > $(PROOF)/bad/scan_enable.sby
	cd $(PROOF)/bad && ! sby -f scan_enable.sby prove > sby.log 2>&1
	grep -q "DONE (FAIL" $(PROOF)/bad/scan_enable_prove/status 2>/dev/null || grep -q "failed assertion" $(PROOF)/bad/sby.log
	@echo "proof: scan enable passes, and fails on the changed copy as it must"

clean:
	rm -rf $(BUILD)

FORCE:

include ci.mk
