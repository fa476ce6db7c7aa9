#!/bin/sh
# usage: tests/unit/run_mapper.sh [SEED]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/units/mapper"
seed=${1:-1}

mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module mapper_tb -Mdir "$work/obj" \
  -I"$root/rtl/common" \
  "$root/rtl/common/marlin_pkg.sv" \
  "$root/models/fakeram7_64x256.sv" \
  "$root/rtl/common/superblock_ram.sv" \
  "$root/rtl/top/superblock_buffer.sv" \
  "$root/rtl/top/mapper_shifter.sv" \
  "$root/rtl/top/mapper.sv" \
  "$root/rtl/top/demapper_rotator.sv" \
  "$root/rtl/top/demapper.sv" \
  "$here/mapper_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

status=0
for mode in ethernet otn; do
  plus=""
  [ "$mode" = otn ] && plus="+otn"
  echo "run $mode"
  timeout 300 "$work/obj/Vmapper_tb" +seed=$seed $plus > "$work/$mode.log" 2>&1
  cat "$work/$mode.log"
  grep -v '^- ' "$work/$mode.log" | tail -n 1 | grep -q '^BENCH PASS' || status=1
done
# the bench must reject a wrong expectation
timeout 300 "$work/obj/Vmapper_tb" +seed=$seed +wrong_expectation > "$work/wrong.log" 2>&1
if grep -v '^- ' "$work/wrong.log" | tail -n 1 | grep -q '^BENCH PASS'; then
  echo "BENCH FAIL: a wrong expectation passed"
  status=1
else
  echo "wrong expectation rejected: $(grep -m1 'BENCH FAIL' "$work/wrong.log")"
fi
exit $status
