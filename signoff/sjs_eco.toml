include = ["signoff/sjs.limits.toml", "signoff/sjs.power.toml"]
design = "build/sjs/patch/src/design.json"

[vars]
views = "build/sjs/patch/views"

[files]
synth = "build/sjs/patch/synth/sjs.v"
def = "build/sjs/patch/layout/sjs.def"
gds = "build/sjs/patch/layout/sjs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/sjs/patch/src/tb/sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/sjs/patch/src/tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sjs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjs_shift.sdc"]

[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_mbist_cycles"
max = 10255

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; scan_en only forces the clock gates on"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly past the synchronizer"

# Release 1.3 is release 1.2's final layout with signal wires, vias and metal fill changed on Metal1 to Metal5.
# Metal5 and Via4 are not held: two nets that the patch changes, the phase gates' enable and promote, had Metal5
# segments in release 1.2, and a changed net is routed again whole, below Metal5.
[frozen]
start = "build/sjs/final/sjs.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: no cell added, removed, resized or moved, and the grid's top metals untouched"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 29 nets that the patch list changes (eco/check_patch.py prints them) and the metal fill, which the figure
# counts as one more entry wherever the patch removed fill shapes beside its new wires.
[[goal]]
figure = "nets_rerouted"
min = 30
max = 30

# the hand-off views of release 1.3: those that differ from release 1.2's in views/1.3, the pin order in views/
[[rebuilt]]
committed = "views/1.3/sjs.lef"
built = "$views/sjs.lef"

[[rebuilt]]
committed = "views/1.3/sjs_slow.lib"
built = "$views/sjs_slow.lib"

[[rebuilt]]
committed = "views/1.3/sjs_fast.lib"
built = "$views/sjs_fast.lib"

[[rebuilt]]
committed = "views/sjs.pins.order"
built = "$views/sjs.pins.order"

[[rebuilt]]
committed = "views/1.3/sjs.spares.csv"
built = "$views/sjs.spares.csv"

# faults of release 1.3's patched RTL lines, each planted in the patched copy of the sources

[[fault]]
name = "bypass_register_load_stuck_0"
build = '''sed -i "s/correction_bypass <= spec_data\[1\]/correction_bypass <= 1'b0/" build/sjs/patch/src/rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "bypass_register_load_stuck_1"
build = '''sed -i "s/correction_bypass <= spec_data\[1\]/correction_bypass <= 1'b1/" build/sjs/patch/src/rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "bypass_register_enable_inverted"
build = '''sed -i "/correction_bypass <= 1'b0;/{n;s/if (word_taken/if (!(word_taken/;s/TypeControl)/TypeControl))/}" build/sjs/patch/src/rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "bypass_register_enable_on_every_word"
build = '''sed -i "/correction_bypass <= 1'b0;/{n;s/word_taken && spec_type == TypeControl/word_taken/}" build/sjs/patch/src/rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "next_bypass_load_stuck_0"
build = '''sed -i "s/next_bypass <= context_bypass/next_bypass <= 1'b0/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "next_bypass_load_stuck_1"
build = '''sed -i "s/next_bypass <= context_bypass/next_bypass <= 1'b1/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "next_bypass_enable_inverted"
build = '''sed -i "/next_bypass <= 1'b0;/{n;s/else if (context_load)/else if (!context_load)/}" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_load_stuck_0"
build = '''sed -i "s/active_bypass <= next_bypass/active_bypass <= 1'b0/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_load_stuck_1"
build = '''sed -i "s/active_bypass <= next_bypass/active_bypass <= 1'b1/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_enable_inverted"
build = '''sed -i "/active_bypass <= 1'b0;/{n;s/else if (promote)/else if (!promote)/}" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_loads_the_register"
build = '''sed -i "s/active_bypass <= next_bypass/active_bypass <= context_bypass/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_term_dropped"
build = '''sed -i "s/ & ~bypass)/)/" build/sjs/patch/src/rtl/sjs_phase_acc.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_term_inverted"
build = '''sed -i "s/ & ~bypass)/ \& bypass)/" build/sjs/patch/src/rtl/sjs_phase_acc.sv'''
fails = "bench"

[[fault]]
name = "ingress_bypass_port_open"
build = '''sed -i "s/\.correction_bypass *(correction_bypass)/.correction_bypass ()/" build/sjs/patch/src/rtl/sjs.sv'''
fails = "bench"

[[fault]]
name = "corrector_context_port_stuck_0"
build = '''sed -i "s/\.context_bypass *(correction_bypass)/.context_bypass (1'b0)/" build/sjs/patch/src/rtl/sjs.sv'''
fails = "bench"

[[fault]]
name = "corrector_context_port_stuck_1"
build = '''sed -i "s/\.context_bypass *(correction_bypass)/.context_bypass (1'b1)/" build/sjs/patch/src/rtl/sjs.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_stuck_0"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (1'b0)/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_stuck_1"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (1'b1)/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_on_next_bypass"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (next_bypass)/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_on_the_register"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (context_bypass)/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "bench"

# A bypass register that keeps its value through a reset changes no port: every start needs a control word,
# which writes the bit before any context takes it, and both context bits load before their first use. The
# RTL check against the layout, whose spare flip-flops reset, catches each of them.
[[fault]]
name = "bypass_register_reset_lost"
build = '''sed -i "s/correction_bypass <= 1'b0;/correction_bypass <= correction_bypass;/" build/sjs/patch/src/rtl/sjs_spec_ingress.sv'''
fails = "rtl"

[[fault]]
name = "next_bypass_reset_lost"
build = '''sed -i "s/next_bypass <= 1'b0;/next_bypass <= next_bypass;/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "rtl"

[[fault]]
name = "active_bypass_reset_lost"
build = '''sed -i "s/active_bypass <= 1'b0;/active_bypass <= active_bypass;/" build/sjs/patch/src/rtl/sjs_corrector.sv'''
fails = "rtl"
