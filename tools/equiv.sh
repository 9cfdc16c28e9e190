#!/usr/bin/env bash
# eqcheck refuses paths through a link, so WORK must be a real path
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4 threads=$5 flavours=$6
shift 6

libs=() lib_list=""
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in $flavours; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=(--lib "$lib_dir/asap7sc7p5t_$group")
    lib_list+="${lib_list:+, }'$lib_dir/asap7sc7p5t_$group'"
  done
done

rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { grep -i verdict run.log; exit 1; }
grep -i verdict run.log
