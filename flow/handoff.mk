# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty, netlist, parasitics and database, its
# constraints in every mode, pin order and chains, and a listing with
# sizes and checksums. The views come from the flow's results, which are
# built first. Saved results named on the command line (HANDOFF_PART,
# HANDOFF_TOP) are taken as they are.
HANDOFF := build/handoff
HANDOFF_PART := $(RESULTS)/prml_part/base
HANDOFF_TOP := $(RESULTS)/prml_top/base
HANDOFF_CORES := $(FLOW_CORES)
HANDOFF_MODES := func bist capture shift
ifeq ($(origin HANDOFF_PART)$(origin HANDOFF_TOP),filefile)
HANDOFF_STAMPS := $(STAMPS)/part-abstract $(STAMPS)/top-abstract
endif
HANDOFF_SCRIPTS := scripts/write_pins.tcl scripts/write_netlist.tcl scripts/write_chains.tcl \
  scripts/write_mode_sdc.tcl scripts/check_mode_sdc.sh

HANDOFF_LOGS = $(HANDOFF)/logs
handoff_run = taskset -c $(HANDOFF_CORES) openroad -no_splash -no_init -threads 1 -exit $(1) \
  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/$(2).log; exit 1; }
handoff_libs = $$(MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk \
  PARTITION_DIR=$(abspath $(HANDOFF))/prml_part print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: *//')

# The flow's extraction of the final layout with the kit's rules is the
# typical corner. Slow and fast scale its capacitance by 12% either way,
# which gives exactly the files that the sign-off times those corners with.
# The netlist keeps the antenna diodes that the parasitics name. Each mode's
# constraints are written from a session on the final database and the
# parasitics, and must then be read by sta on the hand-off views alone
# without a warning. A copy naming a missing port must fail that check.
handoff: $(HANDOFF_STAMPS) $(HANDOFF_SCRIPTS) sdc/prml_part.sdc sdc/prml_top.sdc
	@rm -rf $(HANDOFF)/prml_part $(HANDOFF)/prml_top $(HANDOFF_LOGS) $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_LOGS)
	@for level in prml_part prml_top; do \
	  from=$(HANDOFF_PART); test $$level = prml_part || from=$(HANDOFF_TOP); \
	  to=$(HANDOFF)/$$level; \
	  mkdir -p $$to && \
	  cp $$from/6_final.gds $$to/$$level.gds && \
	  cp $$from/6_final.odb $$to/$$level.odb && \
	  cp $$from/6_final.sdc $$to/$${level}_flow.sdc && \
	  cp $$from/$$level.lef $$to/ && \
	  for corner in slow typ fast; do cp $$from/$${level}_$$corner.lib $$to/ || exit 1; done || exit 1; \
	  grep -qx '\*C_UNIT 1 PF' $$from/6_final.spef || { echo "handoff: no C_UNIT line of 1 PF in $$from/6_final.spef"; exit 1; }; \
	  for corner in slow:1.12 typ:1 fast:0.88; do \
	    sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $${corner#*:} PF/" $$from/6_final.spef > $$to/$${level}_$${corner%:*}.spef || exit 1; \
	  done; \
	  NETLIST_ODB=$$from/6_final.odb NETLIST_OUT=$$to/$$level.v \
	    $(call handoff_run,scripts/write_netlist.tcl,$${level}_netlist); \
	  RESULTS_DIR=$$from PINS_OUT=$$to/$$level.pins $(call handoff_run,scripts/write_pins.tcl,$${level}_pins); \
	  CHAINS_ODB=$$from/6_final.odb CHAINS_OUT=$$to/$$level.chains CHAINS_LIBS="$(call handoff_libs,SLOW)" \
	    CHAINS_PARTITION=$(HANDOFF)/prml_part/prml_part.chains \
	    $(call handoff_run,scripts/write_chains.tcl,$${level}_chains); \
	  export MODE_SDC_LIBS_slow="$(call handoff_libs,SLOW)" MODE_SDC_LIBS_typ="$(call handoff_libs,TYP)" \
	    MODE_SDC_LIBS_fast="$(call handoff_libs,FAST)"; \
	  for mode in $(HANDOFF_MODES); do \
	    PRML_MODE=$$mode MODE_SDC_ODB=$$from/6_final.odb MODE_SDC_SPEF=$$to/$$level MODE_SDC_IN=sdc/$$level.sdc \
	      MODE_SDC_OUT=$$to/$${level}_$$mode.sdc $(call handoff_run,scripts/write_mode_sdc.tcl,$${level}_$${mode}_sdc); \
	    taskset -c $(HANDOFF_CORES) scripts/check_mode_sdc.sh $$level $$mode $(HANDOFF) $(HANDOFF_LOGS) || exit 1; \
	  done; \
	  bad=$$(taskset -c $(HANDOFF_CORES) scripts/check_mode_sdc.sh --inject $$level func $(HANDOFF) $(HANDOFF_LOGS)); \
	  if [ $$? -ne 0 ] && echo "$$bad" | grep -q "^HANDOFF SDC FAIL.*no_such_port"; then \
	    echo "$$bad (rejected, as it must be)"; \
	  else \
	    echo "handoff: the SDC check passed a copy that names a missing port: $$bad"; exit 1; \
	  fi; \
	done
	@cd $(HANDOFF) && find prml_part prml_top -type f | sort | while read file; do \
	  printf '%11d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; \
	done > MANIFEST
	@cat $(HANDOFF)/MANIFEST
