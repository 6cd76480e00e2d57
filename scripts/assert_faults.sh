#!/bin/sh
# Faults in the clock gates, each a patch in tests/cases/gating_faults, against the RTL's assertions. Each fault is
# applied to a copy of the RTL, and the locked testbench's runs are made on the copy in Verilator, the simulator of
# sign-off's bench check, and in the project's simulator (tools/bench_sim.sh). A fault passes only when both
# simulators stop on an assertion of the RTL; a run that fails on the bench's results alone does not count.
#
# usage: scripts/assert_faults.sh OUT_DIR PATCH...
# environment: RTL_FILES, RTL_DEFINES, BENCH_FILES, BENCH_TOP, BENCH_TESTS, BENCH_PERIOD_NS, MODEL_FILES, THREADS,
# SIM_RUN
set -u
[ $# -ge 2 ] || { echo "usage: scripts/assert_faults.sh OUT_DIR PATCH..." >&2; exit 2; }
for variable in RTL_FILES BENCH_FILES BENCH_TOP BENCH_TESTS BENCH_PERIOD_NS MODEL_FILES; do
  eval "value=\${$variable:-}"
  [ -n "$value" ] || { echo "assert-faults: $variable is not set" >&2; exit 2; }
done
command -v verilator > /dev/null || { echo "FAIL assert-faults: verilator not found"; exit 1; }
out=$1
shift
threads=${THREADS:-4}
defines=$(for define in ${RTL_DEFINES:-}; do printf ' -D%s' "$define"; done)
status=0

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  for file in $RTL_FILES; do
    mkdir -p "$work/$(dirname "$file")"
    cp "$file" "$work/$file"
  done
  if ! patch -s -d "$work" -p1 < "$patch" > "$work/patch.log" 2>&1; then
    echo "FAIL fault $name: the patch does not apply ($(head -1 "$work/patch.log"))"
    status=1
    continue
  fi
  { for file in $RTL_FILES; do echo "$work/$file"; done; printf '%s\n' $MODEL_FILES $BENCH_FILES; } > "$work/files.f"

  # Verilator, with the options of sign-off's bench build that bear on the function.
  caught_v=""
  # shellcheck disable=SC2086
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" $defines \
      --Mdir "$work/verilator" --top-module "$BENCH_TOP" -o bench -f "$work/files.f" > "$work/verilator.log" 2>&1; then
    for test in $BENCH_TESTS; do
      "$work/verilator/bench" +verilator+seed+1 +test="$test" +period_ns="$BENCH_PERIOD_NS" > "$work/verilator_$test.log" 2>&1
      where=$(grep -m 1 -o '%Error: [^ ]*: Assertion failed in [^:]*' "$work/verilator_$test.log" \
        | sed -E 's/^%Error: ([^ ]*): Assertion failed in (.*)/\1 in \2/')
      if [ -n "$where" ]; then
        caught_v="assertion $where (test=$test)"
        break
      fi
    done
  else
    caught_v="BUILD FAILED"
  fi

  # The project's simulator, every run.
  SIM_RUN="${SIM_RUN:-}" THREADS="$threads" tools/bench_sim.sh "$work/files.f" "$BENCH_TOP" "$work/sim" \
    "$BENCH_PERIOD_NS" $BENCH_TESTS > "$work/sim.log" 2>&1
  caught_s=""
  for test in $BENCH_TESTS; do
    where=$(grep -m 1 "^FAIL bench-sim test=$test .*: assertion " "$work/sim.log" | sed -E 's/.*: assertion (.*)/\1/')
    if [ -n "$where" ]; then
      caught_s="assertion ${where#"$work/"} (test=$test)"
      break
    fi
  done

  case "$caught_v" in
    assertion*) ;;
    *) caught_v="" ;;
  esac
  if [ -n "$caught_v" ] && [ -n "$caught_s" ]; then
    echo "PASS fault $name: Verilator $caught_v; simulator $caught_s"
  else
    echo "FAIL fault $name: Verilator ${caught_v:-no assertion failed}; simulator ${caught_s:-no assertion failed}"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS assert-faults: $# faults, each stopped by an assertion in both simulators"
else
  echo "FAIL assert-faults"
fi
exit $status
