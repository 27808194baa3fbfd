#!/bin/sh
# the simulator with the flag set of an own check
set -eu
cd "$(dirname "$0")/.."

if [ -z "${SIMULATOR:-}" ] && [ -f tools/simulator.env ]; then
  . tools/simulator.env
fi
if [ -z "${SIMULATOR:-}" ]; then
  echo "SIMULATOR is not set"
  exit 2
fi

flag_set=$1
top=$2
file_list=$3
shift 3
case $flag_set in
  netlist) flags="-nospecify +define+FUNCTIONAL" ;;
  rtl) flags="+define+FUNCTIONAL" ;;
  *) echo "unknown flag set $flag_set"; exit 2 ;;
esac
exec $SIMULATOR $flags -f "$file_list" --top "$top" "$@"
