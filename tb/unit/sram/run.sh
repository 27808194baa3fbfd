#!/bin/sh
# Unit bench of the testbench's SRAM models: a good sequence and the fault schedule must pass, and each bad
# sequence must fail with the message of the rule it breaks. The unknown-enable case needs four states, so
# it runs in the simulator only. The models are then compared with the kit's behavioural models on random
# traffic, and two copies with one rule changed must fail that run.
set -eu
cd "$(dirname "$0")/../../.."

out=${WORK:-build/tb-sram}
mkdir -p "$out"
files="tb/sram_model.sv tb/unit/sram/sram_tb.sv"

# The kit's macro models carry the own models' module names, so renamed copies go to the build folder.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out/kit"
for size in 512x64 64x64; do
  sed 's/\bRM_IHPSG13_1P_'"$size"'_c2_bm_bist\b/kit_&/' "$kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v" \
    > "$out/kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  grep -q "^module kit_RM_IHPSG13_1P_${size}_c2_bm_bist" "$out/kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v" || {
    echo "kit model of $size not renamed"; exit 1; }
done
kit_files="+define+FUNCTIONAL $out/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $out/kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
compare_files="tb/sram_model.sv $kit_files tb/unit/sram/compare_tb.sv"

# Mutants with one rule changed: a write that ignores the bit mask must fail the comparison, and a plain
# write that shows the new word must fail the check of the pattern that the comparison skips.
mutant() {
  mkdir -p "$out/$1"
  sed "$2" tb/sram_model.sv > "$out/$1/sram_model.sv"
  if cmp -s tb/sram_model.sv "$out/$1/sram_model.sv"; then
    echo "mutant $1 not made: its line of tb/sram_model.sv was not found"
    exit 1
  fi
}
mutant mask 's/value = (old & ~mask) | (data & mask);/value = data;/'
mutant write_data "s/A_DOUT <= (read === 1'b1) ? read_word(int'(address)) : POISON;/A_DOUT <= read_word(int'(address));/"
mask_files="$out/mask/sram_model.sv $kit_files tb/unit/sram/compare_tb.sv"
write_data_files="$out/write_data/sram_model.sv $kit_files tb/unit/sram/compare_tb.sv"
seeds="1 2 3"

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

compare() {
  tool=$1
  shift
  for seed in $seeds; do
    check "$tool" "compare.$seed" "" "$@" +seed="$seed"
  done
}

build() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" -Mdir "$out/$name" "$@" \
    > "$out/$name.log" 2>&1 || { tail -30 "$out/$name.log"; exit 1; }
}

# shellcheck disable=SC2086
build verilator sram_tb $files
cases verilator "$out/verilator/Vsram_tb"
# shellcheck disable=SC2086
build verilator-compare sram_compare_tb $compare_files
compare verilator "$out/verilator-compare/Vsram_compare_tb"
# shellcheck disable=SC2086
build verilator-mask sram_compare_tb $mask_files
check verilator mask "A_DOUT mismatch" "$out/verilator-mask/Vsram_compare_tb" +seed=1
# shellcheck disable=SC2086
build verilator-write_data sram_compare_tb $write_data_files
check verilator write_data "expected the pattern" "$out/verilator-write_data/Vsram_compare_tb" +seed=1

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
# shellcheck disable=SC2086
compare simulator $SIMULATOR --top sram_compare_tb $compare_files
# shellcheck disable=SC2086
check simulator mask "A_DOUT mismatch" $SIMULATOR --top sram_compare_tb $mask_files +seed=1
# shellcheck disable=SC2086
check simulator write_data "expected the pattern" $SIMULATOR --top sram_compare_tb $write_data_files +seed=1
exit $status
