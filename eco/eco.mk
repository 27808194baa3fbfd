# metal-only changes on the released layout: the base's fingerprint and the self-tests of the change's checks
.PHONY: base-fingerprint eco-selftests

BASE_LAYOUT = $(BUILD)/final

# written from the final DEF of the release that the next metal-only change starts from
BASE_FINGERPRINT = eco/release_2_0.fingerprint

base-fingerprint: $(BASE_LAYOUT)/$(TOP).odb
	python3 eco/fingerprint.py write $(BASE_LAYOUT)/$(TOP).def $(BASE_FINGERPRINT) \
	  --origin "release 2.0's final DEF ($(BASE_LAYOUT)/$(TOP).def)"

PATCH_MASK_LAYERS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The fingerprint, the list check, the floorplan check's patched mode and the GDS comparison, each seen to
# refuse changed layouts and bad lists. The list checks start from PATCH_LIST if it is given, or else from a
# list that their self-tests make from the base's spares and nets.
eco-selftests: $(BASE_LAYOUT)/$(TOP).gds
	python3 tests/eco/fingerprint_selftest.py $(BASE_LAYOUT)/$(TOP).def --out $(CHECKS_DIR)/eco/fingerprint
	python3 tests/eco/check_patch_selftest.py $(BASE_LAYOUT)/$(TOP).def $(CELL_LEF) $(MACRO_LEFS) \
	  $(if $(PATCH_LIST),--patch $(PATCH_LIST)) --out $(CHECKS_DIR)/eco/check_patch
	python3 tests/flow/check_floorplan_selftest.py --base $(BASE_LAYOUT)/$(TOP).def $(if $(PATCH_LIST),--patch $(PATCH_LIST)) \
	  $(BUILD)/place/$(TOP).def $(CELL_LEF) $(MACRO_LEFS)
	$(PYTHON_EXE) tests/eco/compare_gds_selftest.py $(BASE_LAYOUT)/$(TOP).gds --top $(TOP) --layers $(LAYER_PROPERTIES) \
	  --allowed $(PATCH_MASK_LAYERS) --out $(CHECKS_DIR)/eco/compare_gds
