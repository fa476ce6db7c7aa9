#!/bin/bash
# usage: tests/unit/run_partition_receive.sh [SEED]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/rx"
seed=${1:-1}
mkdir -p "$work"

for tool in verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="$root/rtl/common/marlin_pkg.sv
  $root/rtl/common/sync_cell.sv
  $root/rtl/common/two_port_ram.sv
  $root/rtl/partition/rx_gray_pointer.sv
  $root/rtl/partition/rx_lane_demux.sv
  $root/rtl/partition/rx_window.sv
  $root/rtl/partition/rx_stamp.sv
  $root/rtl/partition/rx_lock.sv
  $root/rtl/partition/rx_elastic.sv
  $root/rtl/partition/rx_head.sv
  $root/rtl/partition/rx_deskew.sv
  $root/rtl/partition/partition_receive.sv
  $root/models/tpram_128x64.sv"

# lint of the unit
if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module partition_receive $sources \
    > "$work/lint.log" 2>&1; then
  cat "$work/lint.log"
  echo "FAIL: lint of partition_receive"
  exit 1
fi

# build, at the default depth and at both ends of the legal range
for depth in 16 12 20; do
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$depth \
      --top-module partition_receive_tb -Mdir "$work/obj$depth" -o partition_receive_tb \
      $sources "$here/partition_receive_tb.sv" > "$work/build$depth.log" 2>&1; then
    tail -40 "$work/build$depth.log"
    echo "FAIL: build at depth $depth"
    exit 1
  fi
done

failed=0

run() {
  local name=$1
  local want=$2
  local depth=$3
  shift 3
  local log="$work/$name.log"
  timeout 300 "$work/obj$depth/partition_receive_tb" "$@" +seed=$seed +verilator+seed+$seed > "$log" 2>&1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH $want" ]; then
    [ "$want" = PASS ] && echo "PASS $name" || echo "PASS $name (the bench failed, as it must)"
  else
    grep -m 5 ERROR "$log"
    echo "FAIL $name (see $log)"
    failed=1
  fi
}

# each run must end in BENCH PASS
run ethernet PASS 16 +test=ethernet
run otn PASS 16 +test=otn
run resets PASS 16 +test=resets
run lockloss PASS 16 +test=lockloss
run otn_lockloss PASS 16 +test=otn_lockloss
run ethernet_fast PASS 16 +test=ethernet +ppm=200
run otn_slow PASS 16 +test=otn +ppm=-200
run ethernet_depth12 PASS 12 +test=ethernet
run otn_depth12 PASS 12 +test=otn
run ethernet_depth20 PASS 20 +test=ethernet
run otn_depth20 PASS 20 +test=otn

# a wrong expectation must fail the bench
run wrong_stamp FAIL 16 +test=ethernet +wrong=stamp
run wrong_data FAIL 16 +test=otn +wrong=data
run wrong_count FAIL 16 +test=ethernet +wrong=count
run wrong_credit FAIL 16 +test=ethernet +wrong=credit

exit $failed
