#!/bin/sh
# Usage: tools/equiv.sh NETLIST WORK_FOLDER
# Proves a netlist equal to the RTL in RTL_FILES in functional mode (scan_en held at 0, scan outputs left out).
# With EQUIV_GOLDEN set to a synthesized netlist, the netlist is proved equal to that one instead. EQUIV_RENAME names
# a file of lines 'INSTANCE REGISTER': each instance of the netlist takes the name that the golden netlist gives the
# RTL register, as the patch's spare flops have names of their own. Against the RTL, EQUIV_NAMES names the synthesized
# netlist whose names the instances take.
set -e
netlist=$(readlink -f "$1")
mkdir -p "$2"
work=$(readlink -f "$2")
mkdir -p "$work/in"

# SYNTHESIS STAGES
# Against the RTL, the stages that synthesis wrote are given as hints, so that the search can pair the registers.
rm -rf "$work/in/stages"
[ -n "${EQUIV_GOLDEN:-}" ] || cp -r "$FLOW_DIR/synth_stages" "$work/in/stages"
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

# NETLISTS WITHOUT SCAN OUTPUTS
# The top module loses its scan_out port; the register names of EQUIV_RENAME are found in the golden netlist.
strip_scan() {
  python3 - "$@" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
golden = sys.argv[4] if len(sys.argv) > 4 else ""
renames = sys.argv[5] if len(sys.argv) > 5 else ""
text = open(source).read()
start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
if not start:
    sys.exit(f"module {top} not found in {source}")
head, body = text[:start.start()], text[start.start():]
body = re.sub(r"\n(\s*)output \[7:0\] scan_out;", r"\n\1wire [7:0] scan_out;", body, count=1)
body = re.sub(r",\s*scan_out\s*\)", ")", body, count=1)
body = re.sub(r"\(\s*scan_out\s*,", "(", body, count=1)
body = re.sub(r",\s*scan_out\s*,", ",", body, count=1)
text = head + body
if renames:
    golden_text = open(golden).read()
    modules = {m[1]: m[2] for m in re.finditer(r"^module (\S+?)\s*\((.*?)^endmodule", golden_text, re.M | re.S)}
    for line in open(renames):
        if not line.strip():
            continue
        instance, register = line.split()
        # Walk the golden's hierarchy to the register's module, then take the cell named after the register.
        *path, leaf = register.split("/")
        module = top
        for name in path:
            found = re.search(rf"^\s*(\S+)\s+\\?{re.escape(name)}\s*\(", modules[module], re.M)
            if not found:
                sys.exit(f"instance {name} not found in module {module} of {golden}")
            module = found[1]
        cells = re.findall(rf"^\s*\S+\s+\\?({re.escape(leaf)}\$\S*|{re.escape(leaf)})\s*\(", modules[module], re.M)
        if len(cells) != 1:
            sys.exit(f"register {register}: {len(cells)} cells of that name in module {module} of {golden}")
        name = "\\" + "/".join(path + [cells[0]]) + " "
        text, count = re.subn(rf"(?<![\w$\\]){re.escape(instance)}(?=\s*\()", lambda m: name, text)
        if count != 1:
            sys.exit(f"instance {instance}: {count} cells of that name in {source}")
        print(f"{instance} takes the name {name.strip()}")
open(target, "w").write(text)
PYTHON
}

if [ -n "${EQUIV_GOLDEN:-}" ]; then
  # GOLDEN NETLIST
  strip_scan "$EQUIV_GOLDEN" "$work/in/golden.v" "$DESIGN_TOP"
  strip_scan "$netlist" "$work/in/netlist.v" "$DESIGN_TOP" "$EQUIV_GOLDEN" "${EQUIV_RENAME:-}"
  golden_inputs="'in/golden.v'"
  candidate_inputs="'in/netlist.v'"
  hints=""
else
  # REFERENCE
  defines=""
  for define in ${RTL_DEFINES:-}; do
    defines="$defines -D $define"
  done
  gatesyn ref --top "$DESIGN_TOP" --remove-port scan_out --threads "$THREADS" $lib_flags $defines \
    -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1
  strip_scan "$netlist" "$work/in/netlist.v" "$DESIGN_TOP" "${EQUIV_NAMES:-}" "${EQUIV_RENAME:-}"
  golden_inputs="['in/reference.v', 'in/reference.v.boxes']"
  candidate_inputs="['in/netlist.v', 'in/reference.v.boxes']"
  hints="hints: ['in/stages']"
fi

# JOB
{
  echo "input_paths:"
  echo "  - $golden_inputs"
  echo "  - $candidate_inputs"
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
  [ -n "${EQUIV_GOLDEN:-}" ] || echo "coarse_cells: true"
  echo "clock: ['clk', 'cfg_clk']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, cfg_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "threads: $THREADS"
  [ -z "$hints" ] || echo "$hints"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
