#!/bin/bash
# usage: find_patch_test.sh FOLDER
# Runs eco/find_patch.py on small netlists of kit cells: a null change, a change that
# needs a new register, a tie and a full adder, and damaged inputs on which it must stop.
set -u
folder=$1
mkdir -p "$folder"
here=$(dirname "$0")

libraries=()
for lib in $LIBERTY; do
    case $lib in
        *_RVT_*) libraries+=(--lib "$lib") ;;
    esac
done
if [ ${#libraries[@]} -eq 0 ]; then
    echo "find_patch_test: LIBERTY names no RVT library" >&2
    exit 2
fi

# start: scan flops, a hold buffer and a tap, as after layout
cat > "$folder/start.v" <<'EOF'
module shiraz_awg (clk_core, scan_en, a, b, c, y, s);
 input clk_core;
 input scan_en;
 input a;
 input b;
 input c;
 output y;
 output s;
 wire carry_n, sum_n, d, d_held, q_n;
 FAx1_ASAP7_75t_R u_fa (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
 INVx1_ASAP7_75t_R u_carry (.A(carry_n), .Y(d));
 BUFx2_ASAP7_75t_R hold_1 (.A(d), .Y(d_held));
 SDFHx1_ASAP7_75t_R \u_r.q$_DFF_P_  (.CLK(clk_core), .D(d_held), .SE(scan_en), .SI(scan_en), .QN(q_n));
 INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(y));
 INVx1_ASAP7_75t_R u_sum (.A(sum_n), .Y(s));
 TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
EOF

# the same logic as synthesis writes it
cat > "$folder/same.v" <<'EOF'
module shiraz_awg(clk_core, scan_en, a, b, c, y, s);
  input clk_core;
  input scan_en;
  input a;
  input b;
  input c;
  output y;
  output s;
  wire _1_, _2_, _3_, _4_;
  FAx1_ASAP7_75t_R _10_ (
    .A(a), .B(b), .CI(c), .CON(_1_), .SN(_2_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_1_), .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_R \u_r.q$_SDFF_PP0_  (
    .CLK(clk_core), .D(_3_), .QN(_4_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_4_), .Y(y)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_2_), .Y(s)
  );
endmodule
EOF

# s now carries the sum XOR a new register, whose D is a AND a tie
cat > "$folder/changed.v" <<'EOF'
module shiraz_awg(clk_core, scan_en, a, b, c, y, s);
  input clk_core;
  input scan_en;
  input a;
  input b;
  input c;
  output y;
  output s;
  wire _1_, _2_, _3_, _4_, _5_, _6_, _7_, _8_;
  FAx1_ASAP7_75t_R _10_ (
    .A(a), .B(b), .CI(c), .CON(_1_), .SN(_2_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_1_), .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_R \u_r.q$_SDFF_PP0_  (
    .CLK(clk_core), .D(_3_), .QN(_4_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_4_), .Y(y)
  );
  TIEHIx1_ASAP7_75t_R _14_ (
    .H(_5_)
  );
  AND2x2_ASAP7_75t_R _15_ (
    .A(a), .B(_5_), .Y(_6_)
  );
  DFFHQNx1_ASAP7_75t_R \u_r.flag$_DFF_P_  (
    .CLK(clk_core), .D(_6_), .QN(_7_)
  );
  XNOR2x1_ASAP7_75t_R _16_ (
    .A(_2_), .B(_7_), .Y(s)
  );
endmodule
EOF

# a second register whose D becomes c ? flag : a & b, where flag is a new register
sed -e 's/^ output s;/ output s;\n output z;\n input e;/' \
    -e 's/(clk_core, scan_en, a, b, c, y, s)/(clk_core, scan_en, a, b, c, d, y, s, z)/' \
    -e 's/wire carry_n,/wire ab, w_n, carry_n,/' \
    -e 's/^ TAPCELL/ AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(ab));\n SDFHx1_ASAP7_75t_R \\u_r.w$_DFF_P_  (.CLK(clk_core), .D(ab), .SE(scan_en), .SI(scan_en), .QN(w_n));\n INVx1_ASAP7_75t_R u_w (.A(w_n), .Y(z));\n TAPCELL/' \
    "$folder/start.v" > "$folder/start_mux.v"
cat > "$folder/mux.v" <<'EOF'
module shiraz_awg(clk_core, scan_en, a, b, c, e, y, s, z);
  input clk_core;
  input scan_en;
  input a;
  input b;
  input c;
  input e;
  output y;
  output s;
  output z;
  wire _1_, _2_, _3_, _4_, _5_, _6_, _7_, _8_, _9_, _10_;
  FAx1_ASAP7_75t_R _10_ (
    .A(a), .B(b), .CI(c), .CON(_1_), .SN(_2_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_1_), .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_R \u_r.q$_SDFF_PP0_  (
    .CLK(clk_core), .D(_3_), .QN(_4_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_4_), .Y(y)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_2_), .Y(s)
  );
  DFFHQNx1_ASAP7_75t_R \u_r.flag$_DFF_P_  (
    .CLK(clk_core), .D(e), .QN(_5_)
  );
  AND2x2_ASAP7_75t_R _14_ (
    .A(a), .B(b), .Y(_6_)
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(c), .Y(_7_)
  );
  OAI22x1_ASAP7_75t_R _16_ (
    .A1(c), .A2(_5_), .B1(_7_), .B2(_6_), .Y(_8_)
  );
  INVx1_ASAP7_75t_R _17_ (
    .A(_8_), .Y(_9_)
  );
  DFFHQNx1_ASAP7_75t_R \u_r.w$_DFF_P_  (
    .CLK(clk_core), .D(_9_), .QN(_10_)
  );
  INVx1_ASAP7_75t_R _18_ (
    .A(_10_), .Y(z)
  );
endmodule
EOF

passed=0
failed=0
run() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    local status=0
    python3 "$here/find_patch.py" "${libraries[@]}" --tcl "$folder/$name.tcl" --report "$folder/$name.txt" \
        --words 8 --targets 50 --clock clk_core "$@" > "$folder/$name.log" 2>&1 || status=$?
    if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
        if grep -q -- "$pattern" "$folder/$name.log" "$folder/$name.txt" 2>/dev/null; then
            echo "PASS $name"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "FAIL $name (exit $status): $(tail -1 "$folder/$name.log")"
    failed=$((failed + 1))
}

run null pass "0 changed endpoints, 0 new registers, 0 cut nets, 0 cells added, 0 cells removed" \
    --start "$folder/start.v" --new "$folder/same.v"
run change pass "2 changed endpoints, 1 new registers, 2 cut nets, 2 cells added, 1 cells removed" \
    --start "$folder/start.v" --new "$folder/changed.v"

run mux pass "Rectified endpoints (1)" --start "$folder/start_mux.v" --new "$folder/mux.v"

# damaged inputs
sed 's/^  INVx1_ASAP7_75t_R _13_ (/  INVx1_ASAP7_75t_R _13_ (\n    .A(_2_), .Y(y)\n  );\n  INVx1_ASAP7_75t_R _17_ (/' \
    "$folder/same.v" > "$folder/two_drivers.v"
run two_drivers fail "net y has two drivers" --start "$folder/start.v" --new "$folder/two_drivers.v"

perl -0pe 's/  DFFHQNx1_ASAP7_75t_R \\u_r\.q.*?\n  \);\n//s; s/\.A\(_4_\)/.A(a)/' "$folder/same.v" > "$folder/vanished.v"
run vanished fail "registers of the start netlist are not in the new one: u_r.q" \
    --start "$folder/start.v" --new "$folder/vanished.v"
run vanished_allowed pass "1 registers vanish and are left in place: u_r.q" --start "$folder/start.v" --new "$folder/vanished.v" --allow-vanished

simple=""
for lib in $LIBERTY; do
    case $lib in
        *SIMPLE_RVT*) simple=$lib ;;
    esac
done
damaged=()
for option in "${libraries[@]}"; do
    damaged+=("${option/$simple/$folder/unparsed.lib}")
done
zcat -f "$simple" | perl -0pe 's/(cell \(AND2x2_ASAP7_75t_R\).*?function : )"[^"]*"/$1"(A * B"/s' > "$folder/unparsed.lib"
python3 "$here/find_patch.py" "${damaged[@]}" --start "$folder/start.v" --new "$folder/changed.v" \
    --tcl "$folder/unparsed.tcl" --report "$folder/unparsed.txt" --words 8 --clock clk_core > "$folder/unparsed.log" 2>&1 && status=0 || status=$?
if [ $status -ne 0 ] && grep -q "AND2x2_ASAP7_75t_R/Y: .*function '(A \* B'" "$folder/unparsed.log"; then
    echo "PASS unparsed"; passed=$((passed + 1))
else
    echo "FAIL unparsed (exit $status): $(tail -1 "$folder/unparsed.log")"; failed=$((failed + 1))
fi

zcat -f "$simple" | perl -0pe 's/(cell \(AND2x2_ASAP7_75t_R\).*?)function : "[^"]*";/$1/s' > "$folder/unparsed.lib"
python3 "$here/find_patch.py" "${damaged[@]}" --start "$folder/start.v" --new "$folder/changed.v" \
    --tcl "$folder/no_function.tcl" --report "$folder/no_function.txt" --words 8 --clock clk_core > "$folder/no_function.log" 2>&1 && status=0 || status=$?
if [ $status -ne 0 ] && grep -q "AND2x2_ASAP7_75t_R/Y has no function" "$folder/no_function.log"; then
    echo "PASS no_function"; passed=$((passed + 1))
else
    echo "FAIL no_function (exit $status): $(tail -1 "$folder/no_function.log")"; failed=$((failed + 1))
fi

echo "find_patch_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
