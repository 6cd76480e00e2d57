#!/bin/sh
# Waves of the product slots and tails with a form of their assertions (a patch of tests/cases/assertion_forms) in
# both simulators: Verilator, the simulator of sign-off's bench check, built with tests/cases/wave_dump.sv and run on
# past the failed assertions, and the project's simulator (tools/workload_vcd.sh). scripts/wave_table.py prints each
# simulator's waves at the rising edges of clk around the first start of each product slot.
#
# usage: scripts/assert_waves.sh OUT_DIR PATCH [TEST]
# environment: RTL_FILES, RTL_DEFINES, BENCH_FILES, BENCH_TOP, BENCH_PERIOD_NS, MODEL_FILES, THREADS, SIM_RUN
set -eu
[ $# -ge 2 ] || { echo "usage: scripts/assert_waves.sh OUT_DIR PATCH [TEST]" >&2; exit 2; }
out=$1
patch_file=$2
test=${3:-arith}
command -v verilator > /dev/null || { echo "assert-waves: verilator not found" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"
for file in $RTL_FILES; do
  mkdir -p "$out/$(dirname "$file")"
  cp "$file" "$out/$file"
done
patch -s -d "$out" -p1 < "$patch_file"
{ for file in $RTL_FILES; do echo "$out/$file"; done; printf '%s\n' $MODEL_FILES $BENCH_FILES; } > "$out/files.f"
defines=$(for define in ${RTL_DEFINES:-}; do printf ' -D%s' "$define"; done)

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${THREADS:-4}" --trace $defines \
  --Mdir "$out/verilator" --top-module "$BENCH_TOP" -o bench -f "$out/files.f" tests/cases/wave_dump.sv \
  > "$out/verilator_build.log" 2>&1
"$out/verilator/bench" +verilator+seed+1 +verilator+error+limit+100000 +test="$test" +period_ns="$BENCH_PERIOD_NS" \
  +dump="$out/verilator.vcd" > "$out/verilator.log" 2>&1 || true
SIM_RUN="${SIM_RUN:-}" THREADS="${THREADS:-4}" tools/workload_vcd.sh "$out/files.f" "$BENCH_TOP" "$out/sim.vcd" \
  "$out/sim.log" +test="$test" +period_ns="$BENCH_PERIOD_NS" || true

m=saone_vpu_tb.dut.u_multiplier
g=$m.g_product_slot
columns="g_en=$m.gate_enable g_lat=$m.u_clock_gate.u_icg.enable_latch gclk=$m.gated_clk@
  s0_en=$g[0].u_slot_gate.enable s0_lat=$g[0].u_slot_gate.u_icg.enable_latch s0_clk=$g[0].slot_clk@
  s1_en=$g[1].u_slot_gate.enable s1_lat=$g[1].u_slot_gate.u_icg.enable_latch s1_clk=$g[1].slot_clk@
  t0_en=$g[0].u_tail_gate.enable t0_lat=$g[0].u_tail_gate.u_icg.enable_latch t0_clk=$g[0].tail_clk@
  t1_en=$g[1].u_tail_gate.enable t1_lat=$g[1].u_tail_gate.u_icg.enable_latch t1_clk=$g[1].tail_clk@
  start0=$g[0].slot_start start1=$g[1].slot_start m0_started=$m.m0_started m0_started_after=$m.m0_started@
  product1=$m.product[527:512] tail1=$m.tail[99:84]
  job1=$m.slot_job[111:56] op_job=$m.op_cur[55:0]"
for simulator in verilator sim; do
  vcd=$out/$simulator.vcd
  [ -s "$vcd" ] || { echo "assert-waves: no waves from $simulator" >&2; exit 1; }
  python3 scripts/wave_table.py "$vcd" saone_vpu_tb.clk 0 1000000 "start0=$g[0].slot_start" \
    "start1=$g[1].slot_start" > "$out/$simulator.starts"
  for slot in 0 1; do
    first=$(awk -v column=$((slot + 2)) 'NR > 1 && $column == 1 && !found { print $1; found = 1 }' "$out/$simulator.starts")
    [ -n "$first" ] || { echo "assert-waves: product slot $slot never starts in $simulator" >&2; exit 1; }
    from=$(python3 -c "print(round($first - 2.6, 3))")
    to=$(python3 -c "print(round($first + 2.6, 3))")
    echo "$simulator: rising edges of clk from $from to $to ns; slot $slot first starts at $first ns"
    # shellcheck disable=SC2086
    python3 scripts/wave_table.py "$vcd" saone_vpu_tb.clk "$from" "$to" $columns
    echo
  done
done
echo "Verilator, first failed assertions:"
grep -m 3 'Assertion failed' "$out/verilator.log" || echo "(none)"
echo "Simulator: $(grep -c '^BENCH PASS' "$out/sim.log") BENCH PASS, exit of the run in $out/sim.log"
