#!/bin/sh
# Unit bench of the testbench's SRAM models: a good sequence and the fault schedule must pass, and each bad
# sequence must fail with the message of the rule it breaks. The unknown-enable case needs four states, so
# it runs in the simulator only.
set -eu
cd "$(dirname "$0")/../../.."

out=build/tb-sram
mkdir -p "$out"
files="tb/sram_model.sv tb/unit/sram/sram_tb.sv"

status=0
check() {
  tool=$1
  name=$2
  message=$3
  shift 3
  log=$out/$tool.$name.log
  "$@" > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  passed=0
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR\|Error:' "$log"; then
    passed=1
  fi
  if [ -z "$message" ]; then
    if [ $passed = 1 ]; then
      verdict="pass"
    else
      verdict="FAIL"
      status=1
    fi
  elif [ $passed = 1 ]; then
    verdict="FAIL, not flagged"
    status=1
  elif grep -q -- "$message" "$log"; then
    verdict="pass, flagged: $message"
  else
    verdict="FAIL, flagged without \"$message\""
    status=1
  fi
  printf '%-10s %-18s %s\n' "$tool" "$name" "$verdict"
}

cases() {
  tool=$1
  shift
  check "$tool" good "" "$@" +case=good
  check "$tool" faults "" "$@" +case=faults +sram_faults
  check "$tool" edge_k2 "edge k-2 of an A_BIST_EN change" "$@" +case=edge_k2
  check "$tool" edge_k1 "edge k-1 of an A_BIST_EN change" "$@" +case=edge_k1
  check "$tool" edge_k "edge k of an A_BIST_EN change" "$@" +case=edge_k
  check "$tool" read_after_write "read data after a plain write" "$@" +case=read_after_write
}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sram_tb -Mdir "$out/verilator" $files \
  > "$out/verilator.log" 2>&1 || { tail -30 "$out/verilator.log"; exit 1; }
cases verilator "$out/verilator/Vsram_tb"

# the simulator's command and options come from tools/
if [ -z "${SIMULATOR:-}" ] && [ -f tools/simulator.env ]; then
  . tools/simulator.env
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "simulator runs not made: SIMULATOR is not set"
  exit 1
fi
# shellcheck disable=SC2086
cases simulator $SIMULATOR --top sram_tb $files
# shellcheck disable=SC2086
check simulator unknown "unknown A_BIST_EN, A_MEN or A_BIST_MEN" $SIMULATOR --top sram_tb $files +case=unknown
exit $status
