#!/bin/sh
# usage: tests/formal/run_gray_proof.sh [POINTER]
# POINTER replaces rtl/partition/rx_gray_pointer.sv as the design under proof
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
pointer=$(realpath "${1:-$root/rtl/partition/rx_gray_pointer.sv}")
work=${GRAY_PROOF_DIR:-$root/build/rx/formal/gray_pointer}

command -v sby >/dev/null || { echo "FAIL: sby not found"; exit 1; }
[ -f "$pointer" ] || { echo "FAIL: $pointer not found"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
sed -e "s|^rx_gray_pointer.sv .*|rx_gray_pointer.sv $pointer|" \
    -e "s|^gray_pointer_proof.sv$|gray_pointer_proof.sv $here/gray_pointer_proof.sv|" \
    "$here/gray_pointer.sby" > "$work/gray_pointer.sby"

# one sby run per depth, two at a time, because sby stops starting tasks after
# the first failure; each depth has a folder of its own, since sby keeps one
# status database per .sby file and two runs opening it at once fail with
# "disk I/O error"
export work
for depth in 12 13 14 15 16 17 18 19 20; do
  mkdir -p "$work/d$depth"
  cp "$work/gray_pointer.sby" "$work/d$depth/gray_pointer.sby"
done
printf '%s\n' 12 13 14 15 16 17 18 19 20 | \
  xargs -P 2 -I DEPTH sh -c 'cd "$work/dDEPTH" && timeout 600 sby -f gray_pointer.sby depthDEPTH > ../depthDEPTH.out 2>&1'

failed=0
for depth in 12 13 14 15 16 17 18 19 20; do
  status=$(cut -d' ' -f1 "$work/d$depth/gray_pointer_depth$depth/status" 2>/dev/null)
  if [ "$status" = "PASS" ]; then
    echo "PASS depth $depth"
  else
    echo "FAIL depth $depth (${status:-no status}, see $work/depth$depth.out)"
    failed=1
  fi
done

exit $failed
