# metal-only changes on a released layout: the base's fingerprint, the patch stage and the self-tests of its checks
.PHONY: base-fingerprint eco-selftests patch-layout patch-picture patch-masks patch-check-floorplan-final \
  patch-check-scan patch-views patch-clock-report

BASE_LAYOUT = $(BUILD)/final

# written from the final DEF of each configuration's release that the next metal-only change starts from
FINGERPRINT_sjs = eco/release_2_1.fingerprint
RELEASE_sjs = release 2.1
FINGERPRINT_sjs_c = eco/sjs_c_release_1_0.fingerprint
RELEASE_sjs_c = sjs_c release 1.0
BASE_FINGERPRINT = $(FINGERPRINT_$(CONFIG))

base-fingerprint: $(BASE_LAYOUT)/$(TOP).odb
	python3 eco/fingerprint.py write $(BASE_LAYOUT)/$(TOP).def $(BASE_FINGERPRINT) \
	  --origin "$(RELEASE_$(CONFIG))'s final DEF ($(BASE_LAYOUT)/$(TOP).def)"

$(BASE_FINGERPRINT):
	@echo "$@ is missing: make base-fingerprint writes it at the release that the change starts from"; exit 1

# The patch stage runs on a list given as PATCH_LIST=FILE: the spares are connected on the base's final DEF,
# the changed nets routed with every other net held, then spliced into the base DEF.
PATCH = $(BUILD)/patch
PATCH_LAYOUT = $(PATCH)/layout
patch_list = $(or $(PATCH_LIST),$(error give the metal patch list as PATCH_LIST=FILE))

ifneq ($(filter patch-%,$(MAKECMDGOALS)),)
ifeq ($(PATCH_LIST),)
$(error give the metal patch list as PATCH_LIST=FILE)
endif
endif

$(PATCH_LAYOUT)/inputs.sha: $(BASE_LAYOUT)/$(TOP).odb FORCE
	$(call stamp,$(BASE_LAYOUT)/$(TOP).def $(patch_list) eco/patch.tcl eco/settings.tcl $(COMMON),)

# The base must be the released final layout, and the list must hold on it, before anything is changed.
$(PATCH_LAYOUT)/routed.def: $(PATCH_LAYOUT)/inputs.sha eco/fingerprint.py eco/check_patch.py $(BASE_FINGERPRINT)
	python3 eco/fingerprint.py compare $(BASE_LAYOUT)/$(TOP).def $(BASE_FINGERPRINT)
	python3 eco/check_patch.py $(patch_list) $(BASE_LAYOUT)/$(TOP).def $(CELL_LEF) $(MACRO_LEFS) | tee $(@D)/check_patch.txt
	$(call run_stage,$(@D),env BASE_DEF=$(BASE_LAYOUT)/$(TOP).def PATCH_LIST=$(patch_list) STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D),eco/patch.tcl))
	cat $(@D)/changed_nets.txt

# the base DEF with the changed nets' new wiring and without the fill that the new wires come too close to
FILL_SPACE_UM = 1.0
PATCH_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5

$(PATCH_LAYOUT)/$(TOP).def: $(PATCH_LAYOUT)/routed.def eco/splice.py
	python3 eco/splice.py $(BASE_LAYOUT)/$(TOP).def $< --changed $(@D)/changed_nets.txt --shapes $(@D)/routed_shapes.txt \
	  --fill-space-um $(FILL_SPACE_UM) --fill-layers $(PATCH_FILL_LAYERS) --out $@ --report $(@D)/splice.rpt

# netlist, database, routing and antenna checks and timing of the patched layout
# This file is read before the layout's variables are set, so they go into a stamp, not into a rule's inputs.
$(PATCH_LAYOUT)/finish.sha: $(PATCH_LAYOUT)/$(TOP).def FORCE
	$(call stamp,$< eco/finish.tcl $(LAYOUT_COMMON),)

$(PATCH_LAYOUT)/$(TOP).odb: $(PATCH_LAYOUT)/finish.sha
	$(call run_stage,$(@D)/finish,env PATCHED_DEF=$(@D)/$(TOP).def CHANGED_NETS=$(@D)/changed_nets.txt STAGE_DIR=$(@D) \
	  $(call pnr_run,$(@D)/finish,eco/finish.tcl))
	cat $(@D)/slack.rpt

$(PATCH_LAYOUT)/$(TOP).gds: $(PATCH_LAYOUT)/$(TOP).odb flow/gds.py
	$(call write_gds,$(PATCH_LAYOUT)/$(TOP).def,$@)

patch-layout: $(PATCH_LAYOUT)/$(TOP).gds

# the changed nets and the cells that they join
patch-picture: $(PATCH_LAYOUT)/patch.png

$(PATCH_LAYOUT)/patch.png: $(PATCH_LAYOUT)/routed.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt IMAGE=$@ \
	  openroad -no_init -no_splash -exit eco/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

# the layers that changed against the base: signal wiring, vias and fill up to Metal5 only
PATCH_MASK_LAYERS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

patch-masks: $(PATCH_LAYOUT)/$(TOP).gds $(BASE_LAYOUT)/$(TOP).gds
	$(PYTHON_EXE) eco/compare_gds.py $(BASE_LAYOUT)/$(TOP).gds $(PATCH_LAYOUT)/$(TOP).gds --top $(TOP) \
	  --layers $(LAYER_PROPERTIES) --allowed $(PATCH_MASK_LAYERS) --out $(PATCH_LAYOUT)/masks.txt

# the patched layout's spares against the list, and scan shift with the used spare flip-flops
patch-check-floorplan-final: $(PATCH_LAYOUT)/$(TOP).gds
	python3 flow/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --final $(BUILD)/place/$(TOP).def $(PATCH_LAYOUT)/$(TOP).def \
	  --patch $(patch_list) \
	  $(CELL_LEF) $(MACRO_LEFS)

patch-check-scan: $(PATCH_LAYOUT)/$(TOP).gds
	python3 tests/scan/shift.py $(PATCH_LAYOUT)/$(TOP).v --out $(CHECKS_DIR)/patch/scan

# hand-off views of the patched database by the base's rules
PATCH_VIEWS = $(PATCH)/views
patch_make = $(MAKE) --no-print-directory FINAL=$(PATCH_LAYOUT) VIEWS=$(PATCH_VIEWS) \
  SPARE_LIST_FLAGS="--patch $(patch_list)"

patch-views: $(PATCH_LAYOUT)/$(TOP).gds
	$(patch_make) config-views

patch-clock-report: $(PATCH_LAYOUT)/$(TOP).gds
	$(patch_make) clock-report

# The fingerprint, the list check, the floorplan check's patched mode and the GDS comparison, each seen to
# refuse changed layouts and bad lists. The list checks start from PATCH_LIST if it is given, or else from a
# list that their self-tests make from the base's spares and nets.
eco-selftests: $(BASE_LAYOUT)/$(TOP).gds
	python3 tests/eco/fingerprint_selftest.py $(BASE_LAYOUT)/$(TOP).def --out $(CHECKS_DIR)/eco/fingerprint
	python3 tests/eco/check_patch_selftest.py $(BASE_LAYOUT)/$(TOP).def $(CELL_LEF) $(MACRO_LEFS) \
	  $(if $(PATCH_LIST),--patch $(PATCH_LIST)) --out $(CHECKS_DIR)/eco/check_patch
	python3 tests/flow/check_floorplan_selftest.py $(FLOORPLAN_CHECK_ARGS) --base $(BASE_LAYOUT)/$(TOP).def \
	  $(if $(PATCH_LIST),--patch $(PATCH_LIST)) \
	  $(BUILD)/place/$(TOP).def $(CELL_LEF) $(MACRO_LEFS)
	$(PYTHON_EXE) tests/eco/compare_gds_selftest.py $(BASE_LAYOUT)/$(TOP).gds --top $(TOP) --layers $(LAYER_PROPERTIES) \
	  --allowed $(PATCH_MASK_LAYERS) --out $(CHECKS_DIR)/eco/compare_gds
