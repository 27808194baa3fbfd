#!/bin/sh
# Unit bench of the correlation engine: builds the cases from the reference model,
# runs them in Verilator and checks every pass, delta and the no-peak flag.
# Usage: run.sh [seed] [random case count]; IN_SIMULATOR=1 runs it in the simulator that
# tools/simulator.env names, instead of Verilator.
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${ENGINE_BUILD:-$root/build/engine}
seed=${1:-1}
count=${2:-200}
rtl=${ENGINE_RTL:-$root/rtl}

mkdir -p "$build"

python3 "$here/engine_cases.py" generate --cases "$build/cases.hex" --seed "$seed" --count "$count"

sources="$here/sg13g2_slgcp_1.sv
$root/tb/sram_model.sv
$rtl/sjs_mbist_collar.sv
$rtl/sjs_sram_64x64.sv
$rtl/sjs_clock_gate.sv
$rtl/sjs_butterfly.sv
$rtl/sjs_divider.sv
$rtl/sjs_peak_fit.sv
$rtl/sjs_fft_ctrl.sv
$here/tb_engine.sv"

status=0
if [ "${IN_SIMULATOR:-0}" = 1 ]; then
  [ -n "${SIMULATOR:-}" ] || . "$root/tools/simulator.env"
  printf '%s\n' $sources > "$build/simulator.f"
  (cd "$build" && $SIMULATOR -f simulator.f --top tb_engine --seed "$seed" \
    +cases="$build/cases.hex" +results="$build/results.txt") > "$build/sim.log" 2>&1 || status=1
else
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_engine -Mdir "$build/verilator" -j 4 \
    $sources > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
  "$build/verilator/Vtb_engine" +cases="$build/cases.hex" +results="$build/results.txt" > "$build/sim.log" 2>&1 || status=1
fi
grep -v '^- ' "$build/sim.log" | tail -20
grep -q "cases, 0 errors" "$build/sim.log" || status=1

python3 "$here/engine_cases.py" check --results "$build/results.txt" --seed "$seed" --count "$count" || status=1
exit $status
