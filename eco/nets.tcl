# pins of every signal net, one net a line, for the comparison of a later stage with the start
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc write_net_pins {file} {
    set out [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            puts $out [list [$net getName] [net_pins $net]]
        }
    }
    close $out
}

proc read_net_pins {file} {
    set nets [dict create]
    set in [open $file r]
    while {[gets $in line] >= 0} {
        dict set nets [lindex $line 0] [lindex $line 1]
    }
    close $in
    return $nets
}

proc read_names {file} {
    set names [dict create]
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $in
    return $names
}
