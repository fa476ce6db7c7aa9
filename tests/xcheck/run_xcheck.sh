#!/bin/bash
# usage: tests/xcheck/run_xcheck.sh [SOURCE_ROOT] [PLUSARG...]
# SOURCE_ROOT holds rtl/ and models/ (default: this checkout)
set -u
here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
root=$(cd "${1:-$checkout}" && pwd) || exit 1
[ $# -gt 0 ] && shift
work="${XCHECK_WORK:-$checkout/build/checks/xcheck}"
mkdir -p "$work"

for tool in iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done

version=$(iverilog -V 2>&1 | head -1 | sed -n 's/.*version \([0-9]*\).*/\1/p')
if [ "${version:-0}" -lt 13 ]; then
  echo "XCHECK FAIL: $(command -v iverilog) is version ${version:-unknown}, 13 or later is needed"
  exit 1
fi

# package first, then common, partition, top
sources=("$root/rtl/common/marlin_pkg.sv")
for folder in rtl/common rtl/partition rtl/top; do
  while IFS= read -r file; do
    sources+=("$file")
  done < <(find "$root/$folder" -maxdepth 1 -name '*.sv' ! -name marlin_pkg.sv | sort)
done
sources+=("$root/rtl/marlin_xc.sv")
sources+=("$root"/models/*.sv)

for file in "${sources[@]}" "$root/rtl/partition/partition_receive.sv"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing $file"
    exit 1
  fi
done

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb "${sources[@]}" "$here/reset_xcheck_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log"
  echo "XCHECK FAIL: compile, log in $work/compile.log"
  exit 1
fi

if grep "reset_xcheck_tb.sv.*expects .* bit(s), given" "$work/compile.log"; then
  echo "XCHECK FAIL: the bench and marlin_xc differ in port widths"
  exit 1
fi

timeout 2400 vvp -n "$work/xcheck.vvp" "$@" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulation ended with status $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$work/sim.log"; then
  grep -q '^XCHECK FAIL' "$work/sim.log" || echo "XCHECK FAIL: the bench gave no result"
  exit 1
fi
exit 0
