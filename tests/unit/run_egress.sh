#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/units/egress
mkdir -p "$build"

# --wrong spoils one expected frame per client, to see the check fail
wrong=""
if [ "${1:-}" = "--wrong" ]; then
  wrong="--wrong"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module egress_tb -Mdir "$build/obj" -o egress_tb \
  models/fakeram7_64x256.sv rtl/common/superblock_ram.sv rtl/top/superblock_buffer.sv \
  rtl/top/egress_crc_multiply.sv rtl/top/egress_crc_power.sv rtl/top/egress_scheduler.sv \
  rtl/top/egress_reverse_transcoder.sv rtl/top/egress_classifier.sv rtl/top/egress_departure.sv \
  rtl/top/egress_correction.sv rtl/top/egress_fcs_update.sv rtl/top/egress_scrambler.sv \
  rtl/top/egress_distributor.sv rtl/top/egress_pipeline.sv tests/unit/egress_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

vectors=tests/unit/egress_vectors.py
status=0

run() {
  local test=$1
  # shellcheck disable=SC2046
  "$build/obj/egress_tb" $(cat "$build/$test.args") > "$build/$test.log" 2>&1 || true
  grep -E "^(ERROR|BENCH)" "$build/$test.log" || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1)" != "BENCH PASS" ]; then
    echo "egress $test: testbench did not pass"
    status=1
  fi
  python3 "$vectors" check "$test" "$build" --log "$build/$test.log" $wrong || status=1
}

for test in ptp second sparse underflow startup txreset otn enable_change lost_end; do
  python3 "$vectors" build "$test" "$build"
  run "$test"
done

# the zero test needs the egress times of a first run to choose its message body
python3 "$vectors" build zero "$build"
"$build/obj/egress_tb" $(cat "$build/zero.args") > "$build/zero_times.log" 2>&1 || true
python3 "$vectors" build zero "$build" --times "$build/zero_times.log"
run zero

if [ "$status" -eq 0 ]; then
  echo "egress unit tests: PASS"
else
  echo "egress unit tests: FAIL"
fi
exit "$status"
