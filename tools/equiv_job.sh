#!/bin/sh
# Equivalence job

# Usage: equiv_job.sh synth|placed EQUIV_DIR NETLIST STAGES CELL_LIB SRAM_LIB
# The checker refuses paths through a symbolic link and inputs in its own folder, so the job runs in the
# real folder with its inputs in work/ below it. The scan outputs are taken off the netlist copy, as they
# are off the reference, and scan_en is held at 0.
set -e
kind=$1
folder=$(realpath -m "$2")
mkdir -p "$folder/work"
cp "$5" "$folder/work/cells.lib"
cp "$6" "$folder/work/sram.lib"
rm -rf "$folder/work/stages"
cp -r "$4" "$folder/work/stages"
perl -0pe 's/^(\s*)output\s+(\[7:0\]\s*)?scan_out\s*;/$1wire $2scan_out;/m;
    s/(module\s+madrid_sbf\s*\([^;]*?)\bscan_out\b\s*,?/$1/s; s/,(\s*\)\s*;)/$1/' "$3" > "$folder/work/netlist.v"
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['work/reference.v', 'work/reference.v.boxes']
  - ['work/netlist.v', 'work/reference.v.boxes']
verilog_design1_top: 'madrid_sbf'
verilog_design2_top: 'madrid_sbf'
liberty_files: ['work/cells.lib', 'work/sram.lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['work/stages']
budget_wall_s: 3600
threads: 8
report_json: 'report_$kind.json'
log_file: 'equiv_$kind.log'
JOB
echo "equiv: job for the $kind netlist in $folder"
