#!/bin/sh
# usage: tests/unit/run_reorder.sh [SEED]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/units/reorder"
seed=${1:-1}

mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module reorder_tb -Mdir "$work/obj" \
  "$root/rtl/top/reorder_select.sv" \
  "$root/rtl/top/lane_reorder.sv" \
  "$here/reorder_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

status=0
for mode in ethernet otn; do
  plus=""
  [ "$mode" = otn ] && plus="+otn"
  echo "run $mode"
  timeout 300 "$work/obj/Vreorder_tb" +seed=$seed $plus > "$work/$mode.log" 2>&1
  grep -v '^- ' "$work/$mode.log"
  grep -v '^- ' "$work/$mode.log" | tail -n 1 | grep -q '^BENCH PASS' || status=1

  timeout 300 "$work/obj/Vreorder_tb" +seed=$seed $plus +wrong_expectation > "$work/wrong_$mode.log" 2>&1
  if grep -v '^- ' "$work/wrong_$mode.log" | tail -n 1 | grep -q '^BENCH PASS'; then
    echo "BENCH FAIL: a wrong expectation passed"
    status=1
  else
    echo "wrong expectation rejected: $(grep -m1 'BENCH FAIL' "$work/wrong_$mode.log")"
  fi
done
exit $status
