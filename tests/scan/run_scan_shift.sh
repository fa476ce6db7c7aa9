#!/bin/bash
# usage: tests/scan/run_scan_shift.sh --chains N [--top MODULE] [--clock PORT]... NETLIST...
# A hierarchical netlist is given with the netlists of its hardened blocks. A block whose clock is
# switched to scan_clk outside it (the partition's core_clk) names that clock with --clock.
set -u
here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
work="${SCAN_WORK:-$checkout/build/checks/scan_shift}"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"

chains=""
top=()
clocks=()
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --chains) chains="$2"; shift 2 ;;
    --top) top=(--top "$2"); shift 2 ;;
    --clock) clocks+=(--clock "$2"); shift 2 ;;
    *) netlists+=("$(realpath "$1")"); shift ;;
  esac
done

if [ -z "$chains" ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "SCAN FAIL: give --chains and at least one netlist"
  exit 1
fi
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: no netlist $file"
    exit 1
  fi
done
for tool in python3 yosys verilator; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL: $tool not found"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/cells"

# chains
python3 "$here/scan_chains.py" --chains "$chains" "${top[@]}" "${clocks[@]}" --includes "$work" "${netlists[@]}" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
if [ $status -ne 0 ]; then
  echo "SCAN FAIL: chains do not trace"
  exit 1
fi

# cell models
# Functions come from the typical Liberty of each threshold voltage in use. Liberty leaves the clock
# gates without a function, so their latch model is written here.
models=("$work/physical_cells.v")
for suffix in $(cat "${netlists[@]}" | grep -o '_ASAP7_75t_[A-Z]*' | sort -u | sed 's/_ASAP7_75t_//'); do
  case $suffix in
    R) vt=RVT ;;
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    SRAM) vt=SRAM ;;
    *) echo "SCAN FAIL: unknown cell suffix $suffix"; exit 1 ;;
  esac
  libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_*.lib* 2> /dev/null)
  if [ -z "$libraries" ]; then
    echo "SCAN FAIL: no $vt Liberty under $platform/lib/NLDM"
    exit 1
  fi
  script=""
  for library in $libraries; do
    script+="read_liberty -ignore_miss_func $library; "
  done
  if ! yosys -q -p "${script} write_verilog -noattr $work/cells/cells_$vt.v" > "$work/cells/yosys_$vt.log" 2>&1; then
    cat "$work/cells/yosys_$vt.log"
    echo "SCAN FAIL: cell models for $vt"
    exit 1
  fi
  models+=("$work/cells/cells_$vt.v")

  for gate in $(zcat -f $libraries | grep -o 'cell *( *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sed 's/.*(\s*//' | sort -u); do
    cat >> "$work/cells/icg_$vt.v" <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done
  if [ -f "$work/cells/icg_$vt.v" ]; then
    models+=("$work/cells/icg_$vt.v")
  fi
done

# build and shift
if ! verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
     -I"$work" --Mdir "$work/obj" -o scan_shift \
     "${models[@]}" "$checkout"/models/*.sv "${netlists[@]}" "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -20
  echo "SCAN FAIL: verilator build, log in $work/build.log"
  exit 1
fi

timeout 1800 "$work/obj/scan_shift" > "$work/shift.log" 2>&1
status=$?
cat "$work/shift.log"
if [ $status -ne 0 ]; then
  echo "SCAN FAIL: simulation ended with status $status"
  exit 1
fi
if ! grep -q '^SCAN PASS' "$work/shift.log" || grep -q '^SCAN FAIL' "$work/shift.log"; then
  exit 1
fi
exit 0
