#!/bin/sh
# usage: lp_equivalence.sh NETLIST STAGES FOLDER
# The release 1.2 RTL in RTL_SOURCES against a synthesized netlist of release 3.0, with
# scan_en held low and each library clock gate of the netlist read as the enable of its
# flip-flops. eqcheck takes no word-level cells in the candidate, so the 3.0 RTL comes in
# through its own synthesis, which its own proof ties to it. The coefficient store and the
# leaf-gated registers are named otherwise in 3.0, so both designs are compared after the
# three resets, which pairs far more registers than a comparison from power-up.
set -e
netlist=$1
stages=$2
folder=$3

mkdir -p "$folder/inputs"
work=$(realpath "$folder")
inputs=$work/inputs
rm -rf "$inputs/stages"
cp -r "$stages" "$inputs/stages"

libraries=""
for lib in $LIBERTY $MACRO_LIBERTY; do
    libraries="$libraries --lib $lib"
done
cp "$netlist" "$inputs/netlist.v"
gatesyn ref --top "$TOP" $libraries -I rtl \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_SOURCES

quoted=$(for lib in $LIBERTY $MACRO_LIBERTY; do printf "'%s', " "$lib"; done)
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: reset"
    echo "reset: {rst_core_n: 0, rst_axi_n: 0, rst_cmd_n: 0}"
    echo "reset_cycles: 4"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "control_rule: off"
    echo "clock: ['clk_core', 'clk_axi', 'clk_cmd']"
    echo "constants: {scan_en: 0}"
    echo "clock_gates: as_enables"
    echo "hints: ['inputs/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${BUDGET_WALL_S:-1800}"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
