# PROJECT TARGET CHECKS
# Flat timing, the clock tree across the hierarchy and the targets that signoff does not
# measure. The flat sessions read each level's signoff run: layout/final.v and
# parasitics/CORNER.spef under SIGNOFF_RUNS.
SIGNOFF_RUNS ?= $(BUILD)/signoff
PROJECT_CHECKS ?= $(BUILD)/project_checks
FLAT_THREADS ?= 2
flat_env = FLAT_RUNS=$(SIGNOFF_RUNS) THREADS=$(FLAT_THREADS)

flat_timing = $(flat_env) FLAT_OUT=$(PROJECT_CHECKS)/flat scripts/flat_run.sh scripts/flat_timing.tcl timing
clock_tree = $(flat_env) FLAT_OUT=$(PROJECT_CHECKS)/flat scripts/flat_run.sh scripts/clock_tree_report.tcl clock_tree
check_targets = openroad -python -no_splash scripts/check_targets.py --build $(BUILD) --runs $(SIGNOFF_RUNS)
LOCKUP_DB ?= $(BUILD)/rpe_top/final.odb
check_lockup_loads = CHECK_DB=$(LOCKUP_DB) openroad -no_init -exit scripts/check_lockup_loads.tcl
check_eco_constraints = tclsh scripts/check_eco_constraints.tcl constraints/rpe_top_func.sdc constraints/rpe_top_eco_func.sdc

.PHONY: flat-timing clock-tree check-targets check-lockup-loads check-eco-constraints project-checks
flat-timing:
	$(flat_timing)

clock-tree:
	$(clock_tree)

check-targets:
	$(check_targets)

check-lockup-loads:
	$(check_lockup_loads)

check-eco-constraints:
	$(check_eco_constraints)

# Every check runs, and the target fails at the end if any of them failed.
project-checks:
	status=0; \
	$(flat_timing) || status=1; \
	$(clock_tree) || status=1; \
	$(check_targets) || status=1; \
	$(check_lockup_loads) || status=1; \
	$(check_eco_constraints) || status=1; \
	exit $$status

# DEVELOPMENT RUNS
# The synthesized netlists with ideal clocks and no parasitics, so that the flat sessions can
# be tried before the levels are routed. These runs always end as not signed off.
.PHONY: flat-timing-dev clock-tree-dev
flat-timing-dev:
	FLAT_DEVELOPMENT=1 THREADS=$(FLAT_THREADS) FLAT_OUT=$(PROJECT_CHECKS)/flat_dev \
	  scripts/flat_run.sh scripts/flat_timing.tcl timing

clock-tree-dev:
	FLAT_DEVELOPMENT=1 THREADS=$(FLAT_THREADS) FLAT_OUT=$(PROJECT_CHECKS)/flat_dev \
	  scripts/flat_run.sh scripts/clock_tree_report.tcl clock_tree

# BAD INPUTS
# Each check must fail on its case under tests/cases, with the line that names the fault.
bad_flat_env = FLAT_NETLIST_rpe_top=tests/cases/flat_timing/rpe_top.v \
  FLAT_NETLIST_rpe_slice=tests/cases/flat_timing/rpe_slice.v \
  FLAT_NETLIST_rpe_region_table=tests/cases/flat_timing/rpe_region_table.v \
  FLAT_SPEF_rpe_top=tests/cases/flat_timing/rpe_top.spef \
  FLAT_SPEF_rpe_slice=tests/cases/flat_timing/rpe_slice.spef \
  FLAT_SPEF_rpe_region_table=tests/cases/flat_timing/rpe_region_table.spef THREADS=1
bad_out = $(PROJECT_CHECKS)/bad_input

# Arguments: name, command, pattern that the output must hold.
define expect_failure
	@mkdir -p $(bad_out)
	@if $(2) > $(bad_out)/$(1).log 2>&1; then \
	  cat $(bad_out)/$(1).log; echo "$(1): passed on a bad input"; exit 1; \
	fi; \
	if ! grep -E '$(3)' $(bad_out)/$(1).log; then \
	  cat $(bad_out)/$(1).log; echo "$(1): failed without the expected line"; exit 1; \
	fi; \
	echo "$(1): failed as expected"
endef

.PHONY: project-checks-bad-input
project-checks-bad-input:
	$(call expect_failure,flat_timing,env $(bad_flat_env) FLAT_SDC_DIR=tests/cases/flat_timing FLAT_OUT=$(bad_out)/flat_timing \
	  scripts/flat_run.sh scripts/flat_timing.tcl timing,^FAIL .*setup. whole design .*WNS -)
	$(call expect_failure,clock_tree_report,env $(bad_flat_env) FLAT_SDC_DIR=tests/cases/clock_tree_report FLAT_OUT=$(bad_out)/clock_tree \
	  scripts/flat_run.sh scripts/clock_tree_report.tcl clock_tree,^FAIL .*clock-path slew at most)
	$(call expect_failure,check_targets_ir_over,openroad -python -no_splash scripts/check_targets.py --targets ir \
	  --runs tests/cases/check_targets/ir_over,^MISS .*IR drop.*3.130%)
	$(call expect_failure,check_lockup_loads,env CHECK_VERILOG=tests/cases/lockup_loads/bad.v CHECK_TOP=lockup_bad \
	  openroad -no_init -exit scripts/check_lockup_loads.tcl,^FAIL u_lockup_bad reaches u_data_flop/D)
	$(call expect_failure,check_eco_constraints,tclsh scripts/check_eco_constraints.tcl constraints/rpe_top_func.sdc \
	  tests/cases/eco_constraints/rpe_top_eco_func_stale.sdc,^FAIL constraint .* differs)
	$(call expect_failure,check_targets_ir_missing,openroad -python -no_splash scripts/check_targets.py --targets ir \
	  --runs tests/cases/check_targets/ir_missing,^MISS .*cannot measure)
