#!/bin/sh
# Corrector unit test: every case at each rotation count in ROTATIONS (default 16 and 12) in
# Verilator, and with IN_SIMULATOR=1 the same cases at 16 rotations in the simulator that
# tools/simulator.env names.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/corrector
work=${WORK:-$root/build/corrector/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="$root/rtl/sjs_clock_gate.sv $root/rtl/sjs_phase_acc.sv $root/rtl/sjs_cordic.sv $root/rtl/sjs_gain_round.sv
     $root/rtl/sjs_out_buffer.sv $root/rtl/sjs_corrector.sv"
mkdir -p "$work"
status=0

check() {
  if grep -q '^PASS' "$2"; then
    echo "pass  $1: $(grep 'errors$' "$2" | sed 's/.*: //')"
  else
    echo "FAIL  $1 (log $2)"
    status=1
  fi
}

# the RTL lints clean; the bench is built with its width warnings left on
for rotations in 12 13 14 15 16; do
  verilator --lint-only -Wall --timing --assert --timescale 1ns/1ps -Wno-TICKCOUNT -Wno-SYNCASYNCNET \
    -GCORDIC_ROTATIONS="$rotations" --top-module sjs_corrector "$here/sg13g2_slgcp_1.sv" $rtl \
    > "$work/lint_$rotations.log" 2>&1 && echo "pass  lint R=$rotations" || { echo "FAIL  lint R=$rotations"; status=1; }
done

for rotations in ${ROTATIONS:-16 12}; do
  cases=$work/cases_$rotations
  names=$(python3 "$here/cases.py" --rotations "$rotations" --out "$cases" | tail -n 1)
  # the bench model of the kit's clock gate, because Verilator takes no primitive tables
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-TICKCOUNT -Wno-SYNCASYNCNET \
    -Wno-fatal -GCORDIC_ROTATIONS="$rotations" --top-module tb_corrector -j 4 \
    --Mdir "$work/obj_$rotations" -o tb_corrector \
    "$here/sg13g2_slgcp_1.sv" "$here/tb_corrector.sv" $rtl \
    > "$work/build_$rotations.log" 2>&1 || { cat "$work/build_$rotations.log"; exit 1; }
  for name in $names; do
    "$work/obj_$rotations/tb_corrector" +case="$cases/$name" > "$work/${name}_$rotations.log" 2>&1 || true
    check "R=$rotations $name" "$work/${name}_$rotations.log"
  done
  if [ "${IN_SIMULATOR:-0}" = 1 ] && [ "$rotations" = 16 ]; then
    [ -n "${SIMULATOR:-}" ] || . "$root/tools/simulator.env"
    for name in $names; do
      (cd "$work" && $SIMULATOR --timescale 1ns/1ps -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
         "$here/tb_corrector.sv" $rtl --top tb_corrector --seed 1 +case="$cases/$name") \
        > "$work/${name}_simulator.log" 2>&1 || true
      check "simulator R=$rotations $name" "$work/${name}_simulator.log"
    done
  fi
done
exit $status
