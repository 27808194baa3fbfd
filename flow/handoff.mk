# hand-off views
.PHONY: views views-selftest clock-report clock-report-selftest power-sources

FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views
VIEW_DB = $(FINAL)/$(TOP).odb
SESSIONS = $(VIEWS)/sessions

# libraries of each corner, which a session loads alone
LIBS_slow = $(SLOW_LIBS)
LIBS_fast = $(FAST_LIBS)
LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# capacitance of each corner against the kit's nominal extraction rules
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
RC_SCALE_slow = 1.12
RC_SCALE_typ = 1.0
RC_SCALE_fast = 0.88

VIEW_FILES = $(addprefix $(VIEWS)/$(TOP),.gds .lef _slow.lib _fast.lib .v _pg.v _slow.spef _fast.spef .sdc .pins.order)

views: $(VIEW_FILES)
	@ls -l $^

# one session a view, its log and run record in a folder of its own
view_run = $(call run_stage,$(SESSIONS)/$(1),env VIEW=$(2) VIEW_DB=$(VIEW_DB) VIEW_OUT=$@ $(3) \
  $(call pnr_run,$(SESSIONS)/$(1),flow/views.tcl))
VIEW_INPUTS = $(VIEW_DB) flow/views.tcl flow/check_views.py flow/pins.order

$(VIEWS)/$(TOP).pins.order: flow/pins.order flow/check_views.py
	@mkdir -p $(@D)
	cp $< $@
	python3 flow/check_views.py order $@ flow/pins.order

$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).gds flow/check_views.py flow/pins.order
	@mkdir -p $(@D)
	cp $< $@
	python3 flow/check_views.py gds $@ flow/pins.order

$(VIEWS)/$(TOP).lef: $(VIEW_INPUTS)
	$(call view_run,lef,lef)
	python3 flow/check_views.py lef $@ flow/pins.order

# the netlist for timing and simulation, without fill and decap cells and supplies, and one with them all
$(VIEWS)/$(TOP).v: $(VIEW_INPUTS)
	$(call view_run,netlist,netlist)
	python3 flow/check_views.py netlist $@ flow/pins.order

$(VIEWS)/$(TOP)_pg.v: $(VIEW_INPUTS)
	$(call view_run,netlist_pg,netlist_pg)
	python3 flow/check_views.py netlist $@ flow/pins.order --supplies

# max RC at slow, min RC at fast; the typical one serves the clock report
$(VIEWS)/$(TOP)_%.spef: $(VIEW_INPUTS)
	$(call view_run,spef_$*,spef,RC_SCALE=$(RC_SCALE_$*))
	python3 flow/check_views.py spef $@ flow/pins.order --scale $(RC_SCALE_$*)

# timing models from the functional constraints less set_driving_cell, written at build time
$(SESSIONS)/model.sdc: constraints/sjs_func.sdc $(SDC_FILES) flow/model_sdc.py
	@mkdir -p $(@D)
	python3 flow/model_sdc.py $< $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(SESSIONS)/model.sdc $(VIEW_INPUTS)
	$(call view_run,liberty_$*,liberty,CORNER=$* VIEW_LIBS="$(LIBS_$*)" VIEW_SPEF=$< VIEW_SDC=$(SESSIONS)/model.sdc)
	python3 flow/check_views.py liberty $@ flow/pins.order --library $(firstword $(LIBS_$*))

# the functional constraints as the block is timed with them, at slow
$(VIEWS)/$(TOP).sdc: $(VIEWS)/$(TOP)_slow.spef $(SDC_FILES) $(VIEW_INPUTS)
	$(call view_run,sdc,sdc,VIEW_LIBS="$(SLOW_LIBS)" VIEW_SPEF=$< VIEW_SDC=constraints/sjs_func.sdc)
	python3 flow/check_views.py sdc $@ flow/pins.order

# each check refuses a view with a pin out of order or missing
SELFTEST = $(VIEWS)/selftest

views-selftest: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP).v
	@mkdir -p $(SELFTEST)
	sed -E 's/^( *(PIN|END)) cal_valid$$/\1 swapped/; s/^( *(PIN|END)) cal_last$$/\1 cal_valid/; s/^( *(PIN|END)) swapped$$/\1 cal_last/' \
	  $(VIEWS)/$(TOP).lef > $(SELFTEST)/swapped.lef
	! python3 flow/check_views.py lef $(SELFTEST)/swapped.lef flow/pins.order 2> $(SELFTEST)/lef.txt
	grep 'north pins are out of the pin order from cal_valid' $(SELFTEST)/lef.txt
	sed -e 's/pin("corr_ready")/pin("corr_taken")/' $(VIEWS)/$(TOP)_slow.lib > $(SELFTEST)/renamed.lib
	! python3 flow/check_views.py liberty $(SELFTEST)/renamed.lib flow/pins.order 2> $(SELFTEST)/liberty.txt
	grep "missing \['corr_ready'\], not in the pin order \['corr_taken'\]" $(SELFTEST)/liberty.txt
	grep -v '^ *input corr_ready;' $(VIEWS)/$(TOP).v > $(SELFTEST)/dropped.v
	! python3 flow/check_views.py netlist $(SELFTEST)/dropped.v flow/pins.order 2> $(SELFTEST)/netlist.txt
	grep "missing \['corr_ready'\]" $(SELFTEST)/netlist.txt

# clock tree at each corner and mode, against the specification's clock-pin slew limit at typical
CLOCK_DB ?= $(VIEW_DB)
CLOCK_LIMIT_PS = 150
CLOCK_CORNERS = slow typ fast
CLOCK_SESSIONS = $(foreach corner,$(CLOCK_CORNERS),$(VIEWS)/clock/$(corner)_func $(VIEWS)/clock/$(corner)_shift)

# Before routing, CLOCK_ESTIMATED=1 times the tree on placement estimates instead of the corner's SPEF.
CLOCK_SPEF = $(if $(CLOCK_ESTIMATED),,$(VIEWS)/$(TOP)_%.spef)
clock_run = $(call run_stage,$(VIEWS)/clock/$(1)_$(2),env CLOCK_DB=$(CLOCK_DB) CLOCK_LIBS="$(LIBS_$(1))" \
  CLOCK_SPEF=$(subst %,$(1),$(CLOCK_SPEF)) CLOCK_MODE=$(2) CLOCK_CORNER=$(1) \
  CLOCK_OUT=$(VIEWS)/clock/$(1)_$(2) $(call pnr_run,$(VIEWS)/clock/$(1)_$(2),flow/clock_report.tcl))

$(VIEWS)/clock/%_func/summary.txt: $(CLOCK_DB) $(CLOCK_SPEF) flow/clock_report.tcl $(SDC_FILES) FORCE
	$(call clock_run,$*,func)

$(VIEWS)/clock/%_shift/summary.txt: $(CLOCK_DB) $(CLOCK_SPEF) flow/clock_report.tcl $(SDC_FILES) FORCE
	$(call clock_run,$*,shift)

# the typical SPEF is named here so that make keeps it
clock-report: $(CLOCK_SESSIONS:=/summary.txt) $(subst %,typ,$(CLOCK_SPEF))
	python3 flow/clock_report.py $(CLOCK_SESSIONS) --limit-ps $(CLOCK_LIMIT_PS) --out $(VIEWS)/clock_report.txt

clock-report-selftest: $(CLOCK_SESSIONS:=/summary.txt)
	! python3 flow/clock_report.py $(CLOCK_SESSIONS) --limit-ps 10 --out $(VIEWS)/clock/selftest.txt > /dev/null
	grep '^FAIL: .* over 10 ps' $(VIEWS)/clock/selftest.txt

# IR-drop feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the pitch
# that the integration notes state
POWER_PITCH_UM = 100

power-sources: $(FINAL)/$(TOP).def
	python3 flow/power_sources.py $< --pitch $(POWER_PITCH_UM) --out signoff/sjs.power.toml
