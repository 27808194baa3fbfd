# synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# The SRAMs' Liberty gives A_BIST_EN no setup time, so the bound on its arrival ends at the pin itself, as
# GUESS-223 says; it stays a warning.
synth_run = $(SYNTH_TOOL) --no-guess --allow GUESS-223 --run-record $(1)/run.json $(SYNTH_SCRIPT)

# equivalence reference and job
reference_run = $(SYNTH_TOOL) ref --top $(TOP) --ignore-assertions $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
  $(foreach port,$(2),--remove-port $(port)) -o $(1) $(RTL_FILES)
EQCHECK_TOOL = eqcheck
EQUIV_TEMPLATE = tools/eqcheck.yaml
EQUIV_WALL_S = 3000
equiv_run = $(EQCHECK_TOOL) --config $(1)

# place and route
PNR_TOOL = laypnr
# STA-3441 tells that the bound on A_BIST_EN ends paths at that pin, which is its purpose; it stays a warning.
pnr_run = $(PNR_TOOL) -no_splash -threads $(THREADS) --no-guess --allow STA-3441 --run-record $(1)/run.json -exit $(2)
export PNR_HOOKS = tools/pnr_hooks.tcl

# versions for tools/README.rst
tool_versions = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQCHECK_TOOL) --version
