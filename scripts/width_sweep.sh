#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# SYNTHESIS AND FIRST PLACEMENT AT OTHER MULTIPLIER WIDTHS
# Each width gets its own build folder and a copy of the package with only MUL_B_WIDTH changed.
widths=${*:-16 24 40 48}
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for width in $widths; do
  folder=build/width$width
  mkdir -p "$folder/rtl"
  sed "s/parameter int MUL_B_WIDTH = 32;/parameter int MUL_B_WIDTH = $width;/" rtl/vpu_pkg.sv > "$folder/rtl/vpu_pkg.sv"
  grep -q "MUL_B_WIDTH = $width;" "$folder/rtl/vpu_pkg.sv"
  status=0
  make place FLOW_DIR="$folder" REPORT_DIR="$folder/reports" \
    RTL_FILES="${files/rtl\/vpu_pkg.sv/$folder/rtl/vpu_pkg.sv}" > "$folder/make.log" 2>&1 || status=$?
  synthesized=$(awk 'NR > 1 { cells += $2 } END { print cells }' "$folder/reports/synth_units.txt" 2>/dev/null || echo "none")
  placed=none
  if [ -f "$folder/3_place.def" ]; then
    placed=$(awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 }
                  inside && /^ *- / { count++; if ($3 ~ /TAPCELL|fakeregfile/) skipped++ } END { print count - skipped }' \
             "$folder/3_place.def")
  fi
  echo "width $width: make exit $status, synthesized cells $synthesized, placed cells $placed"
done
