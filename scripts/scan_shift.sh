#!/bin/bash
# ============================================================================
# scan_shift.sh : trace and shift every scan chain of a level
# ============================================================================

# Usage: scripts/scan_shift.sh ODB DIR [PARTITION_DIR ...]
set -euo pipefail

odb=$1
dir=$2
shift 2
partitions=("$@")

rm -rf "$dir"
mkdir -p "$dir"

# Netlist and traced chains
SCAN_ODB=$odb SCAN_DIR=$dir SCAN_PARTITIONS="${partitions[*]}" \
  openroad -exit -no_init -no_splash -threads 2 scripts/scan_shift.tcl

# Bench on the netlist and the platform's cell models
netlists=("$dir/netlist.v")
for partition in "${partitions[@]}"; do
  netlists+=("$partition/netlist.v")
done

# Icarus reports the cell models' ifnone paths as unsupported, which is
# harmless, so its messages are shown only on an error.
if ! iverilog -g2012 -I "$dir" -o "$dir/bench.vvp" scripts/scan_shift_tb.sv "${netlists[@]}" \
     sim/fakeregfile_128x64.v "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
     > "$dir/iverilog.log" 2>&1; then
  cat "$dir/iverilog.log"
  exit 1
fi

vvp -n "$dir/bench.vvp"
