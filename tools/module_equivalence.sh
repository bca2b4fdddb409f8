#!/bin/bash
# Proves FOLDER/candidate/FILE equal to FOLDER/golden/FILE, both RTL of one
# module TOP on clk with an active-low rst_n, from a reset of two cycles.
# Liberty files come from LIBS. Exits 0 if proved, 1 if not equal, 2 if the
# proof was left undecided.
set -uo pipefail
folder=$1
top=$2
file=$3
seconds=$4

libs=()
for path in $LIBS; do
    libs+=(--lib "$path")
done

cd "$folder" || exit 2
mkdir -p ref net
{
    gatesyn ref --top "$top" "${libs[@]}" -o ref/golden.v "golden/$file" &&
    gatesyn --top "$top" "${libs[@]}" --threads 2 --same-polarity --stages net/stages \
        -o net/candidate.v "candidate/$file"
} > synthesis.log 2>&1 || exit 2

{
    echo "input_paths:"
    echo "  - ['ref/golden.v', 'ref/golden.v.boxes']"
    echo "  - ['net/candidate.v', 'ref/golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " $LIBS | sed 's/, $//'
    echo "]"
    echo "mode: reset"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 2"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: ['clk']"
    echo "control_rule: off"
    echo "hints: ['net/stages']"
    echo "budget_wall_s: $seconds"
    echo "threads: 2"
    echo "report_json: report.json"
    echo "log_file: equivalence.log"
} > job.yaml

eqcheck --config job.yaml > /dev/null 2>&1
status=$?
case $status in
    0|1) exit $status ;;
    *) exit 2 ;;
esac
