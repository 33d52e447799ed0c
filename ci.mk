# CONTINUOUS INTEGRATION
# Sign-off of sources, benches, mutants and coverage at both levels, the model's own
# checks, the partition flow through global placement with its checks, and
# the early constraint runs of both levels.
CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-early

ci: ci-model proof ci-bench ci-flow ci-early

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-bench:
	rm -rf $(CI_OUT)/prml_part $(CI_OUT)/prml_top
	signoff run signoff/prml_part.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/prml_part
	signoff run signoff/prml_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/prml_top

# The top is judged on its synthesized netlist, with the partition's views
# from the placed partition.
ci-early: ci-flow $(STAMPS)/part-abstract $(STAMPS)/top-synth
	rm -rf $(CI_OUT)/prml_part.early $(CI_OUT)/prml_top.early
	signoff run signoff/prml_part.toml --early $(RESULTS)/prml_part/base/3_3_place_gp.odb --out $(CI_OUT)/prml_part.early
	signoff run signoff/prml_top.toml -D results=$(RESULTS) --early $(RESULTS)/prml_top/base/1_2_yosys.v --out $(CI_OUT)/prml_top.early
