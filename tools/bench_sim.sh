#!/bin/sh
# Every run of the locked testbench on the RTL in poppy, the project's simulator, beside sign-off's bench runs.
# A run passes when poppy exits 0, which it does not after a failed assertion or an $error, and its log ends the
# bench's own check with BENCH PASS. BENCH_PLUSARGS gives plusargs that every run takes beside its test, such as
# the folder of a product's cases. A failed concurrent assertion is named by its file and line. Runs go side by side, at most THREADS at once, one simulator thread each.
set -eu
[ $# -ge 5 ] || { echo "usage: tools/bench_sim.sh FILE_LIST TOP OUT_DIR PERIOD_NS TEST..." >&2; exit 2; }
list=$1
top=$2
out=$3
period=$4
shift 4
[ -s "$list" ] || { echo "bench-sim: no file list $list" >&2; exit 2; }
mkdir -p "$out"

rm -f "$out/failed"
defines=$(for define in ${RTL_DEFINES:-}; do printf ' -D%s' "$define"; done)
for test in "$@"; do
  echo "$test"
done | xargs -P "${THREADS:-4}" -n 1 sh -c '
  out=$1 defines=$2 list=$3 top=$4 period=$5 extra=$6 test=$7
  log="$out/$test.log"
  ${SIM_RUN:-poppy sim} --timescale 1ns/1ps --threads 1 $defines -f "$list" --top "$top" +test="$test" $extra \
    +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS bench-sim test=$test"
  else
    # A failed concurrent assertion is reported as "assertion FILE:LINE", as the project scripts read it.
    where=$(grep -m 1 "\[ProcAssertFail\]" "$log" | sed -E "s/^ERROR: ([^ ]*): .*/\1/")
    if [ -n "$where" ]; then
      echo "FAIL bench-sim test=$test (exit $status): assertion $where"
    else
      echo "FAIL bench-sim test=$test (exit $status): $(grep -m 1 -E "ERROR|Error|FAIL" "$log" || tail -1 "$log")"
    fi
    echo "$test" >> "$out/failed"
  fi
' sh "$out" "$defines" "$list" "$top" "$period" "${BENCH_PLUSARGS:-}"

if [ -s "$out/failed" ]; then
  echo "FAIL bench-sim: $(wc -l < "$out/failed") of $# runs"
  rm -f "$out/failed"
  exit 1
fi
echo "PASS bench-sim: $# runs"
