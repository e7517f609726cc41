#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck job, placed netlist against the RTL
# ============================================================================

set -euo pipefail
level=$1
design=$2
netlist=$3
stages=$4
clocks=$5

# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the real build folder with its inputs in in/.
work=$(readlink -f build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)")
    done
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Scan outputs are tied low in the RTL and stitched in the layout.
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" $files \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 tools/drop_ports.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clocks// /, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -20 run.log
exit $status
