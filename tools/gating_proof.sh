#!/bin/sh
set -e
if [ $# -ne 2 ]; then
  echo "usage: tools/gating_proof.sh UNIT WORK_FOLDER" >&2
  exit 1
fi
unit=$1
mkdir -p "$2/in"
work=$(readlink -f "$2")
threads=${THREADS:-8}

# LIBRARIES
platform="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for flavor in L R SL; do
  for group in AO_${flavor}VT_SS_nldm_211120.lib.gz INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
               OA_${flavor}VT_SS_nldm_211120.lib.gz SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
               SEQ_${flavor}VT_SS_nldm_220123.lib; do
    libs="$libs $platform/asap7sc7p5t_$group"
  done
done
lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# UNIT SETTINGS
# The SRAM models are read as logic in both builds, so that every word and read register is state on both sides.
# Their module is kept in the candidate, or synthesis drops the words that the unit never addresses.
models="tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv"
keep=""
clocks="'clk'"
resets="--reset rst_n"
extra=""
case $unit in
  vpu_regfile)
    keep="--keep fakeregfile_128x64"
    ;;
  vpu_lsu)
    keep="--keep fakeregfile_64x64"
    # The staging model returns x on a read of the word that is written in the same cycle, and the candidate may
    # return any value there.
    extra="golden_x: dont_care"
    ;;
  vpu_config)
    clocks="'clk', 'cfg_clk'"
    resets="--reset rst_n --reset cfg_rst_n"
    extra="control_rule: off"
    ;;
esac

# REFERENCE WITHOUT THE DEFINES
gatesyn ref --top "$unit" --threads "$threads" $lib_flags \
  -o "$work/in/reference.v" $RTL_FILES $models > "$work/reference.log" 2>&1

# CANDIDATE WITH THE DEFINES
defines=""
for define in $RTL_DEFINES; do
  defines="$defines -D $define"
done
rm -rf "$work/in/stages"
gatesyn --top "$unit" --threads "$threads" $lib_flags $defines $resets --period 1250 --same-polarity \
  --registers keep --block $keep --mem-max-bits 8192 --stages "$work/in/stages" \
  -o "$work/in/netlist.v" $RTL_FILES $models > "$work/synth.log" 2>&1

# JOB
# Registers are left free because a gate latch that only the candidate has is never paired. Mode strict compares
# from the first clock, without a reset.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$lib_list]
mode: strict
registers: free
clock_gates: as_enables
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
threads: $threads
hints: ['in/stages']
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
EOF
[ -z "$extra" ] || echo "$extra" >> "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
