#!/bin/sh
# usage: equivalence.sh NETLIST STAGES FOLDER [placed]
# A placed netlist carries the scan chains, so scan_en is held low and scan_out is
# taken off both designs.
set -e
netlist=$1
stages=$2
folder=$3
placed=$4

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$folder/inputs"
work=$(realpath "$folder")
inputs=$work/inputs
rm -rf "$inputs/stages"
cp -r "$stages" "$inputs/stages"

libraries=""
for lib in $LIBERTY $MACRO_LIBERTY; do
    libraries="$libraries --lib $lib"
done
if [ -n "$placed" ]; then
    perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/output\s+\[19:0\]\s+scan_out;/wire [19:0] scan_out;/' \
        "$netlist" > "$inputs/netlist.v"
    gatesyn ref --top "$TOP" $libraries -I rtl --remove-port scan_out \
        --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_SOURCES
else
    cp "$netlist" "$inputs/netlist.v"
    gatesyn ref --top "$TOP" $libraries -I rtl \
        --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_SOURCES
fi

quoted=$(for lib in $LIBERTY $MACRO_LIBERTY; do printf "'%s', " "$lib"; done)
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "control_rule: off"
    echo "clock: ['clk_core', 'clk_axi', 'clk_cmd']"
    echo "hints: ['inputs/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1800"
    if [ -n "$placed" ]; then
        echo "constants: {scan_en: 0}"
        echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
    fi
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
