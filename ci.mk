# CONTINUOUS INTEGRATION
# Each step is a target of its own. 'make ci' runs them in order, stops at the first
# failure and ends with a count of the steps. Mutants are drawn at the top, whose RTL
# holds every module; the partitions' own draws run in their whole sign-off.
CI_OUT ?= $(BUILD)/ci
CI_JOBS ?= 4
CI_MUTANT_LEVELS ?= rpe_top
CI_EARLY_FROM = rpe_slice:$(BUILD)/rpe_slice/3_place.odb \
  rpe_region_table:$(BUILD)/rpe_region_table/1_synth.v \
  rpe_top:$(BUILD)/rpe_top/1_synth.v

CI_STEPS := lock \
  bench-rpe_slice bench-rpe_region_table bench-rpe_top \
  $(addprefix mutants-,$(CI_MUTANT_LEVELS)) \
  coverage-rpe_slice coverage-rpe_region_table coverage-rpe_top \
  four-state project-checks-bad-input \
  flow-rpe_slice \
  early-rpe_slice early-rpe_region_table early-rpe_top early-rpe_top_eco \
  floorplan-check-rpe_slice \
  model-tests

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; break; \
	  fi; \
	done; \
	mkdir -p $(CI_OUT); echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/summary.txt; \
	test $$failed -eq 0

# STEPS
.PHONY: ci-lock ci-model-tests
ci-lock:
	signoff lock

ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/$*

ci-mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/$*.mutants

ci-coverage-%:
	signoff run signoff/$*.toml --only coverage -j $(CI_JOBS) --out $(CI_OUT)/$*.coverage

ci-project-checks-bad-input:
	$(MAKE) --no-print-directory project-checks-bad-input

ci-four-state:
	scripts/four_state_sim.sh

# The flow through global placement, with its checks for unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supply pins.
ci-flow-%:
	$(MAKE) --no-print-directory place-$* checks-$*

# Placed partitions are judged on their database, the other levels on their netlist.
ci-early-%:
	@database=$(patsubst $*:%,%,$(filter $*:%,$(CI_EARLY_FROM))); \
	case $$database in *.odb) $(MAKE) --no-print-directory place-$* ;; *) $(MAKE) --no-print-directory synth-$* ;; esac && \
	signoff run signoff/$*.toml --early $$database -j $(CI_JOBS) --out $(CI_OUT)/$*.early

# Revision B reads revision A's constraints with its own semaphore budget: the two files are
# compared, and revision B's configuration judges them on the top's netlist.
ci-early-rpe_top_eco:
	$(MAKE) --no-print-directory synth-rpe_top check-eco-constraints
	signoff run signoff/rpe_top_eco.toml --early $(BUILD)/rpe_top/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/rpe_top_eco.early

ci-floorplan-check-%:
	$(MAKE) --no-print-directory place-$*
	openroad -python -no_splash scripts/check_floorplan.py --before-scan $(BUILD)/$*/3_place.odb

# pytest's status 5 (no test collected) counts as a failure here.
ci-model-tests:
	@if [ -d tests ] && ls tests/test_*.py > /dev/null 2>&1; then \
	  python3 -m pytest -q tests; \
	else \
	  echo "no model tests under tests/"; exit 1; \
	fi
