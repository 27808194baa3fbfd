# release 1.3: the correction bypass as a metal-only change of release 1.2's final layout
.PHONY: base-fingerprint patch-src patch-synth patch-layout patch-views patch-clock-report patch-release-views patch-check-floorplan-final \
  patch-check-scan patch-check-xprop patch-masks patch-signoff-run patch-signoff-paths patch-selftests patch-test-model \
  patch-function patch-picture

PATCH = $(BUILD)/patch
PATCH_SRC = $(PATCH)/src
# applied in this order to a copy of the design's sources
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
PATCHED_RTL = $(addprefix $(PATCH_SRC)/,$(RTL_FILES))

patch-src: $(PATCH_SRC)/design.json
patch-synth: $(PATCH)/synth/$(TOP).v

$(PATCH)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) eco/sources.py design.json $(RTL_FILES) $(shell find tb model tests/cases -type f | sort) \
	  doc/specification.rst doc/interface.rst,)

$(PATCH_SRC)/design.json: $(PATCH)/src.sha
	python3 eco/sources.py --out $(PATCH_SRC) $(ECO_PATCHES)

# synthesis of the patched RTL, the reference of the layout's equivalence
$(PATCH)/synth/inputs.sha: $(PATCH_SRC)/design.json FORCE
	$(call stamp,$(PATCHED_RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/synth_check.tcl $(COMMON),$(DONT_USE_CELLS) $(TOP))

$(PATCH)/synth/$(TOP).v: $(PATCH)/synth/inputs.sha
	@rm -rf $(@D)/stages
	$(call run_stage,$(@D),env SYNTH_DIR=$(@D) SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(PATCHED_RTL)" $(call synth_run,$(@D)))

# the metal patch on the base's final DEF: spares connected, the changed nets routed with every other net
# held, then spliced into the base DEF
PATCH_LAYOUT = $(PATCH)/layout
# the base's final layout, named apart from FINAL, which the views of release 1.3 point at the patched one
BASE_LAYOUT = $(BUILD)/final
PATCH_LIST = eco/patch.csv
BASE_FINGERPRINT = eco/release_1_2.fingerprint

$(PATCH_LAYOUT)/inputs.sha: $(BASE_LAYOUT)/$(TOP).def FORCE
	$(call stamp,$< $(PATCH_LIST) eco/patch.tcl eco/settings.tcl $(COMMON),)

# the committed fingerprint, written from a build of release 1.2 (commit 700e4c5)
base-fingerprint: $(BASE_LAYOUT)/$(TOP).odb
	python3 eco/fingerprint.py write $(BASE_LAYOUT)/$(TOP).def $(BASE_FINGERPRINT) \
	  --origin "release 1.2's final DEF ($(BASE_LAYOUT)/$(TOP).def)"

# The base must be release 1.2's final layout, and the list must hold on it, before anything is changed.
$(PATCH_LAYOUT)/routed.def: $(PATCH_LAYOUT)/inputs.sha eco/fingerprint.py eco/check_patch.py $(BASE_FINGERPRINT)
	python3 eco/fingerprint.py compare $(BASE_LAYOUT)/$(TOP).def $(BASE_FINGERPRINT)
	python3 eco/check_patch.py $(PATCH_LIST) $(BASE_LAYOUT)/$(TOP).def $(CELL_LEF) $(MACRO_LEFS) | tee $(@D)/check_patch.txt
	$(call run_stage,$(@D),env BASE_DEF=$(BASE_LAYOUT)/$(TOP).def PATCH_LIST=$(PATCH_LIST) STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),eco/patch.tcl))
	cat $(@D)/changed_nets.txt

# the base DEF with the changed nets' new wiring and without the fill that the new wires come too close to
FILL_SPACE_UM = 1.0
PATCH_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5

$(PATCH_LAYOUT)/$(TOP).def: $(PATCH_LAYOUT)/routed.def eco/splice.py
	python3 eco/splice.py $(BASE_LAYOUT)/$(TOP).def $< --changed $(@D)/changed_nets.txt --shapes $(@D)/routed_shapes.txt \
	  --fill-space-um $(FILL_SPACE_UM) --fill-layers $(PATCH_FILL_LAYERS) --out $@ --report $(@D)/splice.rpt

# netlist, database, routing and antenna checks and timing of the patched layout
$(PATCH_LAYOUT)/$(TOP).odb: $(PATCH_LAYOUT)/$(TOP).def eco/finish.tcl $(LAYOUT_COMMON)
	$(call run_stage,$(@D)/finish,env PATCHED_DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D)/finish,eco/finish.tcl))
	cat $(@D)/slack.rpt

$(PATCH_LAYOUT)/$(TOP).gds: $(PATCH_LAYOUT)/$(TOP).odb flow/gds.py
	$(call write_gds,$(PATCH_LAYOUT)/$(TOP).def,$@)

patch-layout: $(PATCH_LAYOUT)/$(TOP).gds

# hand-off views of release 1.3, from the patched database by the base's rules
PATCH_VIEWS = $(PATCH)/views
patch_make = $(MAKE) --no-print-directory FINAL=$(PATCH_LAYOUT) VIEWS=$(PATCH_VIEWS) SPARE_LIST_FLAGS="--patch $(PATCH_LIST)"

patch-views: $(PATCH_LAYOUT)/$(TOP).gds
	$(patch_make) views

patch-clock-report: $(PATCH_LAYOUT)/$(TOP).gds
	$(patch_make) clock-report

# The views of release 1.3 that differ from release 1.2's, which sign-off compares with the built ones. The LEF
# differs only in the order of its supply pins, since the patched database is read from a DEF.
PATCH_RELEASE_VIEWS = $(addprefix $(PATCH_VIEWS)/$(TOP),.lef _slow.lib _fast.lib .spares.csv)

patch-release-views: patch-views
	@mkdir -p views/1.3
	cp $(PATCH_RELEASE_VIEWS) views/1.3/

# the patched layout's own checks: spares, scan shift with the used spare flip-flops, four-state reset of the
# patched RTL, and the layers that changed against release 1.2
patch-check-floorplan-final: $(PATCH_LAYOUT)/$(TOP).gds
	python3 flow/check_floorplan.py --final $(BUILD)/place/$(TOP).def $(PATCH_LAYOUT)/$(TOP).def --patch $(PATCH_LIST) \
	  $(CELL_LEF) $(MACRO_LEFS)

patch-check-scan: $(PATCH_LAYOUT)/$(TOP).gds
	python3 tests/scan/shift.py $(PATCH_LAYOUT)/$(TOP).v --out $(CHECKS_DIR)/patch/scan

patch-check-xprop: $(PATCH_SRC)/design.json
	python3 tests/xprop/xprop.py --rtl $(PATCH_SRC)/rtl --out $(CHECKS_DIR)/patch/xprop

PATCH_MASK_LAYERS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

patch-masks: $(PATCH_LAYOUT)/$(TOP).gds $(BASE_LAYOUT)/$(TOP).gds
	$(PYTHON_EXE) eco/compare_gds.py $(BASE_LAYOUT)/$(TOP).gds $(PATCH_LAYOUT)/$(TOP).gds --top $(TOP) \
	  --layers $(LAYER_PROPERTIES) --allowed $(PATCH_MASK_LAYERS) \
	  --out $(PATCH_LAYOUT)/masks.txt

# sign-off of release 1.3; SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv
patch-signoff-run: $(PATCH_LAYOUT)/$(TOP).gds $(PATCH)/synth/$(TOP).v
	signoff run signoff/sjs_eco.toml $(SIGNOFF_FLAGS) --out build/signoff-eco

patch-signoff-paths:
	python3 flow/signoff_paths.py build/signoff-eco > build/signoff-eco/paths.rst
	@echo "worst paths in build/signoff-eco/paths.rst"

# the patch's nets over the north band, also copied to doc/patch.png by patch-picture
PATCH_PICTURE_AREA = 280 840 960 1040

patch-picture: $(PATCH_LAYOUT)/patch.png
	cp $< doc/patch.png

$(PATCH_LAYOUT)/patch.png: $(PATCH_LAYOUT)/routed.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ AREA="$(PATCH_PICTURE_AREA)" openroad -no_init -no_splash -exit eco/picture.tcl > $(PATCH_LAYOUT)/picture.log 2>&1
	test -s $@

# the base's fingerprint, the list's check, the floorplan check of a patched layout and the GDS comparison, each
# seen to refuse bad layouts and lists
patch-selftests: $(BASE_LAYOUT)/$(TOP).gds
	python3 tests/eco/fingerprint_selftest.py $(BASE_LAYOUT)/$(TOP).def --out $(CHECKS_DIR)/patch/fingerprint
	python3 tests/eco/check_patch_selftest.py $(BASE_LAYOUT)/$(TOP).def $(CELL_LEF) $(MACRO_LEFS) --patch $(PATCH_LIST) \
	  --out $(CHECKS_DIR)/patch/check_patch
	python3 tests/flow/check_floorplan_selftest.py --patch $(PATCH_LIST) --base $(BASE_LAYOUT)/$(TOP).def \
	  $(BUILD)/place/$(TOP).def $(CELL_LEF) $(MACRO_LEFS)
	$(PYTHON_EXE) tests/eco/compare_gds_selftest.py $(BASE_LAYOUT)/$(TOP).gds --top $(TOP) --layers $(LAYER_PROPERTIES) \
	  --allowed $(PATCH_MASK_LAYERS) --out $(CHECKS_DIR)/patch/compare_gds

# model tests of the patched model
patch-test-model: $(PATCH_SRC)/design.json
	cd $(PATCH_SRC) && python3 -m pytest -q -p no:cacheprovider model

# lock, design, bench, coverage and mutants of release 1.3
patch-function: $(PATCH_SRC)/design.json
	signoff run signoff/sjs_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-function
