#!/bin/sh
set -eu
[ $# -ge 3 ] || { echo "usage: tools/netsim.sh FILE_LIST TOP LOG [PLUSARGS...]" >&2; exit 2; }
list=$1
top=$2
log=$3
shift 3

# Specify blocks stay off, so that the cells' delayed timing-check nets follow their pins. No option sets the
# start state, so every flop, latch and SRAM word starts unknown.
${SIM_RUN:-poppy sim} -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" -f "$list" --top "$top" "$@" \
  > "$log" 2>&1
