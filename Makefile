TOP = sjs
# a recipe's pipe fails when any of its commands fails, as where a check's output goes through tee
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
THREADS ?= 8

# Two configurations share the netlist and differ in their outline: sjs, and the derivative sjs_c in a shorter
# one. Each builds into a folder of its own, and the settings in its own folder replace the shared ones.
CONFIGS = sjs sjs_c
CONFIG ?= sjs
SETTINGS_sjs = flow/settings
SETTINGS_sjs_c = flow/sjs_c
export SETTINGS_DIR = $(SETTINGS_$(CONFIG))
ifeq ($(SETTINGS_DIR),)
$(error CONFIG=$(CONFIG) is none of $(CONFIGS))
endif
BUILD = build/$(CONFIG)
SYNTH = build/synth

# a stage's settings files: the shared one, then the configuration's own where it has one
settings = $(sort $(foreach stage,$(1),flow/settings/$(stage).tcl $(wildcard $(SETTINGS_DIR)/$(stage).tcl)))
comma = ,
empty =
space = $(empty) $(empty)

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_INSTANCES = *.u_gate

# design
export TOP THREADS
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_DIR = flow
export FLOW_SDC = constraints/sjs_flow.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
SCAN_OUTPUTS = scan_out
SPARE_PREFIX = spare

include tools/tools.mk
include flow/handoff.mk
include eco/eco.mk
include tests/checks.mk

.DELETE_ON_ERROR:
.PHONY: synth outline floorplan grid place cts repair route finish gds eco layout-picture signoff equivalence picture check-floorplan check-floorplan-selftest \
  check-floorplan-final early \
  ci-flow ci-flow-steps tool-versions FORCE ci test-model test-sram-models signoff-function signoff signoff-steps signoff-run \
  signoff-paths signoff-power check-release-layout band-report $(CONFIGS:%=signoff-config-%) $(CONFIGS:%=ci-flow-config-%)

synth: $(SYNTH)/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
grid: $(BUILD)/grid/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
repair: $(BUILD)/repair/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
finish: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds

# a stage's stamp changes only with the content of its inputs and settings
# Its scratch file is the shell's own, since both configurations' makes renew the shared synthesis stamp.
define stamp
	@mkdir -p $(@D)
	@scratch=$@.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi
endef

# runs a stage, keeps its log and time, and shows the log's end if it fails
define run_stage
	@mkdir -p $(1)
	@echo "== $(notdir $(1))"
	@start=$$(date +%s); \
	if $(2) > $(1)/log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(1)/runtime; cat $(1)/runtime; \
	else \
	  tail -40 $(1)/log; echo "$(notdir $(1)) failed, see $(1)/log"; exit 1; \
	fi
endef

KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS)
COMMON = flow/common.tcl $(PNR_HOOKS) $(SDC_FILES) $(KIT_FILES)

# synthesis
$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/synth_check.tcl $(COMMON),$(DONT_USE_CELLS) $(TOP))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	@rm -rf $(@D)/stages
	$(call run_stage,$(@D),env SYNTH_DIR=$(@D) SYNTH_SDC=$(FLOW_SDC) $(call synth_run,$(@D)))
	python3 flow/outline.py $(@D)/$(TOP).v $(SLOW_LIBS) | tee $(@D)/area.rpt
	$(call run_stage,$(@D)/check,env NETLIST=$(@D)/$(TOP).v STAGE_DIR=$(@D)/check \
	  $(call pnr_run,$(@D)/check,flow/synth_check.tcl))

# sjs's outline, kept in flow/settings/outline.tcl from RTL freeze on
outline: $(SYNTH)/$(TOP).v
	python3 flow/outline.py $< $(SLOW_LIBS) --settings flow/settings --write flow/settings/outline.tcl

# floorplan: outline, tracks, pins, macros, scan flip-flops
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pins.order \
  $(call settings,floorplan outline scan)

$(BUILD)/floorplan/inputs.sha: $(SYNTH)/$(TOP).v FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS) $(COMMON),$(DONT_USE_CELLS))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,$(@D),env NETLIST=$(SYNTH)/$(TOP).v STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/floorplan.tcl))

# power grid
$(BUILD)/grid/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$< flow/grid.tcl $(call settings,grid floorplan outline) $(COMMON),)

$(BUILD)/grid/$(TOP).odb: $(BUILD)/grid/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/floorplan/$(TOP).odb STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/grid.tcl))

# placement, scan stitching and timing
PLACE_INPUTS = flow/place.tcl flow/bands.tcl flow/band_repair.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/paths_by_unit.py $(call settings,place scan spares floorplan)

$(BUILD)/place/inputs.sha: $(BUILD)/grid/$(TOP).odb FORCE
	$(call stamp,$< $(PLACE_INPUTS) $(COMMON),$(DONT_USE_CELLS))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/grid/$(TOP).odb STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/place.tcl))
	cat $(@D)/slack.rpt
	python3 flow/paths_by_unit.py $(@D)/endpoints.rpt | tee $(@D)/units.rpt

# the stages from the clock tree on time both corners
LAYOUT_COMMON = $(COMMON) flow/layout.tcl $(FAST_LIBS)

# clock tree, early SRAM clocks
CTS_INPUTS = flow/cts.tcl $(call settings,cts place)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$< $(CTS_INPUTS) $(LAYOUT_COMMON),$(DONT_USE_CELLS))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/place/$(TOP).odb STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/cts.tcl))
	cat $(@D)/sram_clock.rpt

# setup, then hold at both corners
REPAIR_INPUTS = flow/repair.tcl $(call settings,repair place)

$(BUILD)/repair/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$< $(REPAIR_INPUTS) $(LAYOUT_COMMON),$(DONT_USE_CELLS))

$(BUILD)/repair/$(TOP).odb: $(BUILD)/repair/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/cts/$(TOP).odb STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/repair.tcl))
	python3 flow/paths_by_unit.py $(@D)/endpoints.rpt | tee $(@D)/units.rpt

# global route, antennas, detailed route
ROUTE_INPUTS = flow/route.tcl $(call settings,floorplan route repair place)

$(BUILD)/route/inputs.sha: $(BUILD)/repair/$(TOP).odb FORCE
	$(call stamp,$< $(ROUTE_INPUTS) $(LAYOUT_COMMON),$(DONT_USE_CELLS))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/repair/$(TOP).odb STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/route.tcl))
	cat $(@D)/slack_global.rpt

# an ECO on the routed database
ECO_INPUTS = flow/eco.tcl $(call settings,floorplan eco route repair finish place)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$< $(ECO_INPUTS) $(LAYOUT_COMMON),$(DONT_USE_CELLS))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/route/$(TOP).odb STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),flow/eco.tcl))
	cat $(@D)/slack.rpt

eco: $(BUILD)/eco/$(TOP).odb

# The ECO stage is on by default: it mends the last setup and hold misses on the routed database with the
# flow's extraction. ECO=0 takes the routed database as it is.
ECO ?= 1
ROUTED = $(if $(filter 1,$(ECO)),eco,route)

# fill, the final database and DEF, then extraction and timing
FINISH_INPUTS = flow/finish.tcl $(call settings,finish place) $(BUILD)/final/fill.json

# metal fill on the block's own layers, by the flow platform's rules
FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

$(BUILD)/final/fill.json: $(PLATFORM_DIR)/fill.json flow/fill_rules.py
	@mkdir -p $(@D)
	python3 flow/fill_rules.py $< $@.new --layers $(FILL_LAYERS)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final/inputs.sha: $(BUILD)/$(ROUTED)/$(TOP).odb $(BUILD)/final/fill.json FORCE
	$(call stamp,$< $(FINISH_INPUTS) $(LAYOUT_COMMON),$(DONT_USE_CELLS))

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(call run_stage,$(@D),env PREVIOUS_DB=$(BUILD)/$(ROUTED)/$(TOP).odb STAGE_DIR=$(@D) FILL_RULES=$(@D)/fill.json \
	  $(call pnr_run,$(@D),flow/finish.tcl))
	cat $(@D)/slack.rpt

# GDS from the final DEF and the kit's cell and SRAM layouts
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# $(1) the DEF, $(2) the GDS
write_gds = $(PYTHON_EXE) flow/gds.py $(1) $(2) --top $(TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) | tee $(dir $(2))gds.log

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(call write_gds,$(BUILD)/final/$(TOP).def,$@)

# picture of a stage's DEF: the DEF, the image, its log and any other setting of flow/picture.tcl
define draw_picture
	QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) $(4) openroad -no_init -no_splash -exit flow/picture.tcl > $(3) 2>&1
	test -s $(2)
endef

# picture of the routed layout, the small one for the README
LAYOUT_PICTURE_sjs = doc/layout.png
LAYOUT_PICTURE_sjs_c = doc/layout_sjs_c.png

layout-picture: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	$(call draw_picture,$(BUILD)/final/$(TOP).def,$(LAYOUT_PICTURE_$(CONFIG)),$(BUILD)/final/layout_picture.log,IMAGE_WIDTH=800)

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	$(call draw_picture,$(BUILD)/final/$(TOP).def,$@,$(BUILD)/final/picture.log)

# Both configurations from synthesis to the GDS, their hand-off views ahead of their whole sign-off runs,
# which compare them with the committed ones, and the own checks, side by side after the shared synthesis.
# A recorded run renews its own rows of runs/signoff.csv as it ends and keeps the other's.
signoff:
	$(MAKE) synth
	$(MAKE) -j2 --output-sync=recurse $(CONFIGS:%=signoff-config-%)

$(CONFIGS:%=signoff-config-%): signoff-config-%:
	$(MAKE) --no-print-directory CONFIG=$* signoff-steps

# one configuration's steps; sjs's final DEF must also be release 2.1's
SIGNOFF_STEPS = config-views check-footprint signoff-run signoff-paths signoff-power check-scan check-xprop clock-report \
  check-floorplan-final
SIGNOFF_STEPS_sjs = check-release-layout

signoff-steps:
	$(MAKE) $(BUILD)/final/$(TOP).gds
	@pass=0; fail=0; \
	for step in $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_$(CONFIG)); do \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(BUILD)/final/$(TOP).v; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "signoff $(CONFIG): $$step failed"; fi; \
	done; \
	echo "signoff $(CONFIG): $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_OUT = $(BUILD)/signoff-full

signoff-run: $(BUILD)/final/$(TOP).gds
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# worst paths of the run, for its record
signoff-paths:
	python3 flow/signoff_paths.py $(SIGNOFF_OUT) > $(SIGNOFF_OUT)/paths.rst
	@echo "worst paths in $(SIGNOFF_OUT)/paths.rst"

# power of the run by part, the SRAMs priced by the kit's typical tables
TYPICAL_SRAM_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

signoff-power:
	python3 flow/power_breakdown.py $(SIGNOFF_OUT) $(BUILD)/final/$(TOP).v \
	  --lib64 $(filter %64x64_c2_bm_bist_typ_1p20V_25C.lib,$(TYPICAL_SRAM_LIBS)) \
	  --lib512 $(filter %512x64_c2_bm_bist_typ_1p20V_25C.lib,$(TYPICAL_SRAM_LIBS)) > $(SIGNOFF_OUT)/power.txt
	@echo "power by part in $(SIGNOFF_OUT)/power.txt"

# equivalence of the placed netlist with the RTL, scan held off
# the checker refuses paths through links, and build is one
EQUIV_DIR = $(shell realpath -m $(BUILD))/equivalence

equivalence: $(BUILD)/place/$(TOP).odb
	@rm -rf $(EQUIV_DIR); mkdir -p $(EQUIV_DIR)/in
	$(call reference_run,$(EQUIV_DIR)/in/reference.v,$(SCAN_OUTPUTS)) > $(EQUIV_DIR)/reference.log 2>&1
	python3 flow/remove_ports.py $(BUILD)/place/$(TOP).v $(EQUIV_DIR)/in/placed.v $(SCAN_OUTPUTS) --spares $(SPARE_PREFIX)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(SLOW_LIBS))|' \
	  -e 's|@HINTS@|$(shell realpath -m $(SYNTH))/stages|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e 's|@THREADS@|$(THREADS)|' $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(call equiv_run,job.yaml) > log 2>&1 || { tail -30 log; exit 1; }
	tail -5 $(EQUIV_DIR)/log

# picture of the placed layout
picture: $(BUILD)/place/$(TOP).png

$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).odb flow/picture.tcl
	$(call draw_picture,$(BUILD)/place/$(TOP).def,$@,$(BUILD)/place/picture.log)

# floorplan, scan and spare cell targets held against the placed layout, by the configuration's settings and
# limits
FLOORPLAN_CHECK_ARGS = --settings $(SETTINGS_DIR) --limits signoff/$(CONFIG).limits.toml

check-floorplan: $(BUILD)/place/$(TOP).odb
	python3 flow/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) $(BUILD)/place/$(TOP).def $(CELL_LEF) $(MACRO_LEFS)

check-floorplan-selftest: $(BUILD)/place/$(TOP).odb
	python3 tests/flow/check_floorplan_selftest.py $(FLOORPLAN_CHECK_ARGS) $(BUILD)/place/$(TOP).def $(CELL_LEF) $(MACRO_LEFS)

# the same on the final layout, with every spare where placement fixed it
check-floorplan-final: $(BUILD)/final/$(TOP).odb
	python3 flow/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --final $(BUILD)/place/$(TOP).def $(BUILD)/final/$(TOP).def \
	  $(CELL_LEF) $(MACRO_LEFS)

# rows, cell area, density and flip-flops of each band by unit, and the west column's stack, at placement
band-report: $(BUILD)/place/$(TOP).odb
	python3 flow/band_report.py --settings $(SETTINGS_DIR) $(BUILD)/place/$(TOP).def $(CELL_LEF) $(MACRO_LEFS)

# sjs's final DEF against release 2.1's fingerprint, since sjs_c's settings must leave sjs as it was released
check-release-layout: $(BUILD)/final/$(TOP).odb
	python3 eco/fingerprint.py compare $(BUILD)/final/$(TOP).def $(BASE_FINGERPRINT)

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff-early

# each configuration through placement with its checks, both side by side after the shared synthesis
ci-flow:
	$(MAKE) synth
	$(MAKE) -j2 --output-sync=recurse $(CONFIGS:%=ci-flow-config-%)

$(CONFIGS:%=ci-flow-config-%): ci-flow-config-%:
	$(MAKE) --no-print-directory CONFIG=$* ci-flow-steps

ci-flow-steps:
	$(MAKE) floorplan
	$(MAKE) grid
	$(MAKE) place
	$(MAKE) $(BUILD)/place/$(TOP).png
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) equivalence
	$(MAKE) early

tool-versions:
	@$(tool_versions)

FORCE:

# model tests
test-model:
	python3 -m pytest -q -p no:cacheprovider model

# lock, design, bench, coverage, mutants and the project's faults
# The three faults that only the RTL check can see compare the RTL with the final layout, so this step
# builds it first.
signoff-function: $(BUILD)/final/$(TOP).odb
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff-function

# the bench's SRAM models against their rules and against the kit's behavioural models
test-sram-models:
	sh tb/unit/sram/run.sh

# the test command of the README
CI_STEPS = test-model test-sram-models check-bench-runs $(CONFIGS:%=footprint-selftest-%) ci-flow signoff-function check-scan check-scan-selftest check-xprop \
  check-xprop-selftest eco-selftests
ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
