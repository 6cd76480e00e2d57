#!/bin/sh
set -eu
[ $# -ge 4 ] || { echo "usage: tools/workload_vcd.sh FILE_LIST TOP VCD LOG [PLUSARGS...]" >&2; exit 2; }
list=$1
top=$2
vcd=$3
log=$4
shift 4

# Unpacked arrays are dumped too, so that every register group has its waves. A netlist runs with its cells'
# specify blocks off, as in tools/netsim.sh.
${SIM_RUN:-poppy sim} -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" $(for define in ${RTL_DEFINES:-}; do echo "-D$define"; done) \
  -f "$list" --top "$top" -vcd "$vcd" +vcd_arrays "$@" > "$log" 2>&1
grep -q '^BENCH PASS' "$log" || { tail -5 "$log"; exit 1; }
