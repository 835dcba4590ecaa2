source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc put_at {inst points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    # off the site grid, as the patch leaves its cells
    set x [expr {$x / [llength $points] + 7}]
    set y [expr {$y / [llength $points] + 31}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set sources {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend sources $inst
    }
}
set sources [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sources] 0 1]
if {[llength $sources] != 2} {
    error "trial: fewer than two u_regs flops"
}
lassign $sources first second

set clock [[$block findBTerm clk_core] getNet]
set enable [[$block findBTerm scan_en] getNet]

# two u_regs bits and a gate, as the patch stage leaves new cells
set gate [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] eco_trial_term]
set term [odb::dbNet_create $block eco_trial_term]
[$gate findITerm A] connect [[$first findITerm QN] getNet]
[$gate findITerm B] connect [[$second findITerm QN] getNet]
[$gate findITerm Y] connect $term
put_at $gate [list [center_of $first] [center_of $second]]

set flops {}
set data $term
foreach bit {0 1} {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "u_regs.trial_count\\\[$bit\\\]"]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $enable
    set data [odb::dbNet_create $block "u_regs.trial_count\\\[$bit\\\]"]
    [$flop findITerm QN] connect $data
    lappend flops $flop
}
put_at [lindex $flops 0] [list [center_of $gate] [center_of $first]]
put_at [lindex $flops 1] [list [center_of [lindex $flops 0]] [center_of $second]]

# With TRIAL_GATE set, one more register sits on that regional gate's branch, beside
# two registers of the branch.
if {[info exists env(TRIAL_GATE)] && $env(TRIAL_GATE) ne ""} {
    set branch [[[$block findInst $env(TRIAL_GATE).u_icg] findITerm GCLK] getNet]
    set neighbours {}
    set nets [list $branch]
    while {[llength $nets] > 0 && [llength $neighbours] < 2} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* [[$inst getMaster] getName]] && [llength $neighbours] < 2} {
                lappend neighbours $inst
            }
        }
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "$env(TRIAL_GATE).trial_flag"]
    [$flop findITerm D] connect [[[lindex $neighbours 0] findITerm QN] getNet]
    [$flop findITerm CLK] connect $branch
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $enable
    put_at $flop [lmap inst $neighbours {center_of $inst}]
    lappend flops $flop
}
global_connect

save_stage
set out [open $env(NEW_CELLS) w]
foreach inst [concat [list $gate] $flops] {
    puts $out [$inst getName]
}
close $out
