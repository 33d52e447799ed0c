# CONTINUOUS INTEGRATION
# Sign-off of sources, benches, mutants and coverage at both levels, the model's own
# checks, the partition flow through global placement with its checks, and
# the early constraint runs of both levels.
CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-early ci-antenna

ci: ci-model proof ci-antenna ci-bench ci-flow ci-early

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The strict antenna check of make signoff, on its bad input alone, since
# CI builds no GDS
ci-antenna:
	mkdir -p $(CI_OUT)
	! scripts/antenna_strict.sh --inject $(CI_OUT)/antenna_bad > $(CI_OUT)/antenna_bad.log 2>&1
	grep -q '^ANTENNA STRICT FAIL bad_gate: .*Ant.b_Metal1 1' $(CI_OUT)/antenna_bad.log
	@echo "ci-antenna: the strict antenna check rejects its bad input"

ci-bench:
	rm -rf $(CI_OUT)/prml_part $(CI_OUT)/prml_top
	signoff run signoff/prml_part.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/prml_part
	signoff run signoff/prml_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/prml_top

# The top is judged on its synthesized netlist, with early partition views
# written from the partition's global placement into a results tree of
# their own, so that the routed partition's views are never replaced.
EARLY_RESULTS := build/ci/early
EARLY_VIEWS := $(EARLY_RESULTS)/prml_part/base

ci-early: ci-flow $(STAMPS)/top-synth
	rm -rf $(CI_OUT)/prml_part.early $(CI_OUT)/prml_top.early $(EARLY_RESULTS)
	mkdir -p $(EARLY_VIEWS)
	grep -v set_driving_cell sdc/prml_part.sdc > $(EARLY_RESULTS)/prml_part_abstract.sdc
	for corner in slow typ fast; do \
	  $(PART) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_early_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=3_3_place_gp ABSTRACT_OUT=$(CURDIR)/$(EARLY_VIEWS) \
	    ABSTRACT_SDC=$(CURDIR)/$(EARLY_RESULTS)/prml_part_abstract.sdc || exit 1; \
	done
	signoff run signoff/prml_part.toml --early $(RESULTS)/prml_part/base/3_3_place_gp.odb --out $(CI_OUT)/prml_part.early
	signoff run signoff/prml_top.toml -D results=$(EARLY_RESULTS) --early $(RESULTS)/prml_top/base/1_2_yosys.v --out $(CI_OUT)/prml_top.early
