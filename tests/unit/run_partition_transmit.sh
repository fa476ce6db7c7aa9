#!/bin/bash
# usage: tests/unit/run_partition_transmit.sh [SEED]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/tx"
seed=${1:-1}
mkdir -p "$work"

for tool in verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="$root/rtl/common/marlin_pkg.sv
  $root/rtl/common/reset_sync.sv
  $root/rtl/common/sync_cell.sv
  $root/rtl/partition/tx_gray_to_binary.sv
  $root/rtl/partition/tx_fifo.sv
  $root/rtl/partition/tx_gearbox.sv
  $root/rtl/partition/tx_depart_return.sv
  $root/rtl/partition/partition_transmit.sv"

# lint of the unit; the package holds constants that only the receive side uses
if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module partition_transmit $sources \
    > "$work/lint.log" 2>&1; then
  cat "$work/lint.log"
  echo "FAIL: lint of partition_transmit"
  exit 1
fi

# build
if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module partition_transmit_tb -Mdir "$work/obj" -o partition_transmit_tb \
    $sources "$here/partition_transmit_tb.sv" > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "FAIL: build"
  exit 1
fi

failed=0

# each run must end in BENCH PASS
for test in ethernet otn resets; do
  log="$work/$test.log"
  timeout 300 "$work/obj/partition_transmit_tb" +test=$test +seed=$seed +verilator+seed+$seed > "$log" 2>&1
  if [ "$(grep "^BENCH " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $test"
  else
    grep -m 5 ERROR "$log"
    echo "FAIL $test (see $log)"
    failed=1
  fi
done

# a wrong expectation must fail the bench
for wrong in bip time; do
  log="$work/wrong_$wrong.log"
  timeout 300 "$work/obj/partition_transmit_tb" +test=ethernet +wrong=$wrong +seed=$seed +verilator+seed+$seed > "$log" 2>&1
  if [ "$(grep "^BENCH " "$log" | tail -n 1)" = "BENCH FAIL" ]; then
    echo "PASS wrong $wrong expectation is caught"
  else
    echo "FAIL wrong $wrong expectation passed (see $log)"
    failed=1
  fi
done

exit $failed
