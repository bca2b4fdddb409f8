#!/bin/bash
set -euo pipefail
level=$1
build=$(realpath "$2")
shift 2
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

libs=()
for file in $LIB_FILES $ADDITIONAL_LIBS; do
    libs+=(--lib "$file")
done
gatesyn ref --top "$level" "${libs[@]}" --remove-port scan_out \
    --findings "$work/ref/ref.found" -o "$work/ref/ref.v" "$@"

# The copy keeps scan_out as an inner wire, so its chain stays in the netlist.
perl -0777 -pe 's/,(\s*)scan_out(\s*\))/$1$2/; s/\bscan_out,\s*//; s/^(\s*)output(\s*\[\d+:0\]\s*scan_out;)/$1wire$2/m' \
    "$build/gplace.v" > "$work/net/gplace.v"
cp -r "$build/stages" "$work/ref/stages"

{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['net/gplace.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    printf "'%s', " $LIB_FILES $ADDITIONAL_LIBS | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['ref/stages']"
    echo "budget_wall_s: 1800"
    echo "threads: 8"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
