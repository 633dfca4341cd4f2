#!/bin/bash
set -euo pipefail
synth_dir=$1
netlist=$2
# The checker refuses paths through links and inputs in its own folder.
out=$(realpath -m "$3")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The SRAMs are compared at their pins, as cells of their Liberty.
libraries="'$platform/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "${DESIGN:-design.json}"); do
    view=$platform/${macro}_slow_1p08V_125C.lib
    [ -f "$view" ] || view=$sram/${macro}_slow_1p08V_125C.lib
    libraries="$libraries, '$view'"
done

rm -rf "$out"
mkdir -p "$out/in"
cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$out/in/"
# The chains drive scan_out, which the RTL ties low until they are
# stitched. The copy compared keeps the chains on wires of their own and
# ties its ports low as the RTL does, with scan_en held low.
sed -e 's/scan_out\[/scan_out_chain[/g' \
    -e 's/^\( *\)output \[7:0\] scan_out;/&\n\1wire [7:0] scan_out_chain;\n\1assign scan_out = 8'"'"'b0;/' \
    "$netlist" > "$out/in/netlist.v"
grep -q "assign scan_out = 8'b0;" "$out/in/netlist.v"
cp -r "$synth_dir/stages" "$out/in/stages"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'madura_ldec'
verilog_design2_top: 'madura_ldec'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['dec_clk', 'rx_clk', 'hclk', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-4}
budget_wall_s: 1200
JOB

cd "$out"
eqcheck --config job.yaml
