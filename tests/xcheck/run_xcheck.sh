#!/bin/bash
# usage: tests/xcheck/run_xcheck.sh [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ and models/ (default: this checkout)
set -u
here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
root=$(cd "${1:-$checkout}" && pwd) || exit 1
work="$checkout/build/xcheck"
mkdir -p "$work"

for tool in iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done

# the package first, then every other source
package="$root/rtl/common/marlin_pkg.sv"
if [ ! -f "$package" ] || [ ! -f "$root/rtl/marlin_xc.sv" ]; then
  echo "XCHECK FAIL: no marlin_xc sources under $root/rtl"
  exit 1
fi
sources=$(find "$root/rtl" "$root/models" -name '*.sv' ! -name marlin_pkg.sv | sort)

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb "$package" $sources "$here/reset_xcheck_tb.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulation ended with status $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$work/sim.log" || grep -q '^XCHECK FAIL' "$work/sim.log"; then
  exit 1
fi
exit 0
