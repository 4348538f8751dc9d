SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 8
BUILD ?= build
export TMPDIR ?= /tmp

PARTITIONS := rpe_slice rpe_region_table
LEVELS := $(PARTITIONS) rpe_top
CORNERS := SS TT FF
TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null | head -n 1)

# LEVEL INPUTS
rtl_files = $(shell echo 'source flow/$(1)/setup.tcl; puts $$rtl_files' | tclsh)
floorplan_script = $(or $(FLOORPLAN_$(1)),flow/$(1)/floorplan.tcl)
sdc_file = $(or $(SDC_$(1)),$(wildcard constraints/$(1)_func.sdc),$(BUILD)/$(1)/clock_only.sdc)
level_env = LEVEL=$(1) BUILD=$(BUILD)/$(1) SETUP=flow/$(1)/setup.tcl THREADS=$(THREADS) \
  FLOORPLAN=$(call floorplan_script,$(1)) SDC=$(call sdc_file,$(1))
common_tcl := flow/lib/platform.tcl flow/lib/common.tcl

# STAGE RUNNER
# A stage runs again only when the content of its inputs changes, since every session
# lays the checkout anew and file dates say nothing. Its stamp holds a hash of the tool
# versions, the input names and contents, the upstream stamps among them. An input written
# FILE@SECTION counts only the lines of FILE ahead of the comment '# SECTION', so that a
# routing setting does not send a level back to synthesis.
# Arguments: level, stage, inputs, output, command.
define stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@hash=$$( { echo "$(TOOLS)"; echo "$(3)"; for input in $(3); do \
	    case $$input in *@*) sed "/^# $${input#*@}/,\$$d" $${input%@*};; *) cat $$input;; esac; \
	  done; } | sha256sum | cut -c1-16 ); \
	stamp=$(BUILD)/$(1)/$(2).stamp; log=$(BUILD)/$(1)/logs/$(2).log; \
	if [ -f $$stamp ] && [ -e $(4) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); \
	  echo "$(1) $(2): running, log in $$log"; \
	  if ( export $(call level_env,$(1)); $(5) ) > $$log 2>&1; then \
	    echo $$hash > $$stamp; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $$log; echo "$(1) $(2): FAILED, see $$log"; exit 1; \
	  fi; \
	fi
endef

# LEVEL STAGES
.PHONY: all partitions
all: place-rpe_top
partitions: $(addprefix abstract-,$(PARTITIONS))

synth_inputs = $(call rtl_files,$(1)) flow/lib/synth.tcl flow/lib/platform.tcl \
  flow/$(1)/setup.tcl@FLOORPLAN
# The top reads a partition's routed views once they exist, or the folder of views that
# PARTITION_VIEWS_<partition> names, and its placed abstract until then.
partition_views = $(sort $(wildcard $(BUILD)/$(1)/$(or $(PARTITION_VIEWS_$(1)),views)/$(1)*))
floorplan_inputs = $(BUILD)/$(1)/1_synth.stamp $(common_tcl) flow/lib/floorplan.tcl \
  flow/lib/scan_swap.tcl flow/lib/pdn.tcl flow/$(1)/setup.tcl@CLOCK $(call floorplan_script,$(1)) \
  $(if $(filter rpe_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/4_abstract.stamp $(call partition_views,$(p))))
place_inputs = $(BUILD)/$(1)/2_floorplan.stamp $(common_tcl) flow/lib/place.tcl \
  flow/lib/place_near_loads.tcl flow/lib/report.tcl flow/$(1)/setup.tcl@CLOCK $(call sdc_file,$(1))
abstract_inputs = $(BUILD)/$(1)/3_place.stamp $(common_tcl) flow/lib/abstract.tcl \
  $(call sdc_file,$(1))

synth-%:
	$(call stage,$*,1_synth,$(call synth_inputs,$*),$(BUILD)/$*/1_synth.v,yosys -c flow/lib/synth.tcl)
	@ln -sf 1_synth.v $(BUILD)/$*/synth.v

floorplan-%: synth-%
	$(call stage,$*,2_floorplan,$(call floorplan_inputs,$*),$(BUILD)/$*/2_floorplan.odb,openroad -no_init -exit flow/lib/floorplan.tcl)

place-%: floorplan-% $(BUILD)/%/clock_only.sdc
	$(call stage,$*,3_place,$(call place_inputs,$*),$(BUILD)/$*/3_place.odb,openroad -no_init -exit flow/lib/place.tcl)

# One session for each corner, as write_timing_model needs.
abstract-%: place-%
	$(call stage,$*,4_abstract,$(call abstract_inputs,$*),$(BUILD)/$*/$*.lef,for corner in $(CORNERS); do CORNER=$$corner openroad -no_init -exit flow/lib/abstract.tcl || exit 1; done)

floorplan-rpe_top: partitions

# SCAN
# Chains are stitched by location on the placed database; the top needs the partitions'
# chain reports to balance its own segments.
scan_inputs = $(BUILD)/$(1)/3_place.stamp $(common_tcl) flow/lib/scan_stitch.tcl flow/$(1)/setup.tcl@CLOCK \
  $(if $(filter rpe_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/3_2_scan.stamp))

scan-%: place-%
	$(call stage,$*,3_2_scan,$(call scan_inputs,$*),$(BUILD)/$*/3_2_scan.odb,openroad -no_init -exit flow/lib/scan_stitch.tcl)

scan-rpe_top: $(addprefix scan-,$(PARTITIONS))

shift-%: scan-%
	BUILD=$(BUILD) THREADS=3 scripts/scan_shift_sim.sh $*

# CLOCK TREE, ROUTING AND HAND-OFF
# The same scripts serve the partitions and the top. The top's final stage waits for the
# partitions' routed views and GDS, which it reads as macros.
shift_sdc_file = $(wildcard constraints/$(1)_shift.sdc)
route_tcl := $(common_tcl) flow/lib/corners.tcl flow/lib/report.tcl
cts_inputs = $(BUILD)/$(1)/3_2_scan.stamp $(route_tcl) flow/lib/cts.tcl flow/lib/cts_top.tcl flow/lib/cts_shift.tcl \
  flow/lib/figures.tcl flow/$(1)/setup.tcl@ROUTING $(call sdc_file,$(1)) $(call shift_sdc_file,$(1)) \
  $(if $(filter rpe_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/7_views.stamp))
grt_inputs = $(BUILD)/$(1)/4_cts.stamp $(route_tcl) flow/lib/global_route.tcl flow/$(1)/setup.tcl@DETAILED \
  $(call sdc_file,$(1))
route_inputs = $(BUILD)/$(1)/5_1_grt.stamp $(route_tcl) flow/lib/route.tcl flow/$(1)/setup.tcl \
  $(call sdc_file,$(1))
eco_inputs = $(BUILD)/$(1)/5_route.stamp $(route_tcl) flow/lib/eco_route.tcl flow/$(1)/setup.tcl \
  $(call sdc_file,$(1))
final_inputs = $(BUILD)/$(1)/5_eco.stamp $(route_tcl) flow/lib/final.tcl flow/lib/gds_check.py \
  flow/$(1)/setup.tcl $(call sdc_file,$(1)) \
  $(if $(filter rpe_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.stamp $(BUILD)/$(p)/7_views.stamp))
views_inputs = $(BUILD)/$(1)/6_final.stamp $(common_tcl) flow/lib/corners.tcl flow/lib/views.tcl \
  $(call sdc_file,$(1))

# The shift mode gets its own hold repair in a second session, and a third times the
# result in the main mode again.
cts_command = openroad -no_init -exit flow/lib/cts.tcl && \
  if [ -n "$(call shift_sdc_file,$(1))" ]; then \
    SHIFT_SDC=$(call shift_sdc_file,$(1)) openroad -no_init -exit flow/lib/cts_shift.tcl && input=4_3_shift; \
  else input=4_2_func; fi && \
  FIGURES_INPUT=$$input FIGURES_OUTPUT=4_cts FIGURES_STAGE=cts openroad -no_init -exit flow/lib/figures.tcl

gds_command = openroad -no_init -exit flow/lib/final.tcl && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
    -rd in_def=$(BUILD)/$(1)/final.def -rd design_name=$(1) \
    -rd in_files="$$(cat $(BUILD)/$(1)/gds_inputs.txt)" -rd seal_file= \
    -rd out_file=$(BUILD)/$(1)/final.gds -r $(FLOW_HOME)/util/def2stream.py && \
  $(PYTHON_EXE) flow/lib/gds_check.py $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(1) $(BUILD)/$(1)/reports/gds_vias.txt

cts-%: scan-%
	$(call stage,$*,4_cts,$(call cts_inputs,$*),$(BUILD)/$*/4_cts.odb,$(call cts_command,$*))

# A partition's views from its clock tree, with wires estimated, serve the top from its own
# clock tree until the routed views exist.
tree_views_inputs = $(BUILD)/$(1)/4_cts.stamp $(common_tcl) flow/lib/corners.tcl flow/lib/views.tcl \
  $(call sdc_file,$(1))
tree-views-%: cts-%
	$(call stage,$*,4_views,$(call tree_views_inputs,$*),$(BUILD)/$*/views_cts/$*.lef,for corner in $(CORNERS); do CORNER=$$corner VIEWS_DB=$(BUILD)/$*/4_cts.odb VIEWS_DIR=$(BUILD)/$*/views_cts VIEWS_PARASITICS=placement openroad -no_init -exit flow/lib/views.tcl || exit 1; done)

# The top's tree is balanced to the partitions' routed views: one balanced to their
# clock-tree views would carry their estimated latency into hold at sign-off. TREE_VIEWS=1
# with the tree views above lets a trial of the top start before the partitions are routed.
cts-rpe_top: $(addprefix views-,$(PARTITIONS))

grt-%: cts-%
	$(call stage,$*,5_1_grt,$(call grt_inputs,$*),$(BUILD)/$*/5_grt.odb,openroad -no_init -exit flow/lib/global_route.tcl)

route-%: grt-%
	$(call stage,$*,5_route,$(call route_inputs,$*),$(BUILD)/$*/5_route.odb,openroad -no_init -exit flow/lib/route.tcl)

# The routing ECO routes again the nets around the router's last violations (see
# flow/lib/eco_route.tcl); a level that the router left clean passes through unchanged.
eco-%: route-%
	$(call stage,$*,5_eco,$(call eco_inputs,$*),$(BUILD)/$*/5_eco.odb,openroad -no_init -exit flow/lib/eco_route.tcl)

final-%: eco-%
	$(call stage,$*,6_final,$(call final_inputs,$*),$(BUILD)/$*/final.gds,$(call gds_command,$*))

# One session for each corner, as write_timing_model needs.
views-%: final-%
	$(call stage,$*,7_views,$(call views_inputs,$*),$(BUILD)/$*/views/$*.lef,for corner in $(CORNERS); do CORNER=$$corner openroad -no_init -exit flow/lib/views.tcl || exit 1; done)

final-rpe_top: $(addprefix views-,$(PARTITIONS))

# SIGN-OFF
# Each level is judged whole in a folder of its own. The top's run needs the partitions'
# passing runs, so they come first.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?= --record  # the run's figures go to runs/signoff.csv

.PHONY: signoff
signoff-%: final-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

signoff-rpe_top: $(addprefix signoff-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS))

signoff: $(addprefix views-,$(PARTITIONS)) $(addprefix signoff-,$(LEVELS))

# Layout picture of the placed level, for runs/. The headless renderer draws cells only
# at about 4 pixels a micron, so the picture is drawn large and halved.
image-%: place-%
	( export $(call level_env,$*) IMAGE_DB=$(BUILD)/$*/3_place.odb IMAGE_PNG=$(BUILD)/$*/image_full.png \
	  IMAGE_PIXELS=1800 QT_QPA_PLATFORM=offscreen; openroad -no_init -exit flow/lib/image.tcl ) \
	  > $(BUILD)/$*/logs/image.log 2>&1
	xvfb-run -a tclsh flow/lib/shrink.tcl $(BUILD)/$*/image_full.png $(BUILD)/$*/$*_place.png
	@ls -l $(BUILD)/$*/$*_place.png

# Until the constraints exist, a level is read with its clock alone, which the checks
# then report as unconstrained ports.
.PRECIOUS: $(BUILD)/%/clock_only.sdc
$(BUILD)/%/clock_only.sdc:
	@mkdir -p $(dir $@)
	@printf '%s\n' 'create_clock -name core_clk -period 909 [get_ports clk]' \
	  'set_clock_uncertainty -setup 27 [get_clocks core_clk]' \
	  'set_clock_uncertainty -hold 8 [get_clocks core_clk]' > $@

# FLOW CHECKS
# The flow through placement of the main partition fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply pin.
.PHONY: ci-flow
checks-%:
	( export $(call level_env,$*) CHECK_DB=$(or $(CHECK_DB),$(BUILD)/$*/3_place.odb); \
	  openroad -no_init -exit flow/lib/checks.tcl ) > $(BUILD)/$*/logs/checks.log 2>&1 \
	  || { grep -E '^FAIL|ERROR' $(BUILD)/$*/logs/checks.log | head -n 40; exit 1; }
	@echo "$* checks: passed"

ci-flow: place-rpe_slice
	$(MAKE) checks-rpe_slice

# PROJECT CHECKS
SIGNOFF_CONFIG ?= signoff/rpe_top.toml

FLOORPLAN_CHECK ?= scripts/check_floorplan.py

.PHONY: model bench early
model:
	$(MAKE) -C model model

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

early: $(addprefix place-,$(PARTITIONS)) synth-rpe_top
	signoff run signoff/rpe_slice.toml --early $(BUILD)/rpe_slice/3_place.odb
	signoff run signoff/rpe_region_table.toml --early $(BUILD)/rpe_region_table/3_place.odb
	signoff run signoff/rpe_top.toml --early $(BUILD)/rpe_top/1_synth.v
	signoff run signoff/rpe_top_eco.toml --early $(BUILD)/rpe_top/1_synth.v --out $(BUILD)/signoff/rpe_top_eco.early

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# ECO REVISION B
# Revision B is an ECO on revision A's routed database, read as it stands, so these targets
# never rebuild a level of revision A. The routing stops at global routes unless ECO_ROUTE is
# detailed, whose held-net route has not yet written a database (runs r29b to r29f).
ECO_B_LEVELS := rpe_top
ECO_ROUTE ?= global
eco_b_env = LEVEL=$(1) BUILD=$(BUILD)/$(1)_b SETUP=flow/$(1)/setup.tcl THREADS=$(THREADS) \
  SDC=constraints/$(1)_eco_func.sdc ECO_START=$(BUILD)/$(1)/final.odb ECO_ROUTE=$(ECO_ROUTE)
eco_b_gds = GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
  -rd in_def=$(1)/final.def -rd design_name=$(2) -rd in_files="$$(cat $(1)/gds_inputs.txt)" \
  -rd seal_file= -rd out_file=$(1)/final.gds -r $(FLOW_HOME)/util/def2stream.py && \
  $(PYTHON_EXE) flow/lib/gds_check.py $(1)/final.gds $(1)/final.def $(2) $(1)/reports/gds_vias.txt

.PHONY: $(addprefix eco-b-,$(ECO_B_LEVELS)) check-eco-b eco-check-bad-input
$(addprefix eco-b-,$(ECO_B_LEVELS)): eco-b-%:
	@test -f $(BUILD)/$*/final.odb || { echo "eco-b-$*: revision A's $(BUILD)/$*/final.odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/$*_b/logs $(BUILD)/$*_b/reports
	( export $(call eco_b_env,$*); openroad -no_init -exit flow/$*/eco_b.tcl ) > $(BUILD)/$*_b/logs/5_eco.log 2>&1
	if [ "$(ECO_ROUTE)" = detailed ]; then ( export $(call eco_b_env,$*); \
	  openroad -no_init -exit flow/$*/eco_b_route.tcl ) > $(BUILD)/$*_b/logs/5_eco_route.log 2>&1; fi
	( export $(call eco_b_env,$*); openroad -no_init -exit flow/lib/final.tcl && \
	  $(call eco_b_gds,$(BUILD)/$*_b,$*) ) > $(BUILD)/$*_b/logs/6_final.log 2>&1
	$(MAKE) --no-print-directory check-eco-b

check-eco-b:
	openroad -python -no_splash scripts/check_eco.py --build $(BUILD)

# The check must fail on revision B's top with the faults of tests/cases/check_eco planted, and
# on a database that does not exist.
eco-check-bad-input:
	@mkdir -p $(BUILD)/eco_bad_input/rpe_top_b
	ln -sfn $(abspath $(BUILD)/rpe_top) $(BUILD)/eco_bad_input/rpe_top
	( export $(call eco_b_env,rpe_top) BUILD=$(BUILD)/eco_bad_input/rpe_top_b ECO_DATABASE=$(BUILD)/rpe_top_b/final.odb; \
	  openroad -no_init -exit tests/cases/check_eco/plant_faults.tcl ) > $(BUILD)/eco_bad_input/plant_faults.log 2>&1
	$(call expect_failure,check_eco,openroad -python -no_splash scripts/check_eco.py --build $(BUILD)/eco_bad_input,^FAIL .*rpe_top: no flop)
	$(call expect_failure,check_eco_missing,openroad -python -no_splash scripts/check_eco.py --build $(BUILD)/eco_bad_input \
	  --eco-database missing.odb,^FAIL .*cannot measure)

include ci.mk
include project.mk
