#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
top=smr
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$platform/lib/NLDM
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
python=${PYTHON:-python3}

test -s "$netlist" || { echo "equiv: no netlist $netlist"; exit 5; }
stages=$(realpath "${EQUIV_STAGES:?}")
test -s "$stages/hints.lec" || { echo "equiv: no synthesis stages in $stages"; exit 5; }

# eqcheck refuses inputs inside its working folder and paths through links, so it runs in the real
# folder with its inputs in in/
rm -rf "$work"
mkdir -p "$work/in"

# reference, without the scan outputs that the chains drive only after stitching
parameters=()
if [ -n "${ISSUE_INTERVAL:-}" ]; then parameters=(-G "ISSUE_INTERVAL=$ISSUE_INTERVAL"); fi
"$synth_tool" ref --top $top "${parameters[@]}" \
    --lib "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$libs/fakeram7_256x256.lib" --lib "$libs/fakeram7_64x256.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" ${RTL_FILES:?} \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# candidate, with scan_out taken off and the tap cells left out
"$python" flow/strip_netlist.py "$netlist" "$work/in/net.v" --top $top --remove-port scan_out --drop-cell 'TAPCELL*'

liberty=$(ls "$libs"/asap7sc7p5t_{SEQ,AO,INVBUF,OA,SIMPLE}_{RVT,LVT}_SS_nldm_2*.lib* \
    "$libs/fakeram7_256x256.lib" "$libs/fakeram7_64x256.lib" | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')

# golden_x is dont_care because the reference holds the x defaults of unique case statements
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 4
hints: ['$stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'equiv.log'
EOF

cd "$work"
status=0
"$equiv_tool" --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict:|Found difference for|suspect:" run.log | cut -c1-400 || true
echo "equiv: $netlist against the rtl, exit $status, report $work/report.json"
exit $status
