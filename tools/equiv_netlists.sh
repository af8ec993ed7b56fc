#!/bin/sh
# Equivalence job between two netlists

# Usage: equiv_netlists.sh KIND EQUIV_DIR GOLDEN CANDIDATE CELL_LIB SRAM_LIB
# Both netlists are layouts of one design with the same registers, so the job pairs them register by
# register from the first frame (mode strict). The scan chains are compared too. As in equiv_job.sh, the
# checker runs in the real folder with its inputs in work/ below it.
set -e
kind=$1
folder=$(realpath -m "$2")
mkdir -p "$folder/work"
cp "$3" "$folder/work/golden.v"
cp "$4" "$folder/work/netlist.v"
cp "$5" "$folder/work/cells.lib"
cp "$6" "$folder/work/sram.lib"
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['work/golden.v']
  - ['work/netlist.v']
verilog_design1_top: 'madrid_sbf'
verilog_design2_top: 'madrid_sbf'
liberty_files: ['work/cells.lib', 'work/sram.lib']
registers: paired
clock: ['core_clk', 'reg_clk']
control_rule: off
budget_wall_s: 3600
threads: 8
report_json: 'report_$kind.json'
log_file: 'equiv_$kind.log'
JOB
echo "equiv: job for the $kind netlists in $folder"
