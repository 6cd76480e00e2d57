#!/bin/sh
# The four variants of tests/cases/generate_past_tb.sv in Verilator, the simulator of sign-off's bench check, and in
# the project's simulator (tools/bench_sim.sh). A correct register must pass and a broken one must stop on an
# assertion. The check passes when the indexed form, which the RTL uses, does both in both simulators; the rows of
# the form by the loop's own names are reported as they come out.
#
# usage: scripts/assert_hazard.sh OUT_DIR
set -u
[ $# -eq 1 ] || { echo "usage: scripts/assert_hazard.sh OUT_DIR" >&2; exit 2; }
command -v verilator > /dev/null || { echo "FAIL assert-hazard: verilator not found"; exit 1; }
out=$1
bench=tests/cases/generate_past_tb.sv
top=generate_past_tb
[ -s "$bench" ] || { echo "FAIL assert-hazard: no $bench"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
status=0

printf '%-16s %-9s %-30s %-18s\n' variant expected Verilator simulator
for variant in names names_broken indexed indexed_broken; do
  case $variant in
    names) defines="" ;;
    names_broken) defines="BROKEN" ;;
    indexed) defines="INDEXED" ;;
    indexed_broken) defines="INDEXED BROKEN" ;;
  esac
  case $variant in
    *_broken) expected=stop ;;
    *) expected=pass ;;
  esac
  work=$out/$variant
  mkdir -p "$work"
  echo "$bench" > "$work/files.f"

  # shellcheck disable=SC2046
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(for define in $defines; do echo "-D$define"; done) \
      --Mdir "$work/verilator" --top-module "$top" -o bench "$bench" > "$work/verilator_build.log" 2>&1; then
    "$work/verilator/bench" > "$work/verilator.log" 2>&1
    where=$(grep -m 1 -o 'Assertion failed in [^:]*' "$work/verilator.log" | sed 's/Assertion failed in //')
    if [ -n "$where" ]; then
      verilator_result="stop ($where)"
    elif grep -q '^BENCH PASS' "$work/verilator.log"; then
      verilator_result=pass
    else
      verilator_result="error"
    fi
  else
    verilator_result="build error"
  fi

  RTL_DEFINES="$defines" THREADS=1 tools/bench_sim.sh "$work/files.f" "$top" "$work/sim" 1 hazard \
    > "$work/sim.log" 2>&1
  if grep -q '^PASS bench-sim test=hazard' "$work/sim.log"; then
    sim_result=pass
  elif grep -q ': assertion ' "$work/sim.log"; then
    sim_result="stop (assertion)"
  else
    sim_result="error"
  fi

  printf '%-16s %-9s %-30s %-18s\n' "$variant" "$expected" "$verilator_result" "$sim_result"
  case $variant in
    indexed*)
      for result in "$verilator_result" "$sim_result"; do
        case $result in
          "$expected"*) ;;
          *) status=1 ;;
        esac
      done
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS assert-hazard: the indexed form passes the correct register and stops the broken one in both simulators"
else
  echo "FAIL assert-hazard: the indexed form does not behave as expected in both simulators"
fi
exit $status
