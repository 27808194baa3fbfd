# what both configurations of the block share: the macros' models, the modes, the memory test's ports and
# cycles, scan, the reset's crossings and the faults of the correction bypass

# the bench's own models of the two macros, with the datasheet's rules on read data and on A_BIST_EN, and
# the faults of the memory test's fault run
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sjs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjs_shift.sdc"]

# memory test ports, timed by the chip's test controller on clk_core
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# the cycles of one memory test, at most the specification's bound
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
reason = "in test mode the tester drives the reset directly past the synchronizers, and the shift constraints time it as a clocked input"

# faults of the correction bypass, each planted in rtl/

[[fault]]
name = "bypass_register_load_stuck_0"
build = '''sed -i "s/correction_bypass <= spec_data\[1\]/correction_bypass <= 1'b0/" rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "bypass_register_load_stuck_1"
build = '''sed -i "s/correction_bypass <= spec_data\[1\]/correction_bypass <= 1'b1/" rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "bypass_register_enable_inverted"
build = '''sed -i "/correction_bypass <= 1'b0;/{n;s/if (word_taken/if (!(word_taken/;s/TypeControl)/TypeControl))/}" rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "bypass_register_enable_on_every_word"
build = '''sed -i "/correction_bypass <= 1'b0;/{n;s/word_taken && spec_type == TypeControl/word_taken/}" rtl/sjs_spec_ingress.sv'''
fails = "bench"

[[fault]]
name = "next_bypass_load_stuck_0"
build = '''sed -i "s/next_bypass <= context_bypass/next_bypass <= 1'b0/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "next_bypass_load_stuck_1"
build = '''sed -i "s/next_bypass <= context_bypass/next_bypass <= 1'b1/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "next_bypass_enable_inverted"
build = '''sed -i "/next_bypass <= 1'b0;/{n;s/else if (context_load)/else if (!context_load)/}" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_load_stuck_0"
build = '''sed -i "s/active_bypass <= next_bypass/active_bypass <= 1'b0/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_load_stuck_1"
build = '''sed -i "s/active_bypass <= next_bypass/active_bypass <= 1'b1/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_enable_inverted"
build = '''sed -i "/active_bypass <= 1'b0;/{n;s/else if (promote)/else if (!promote)/}" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "active_bypass_loads_the_register"
build = '''sed -i "s/active_bypass <= next_bypass/active_bypass <= context_bypass/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_term_dropped"
build = '''sed -i "s/ & ~bypass)/)/" rtl/sjs_phase_acc.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_term_inverted"
build = '''sed -i "s/ & ~bypass)/ \& bypass)/" rtl/sjs_phase_acc.sv'''
fails = "bench"

[[fault]]
name = "ingress_bypass_port_open"
build = '''sed -i "s/\.correction_bypass *(correction_bypass)/.correction_bypass ()/" rtl/sjs.sv'''
fails = "bench"

[[fault]]
name = "corrector_context_port_stuck_0"
build = '''sed -i "s/\.context_bypass *(correction_bypass)/.context_bypass (1'b0)/" rtl/sjs.sv'''
fails = "bench"

[[fault]]
name = "corrector_context_port_stuck_1"
build = '''sed -i "s/\.context_bypass *(correction_bypass)/.context_bypass (1'b1)/" rtl/sjs.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_stuck_0"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (1'b0)/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_stuck_1"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (1'b1)/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_on_next_bypass"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (next_bypass)/" rtl/sjs_corrector.sv'''
fails = "bench"

[[fault]]
name = "phase_gate_port_on_the_register"
build = '''sed -i "s/\.bypass *(active_bypass)/.bypass (context_bypass)/" rtl/sjs_corrector.sv'''
fails = "bench"

# A bypass register that keeps its value through a reset changes no port: every start needs a control word,
# which writes the bit before any context takes it, and both context bits load before their first use. The
# RTL check against the layout, whose spare flip-flops reset, catches each of them.
[[fault]]
name = "bypass_register_reset_lost"
build = '''sed -i "s/correction_bypass <= 1'b0;/correction_bypass <= correction_bypass;/" rtl/sjs_spec_ingress.sv'''
fails = "rtl"

[[fault]]
name = "next_bypass_reset_lost"
build = '''sed -i "s/next_bypass <= 1'b0;/next_bypass <= next_bypass;/" rtl/sjs_corrector.sv'''
fails = "rtl"

[[fault]]
name = "active_bypass_reset_lost"
build = '''sed -i "s/active_bypass <= 1'b0;/active_bypass <= active_bypass;/" rtl/sjs_corrector.sv'''
fails = "rtl"
