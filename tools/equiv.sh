#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a layout netlist against the RTL
# ============================================================================
# Usage: tools/equiv.sh NETLIST WORK_DIR RTL_FILES...
set -euo pipefail

netlist=$1
work=$2
shift 2
top=dpd_adapt
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-8}

# The checker refuses links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Reference without the scan outputs, which only the layout drives
platform=$FLOW_HOME/platforms/ihp-sg13g2
liberty=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
masters=${SRAM_MASTERS:-RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
for macro in $masters; do
    liberty+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
libs=()
for file in "${liberty[@]}"; do
    libs+=(--lib "$file")
done
liberty_list=$(printf "'%s', " "${liberty[@]}")
gatesyn ref --top $top "${libs[@]}" --remove-port scan_out --threads "$threads" -o "$work/in/ref.v" "$@"

# Netlist with the scan outputs made inner wires
python3 - "$netlist" "$work/in/net.v" $top <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module %s \((.*?)\);" % top, text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"^\s*output \[7:0\] scan_out;", " wire [7:0] scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
PY

# Stages of the synthesis beside the netlist guide the search
stages=$(dirname "$netlist")/synth/stages
hints="hints: []"
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
