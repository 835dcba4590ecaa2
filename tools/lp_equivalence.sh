#!/bin/sh
# usage: lp_equivalence.sh GOLDEN CANDIDATE FOLDER
# The synthesized netlist of release 1.2 against that of release 3.0, with scan_en held low
# and each library clock gate read as the enable of its flip-flops. eqcheck takes no
# word-level cells in the candidate, so each RTL comes in through its own synthesis, which
# its own proof ties to it.
set -e
golden=$1
candidate=$2
folder=$3

mkdir -p "$folder/inputs"
work=$(realpath "$folder")
inputs=$work/inputs
cp "$golden" "$inputs/golden.v"
cp "$candidate" "$inputs/candidate.v"

quoted=$(for lib in $LIBERTY $MACRO_LIBERTY; do printf "'%s', " "$lib"; done)
{
    echo "input_paths: ['inputs/golden.v', 'inputs/candidate.v']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "control_rule: off"
    echo "clock: ['clk_core', 'clk_axi', 'clk_cmd']"
    echo "constants: {scan_en: 0}"
    echo "clock_gates: as_enables"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
