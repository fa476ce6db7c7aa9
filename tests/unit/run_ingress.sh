#!/bin/sh
# usage: tests/unit/run_ingress.sh [WORK [RTL]]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/units/ingress}
rtl_root=${2:-$root/rtl}
rtl="$rtl_root/top"

mkdir -p "$work"
python3 "$here/make_ingress_vectors.py" --out "$work" || { echo "BENCH FAIL: vectors"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module ingress_tb -Mdir "$work/obj" \
  "$rtl_root/common/marlin_pkg.sv" \
  "$root/models/tpram_128x64.sv" \
  "$rtl_root/common/two_port_ram.sv" \
  "$rtl/timestamp_fifo.sv" \
  "$rtl/ingress_descrambler.sv" \
  "$rtl/ingress_block_decode.sv" \
  "$rtl/ingress_classifier.sv" \
  "$rtl/ingress_tod_convert.sv" \
  "$rtl/ingress_crc_shift.sv" \
  "$rtl/ingress_stamp.sv" \
  "$rtl/ingress_fcs_update.sv" \
  "$rtl/ingress_transcoder.sv" \
  "$rtl/ingress_pipeline.sv" \
  "$here/ingress_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

status=0
for set in cases checksum realign timestamp_point second0 second1 second2 second3 second4 second5 second6 second7; do
  echo "run $set"
  timeout 300 "$work/obj/Vingress_tb" +vectors="$work/$set.vec" > "$work/$set.log" 2>&1
  grep -v '^OUT ' "$work/$set.log"
  grep -v '^- ' "$work/$set.log" | tail -n 1 | grep -q '^BENCH PASS' || status=1
  python3 "$here/check_ingress.py" "$work/$set.log" "$work/$set.json" || status=1
done

# both checks must reject a wrong expectation
timeout 300 "$work/obj/Vingress_tb" +vectors="$work/cases.vec" +wrong_expectation > "$work/wrong.log" 2>&1
if grep -v '^- ' "$work/wrong.log" | tail -n 1 | grep -q '^BENCH PASS'; then
  echo "BENCH FAIL: a wrong expectation passed"
  status=1
else
  echo "wrong expectation rejected: $(grep -m1 'BENCH FAIL' "$work/wrong.log" | cut -c1-60)"
fi
python3 - "$work/second0.json" "$work/wrong.json" <<'PY'
import json, sys
setup = json.load(open(sys.argv[1]))
setup["frames"][0]["arrival"] += 4
json.dump(setup, open(sys.argv[2], "w"))
PY
if python3 "$here/check_ingress.py" "$work/second0.log" "$work/wrong.json" > "$work/wrong_check.log"; then
  echo "BENCH FAIL: the frame check passed a wrong arrival"
  status=1
else
  echo "wrong arrival rejected: $(grep -m1 'CHECK FAIL' "$work/wrong_check.log")"
fi
exit $status
