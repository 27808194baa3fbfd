#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."

out=build/control/unit
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files="tb/unit/control/control_tb.sv
rtl/sjs_sequencer.sv
rtl/sjs_spec_ingress.sv
rtl/sjs_cal_capture.sv
rtl/sjs_clock_gate.sv
-v $cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v"

status=0
check() {
  name=$1
  shift
  # slot timing, packet and table rules, run and stop, window and spectrum rules
  if "$@" > "$out/$name.rules.log" 2>&1 && grep -q '^control_tb: PASS' "$out/$name.rules.log"; then
    printf '%-10s rules     pass\n' "$name"
  else
    printf '%-10s rules     FAIL\n' "$name"
    status=1
  fi

  # a window store held busy must trip the holding register's overflow assertion
  if "$@" +stall_window_store > "$out/$name.overflow.log" 2>&1; then
    printf '%-10s overflow  FAIL, no assertion\n' "$name"
    status=1
  elif grep -q 'holding_no_overflow' "$out/$name.overflow.log"; then
    printf '%-10s overflow  pass, assertion seen\n' "$name"
  else
    printf '%-10s overflow  FAIL\n' "$name"
    status=1
  fi
}

# shellcheck disable=SC2086
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module control_tb -Mdir "$out/verilator" $files \
  > "$out/verilator.log" 2>&1 || { tail -30 "$out/verilator.log"; exit 1; }
check verilator "$out/verilator/Vcontrol_tb"

# the simulator's command and options come from tools/
if [ -z "${SIMULATOR:-}" ] && [ -f tools/simulator.env ]; then
  . tools/simulator.env
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "simulator runs not made: SIMULATOR is not set"
  exit 1
fi
# shellcheck disable=SC2086
check simulator $SIMULATOR --top control_tb $files
exit $status
