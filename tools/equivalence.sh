#!/bin/bash
set -euo pipefail
level=$1
netlist=$2
case $level in
  lane)      top=ewu_lane;      macro=fakeregfile_128x64; folders="lane";;
  collector) top=ewu_collector; macro=fakeram7_64x256;    folders="collector";;
  top)       top=ewu;           macro="";                 folders="top";;
  *) echo "equivalence.sh: unknown level $level" >&2; exit 2;;
esac
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBRARIES
libraries=()
for vt in LVT SLVT; do
  libraries+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
[ -n "$macro" ] && libraries+=("$nldm/$macro.lib")

# SOURCES
sources=(rtl/ewu_pkg.sv rtl/common/*.sv)
boxes=()
if [ "$level" = top ]; then
  sources+=(rtl/top/*.sv rtl/lane/*.sv rtl/collector/*.sv)
  boxes=(--blackbox ewu_lane --blackbox ewu_collector)
else
  sources+=(rtl/$folders/*.sv)
fi

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder behind build/ with its inputs one folder below.
work=$(realpath -m "build/$level/equivalence")
rm -rf "$work"
mkdir -p "$work/in"
# The scan outputs leave both designs, because the chains exist only in the netlist. In the copy
# of the netlist the port becomes a plain wire.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", lambda m: "wire" + (m.group(1) or "") + " scan_out;", text)
text = re.sub(r"(module\s+\S+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2), count=1) + ");", text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "build/$level/stages" "$work/in/stages"
lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
gatesyn ref --top "$top" --remove-port scan_out "${lib_args[@]}" "${boxes[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  "${sources[@]}" > "$work/ref.log" 2>&1

# JOB
clocks="['clk']"
[ "$level" = top ] && clocks="['clk', 'ring_clk']"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for library in "${libraries[@]}"; do printf "%s'%s'" "$separator" "$library"; separator=", "; done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "constants: {scan_en: 0}"
  echo "clock: $clocks"
  [ "$level" = top ] && echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
  echo "budget_wall_s: 1500"
  echo "threads: 4"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -i "verdict" eqcheck.log | tail -1
exit $status
