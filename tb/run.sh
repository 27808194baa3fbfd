#!/bin/sh
set -eu
bench=$(cd "$(dirname "$0")" && pwd)

# DESIGN names another design.json, whose paths are read from the folder that the script is started in
# (the project's root for the ECO's patched copy of the sources under build/)
if [ -n "${DESIGN:-}" ]; then
  design=$DESIGN
else
  cd "$bench/.."
  design=design.json
fi

# SRAM_MODELS=kit takes the kit's behavioural SRAM models, read from the kit, in place of the bench's own
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
case ${SRAM_MODELS:-own} in
  own)
    out=${WORK:-build/tb}
    sram_models=$bench/sram_model.sv
    ;;
  kit)
    out=${WORK:-build/tb-kit}
    sram_models="+define+FUNCTIONAL
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    ;;
  *)
    echo "SRAM_MODELS must be own or kit"
    exit 1
    ;;
esac
mkdir -p "$out"
models="$sram_models
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

# sources, runs and clock period from design.json; TESTS limits the runs to the tests that it names
python3 - "$out" "${TESTS:-}" "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[3]))
bench = design["bench"]
out = sys.argv[1]
tests = sys.argv[2].split()
runs = [run for run in bench["plusargs"] if not tests or run.split()[0].removeprefix("+test=") in tests]
if len(runs) < len(tests):
    sys.exit("no run for some of the tests " + " ".join(tests))
with open(out + "/files.txt", "w") as f:
    f.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(out + "/runs.txt", "w") as f:
    f.write("\n".join(runs) + "\n")
with open(out + "/period.txt", "w") as f:
    f.write("%g\n" % design["clocks"][0]["period_ns"])
with open(out + "/defines.txt", "w") as f:
    f.write("".join(" +define+" + name for name in bench.get("defines", [])) + "\n")
PY
files=$(cat "$out/files.txt")
period=$(cat "$out/period.txt")
defines=$(cat "$out/defines.txt")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-8}" \
  $defines --top-module sjs_tb -Mdir "$out/verilator" \
  $models $files > "$out/verilator.log" 2>&1 || { tail -30 "$out/verilator.log"; exit 1; }

status=0
run_all() {
  name=$1
  shift
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    log=$out/$name.$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log
    start=$(date +%s.%N)
    "$@" $plusargs +period_ns=$period > "$log" 2>&1 || true
    end=$(date +%s.%N)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Error:' "$log"; then
      verdict=pass
    else
      verdict=FAIL
      status=1
    fi
    printf '%-10s %-66s %-5s %5.1f s\n' "$name" "$plusargs" "$verdict" "$(echo "$end - $start" | bc)"
  done < "$out/runs.txt"
}

run_all verilator "$out/verilator/Vsjs_tb"

# the simulator's command and options come from tools/
if [ -z "${SIMULATOR:-}" ] && [ -f tools/simulator.env ]; then
  . tools/simulator.env
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "simulator runs not made: SIMULATOR is not set"
  exit 1
fi
run_all simulator $SIMULATOR --top sjs_tb $defines $models $files
exit $status
