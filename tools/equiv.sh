#!/bin/sh
# Usage: tools/equiv.sh NETLIST WORK_FOLDER
# Proves a placed netlist equal to the RTL of design.json in functional mode (scan_en held at 0, scan outputs left out).
set -e
netlist=$(readlink -f "$1")
mkdir -p "$2"
work=$(readlink -f "$2")
mkdir -p "$work/in"

# SYNTHESIS STAGES
# The stages that synthesis wrote are given as hints, so that the search can pair the registers.
rm -rf "$work/in/stages"
cp -r "$FLOW_DIR/synth_stages" "$work/in/stages"
platform="$FLOW_HOME/platforms/asap7/lib/NLDM"

libs=""
for flavor in L R SL; do
  for group in AO_${flavor}VT_SS_nldm_211120.lib.gz INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
               OA_${flavor}VT_SS_nldm_211120.lib.gz SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
               SEQ_${flavor}VT_SS_nldm_220123.lib; do
    libs="$libs $platform/asap7sc7p5t_$group"
  done
done
for macro in fakeregfile_128x64 fakeregfile_64x64; do
  libs="$libs $platform/$macro.lib"
done
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done

# REFERENCE
gatesyn ref --top "$DESIGN_TOP" --remove-port scan_out --threads "$THREADS" $lib_flags \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n(\s*)output \[7:0\] scan_out;", r"\n\1wire [7:0] scan_out;", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r",\s*scan_out\s*,", ",", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

# JOB
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'cfg_clk']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, cfg_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "threads: $THREADS"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
