# synchronizer instances of release 4.0, one path a line, for the scan step
# synth.tcl looks for the release module names, which the derivative renames, so the list is
# written again here by the same walk of the elaborated hierarchy.
lassign $argv elaborated top output

set children [dict create]
set in [open $elaborated r]
while {[gets $in line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
        dict set children $module {}
    } elseif {[regexp {^\s+\\?(shiraz_\S+)\s+\\?(\S+)\s*\($} $line -> child instance]} {
        dict lappend children $module [list $child $instance]
    }
}
close $in

if {![dict exists $children $top]} {
    puts stderr "long sync: error, no module $top in $elaborated"
    exit 1
}

set found {}
set pending [list [list $top ""]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] module path
    set pending [lrange $pending 1 end]
    foreach entry [dict get $children $module] {
        lassign $entry child instance
        set name [string trimleft "$path.$instance" .]
        if {[regexp {^shiraz_long_(reset_)?sync(\$\d+|__\w+)?$} $child]} {
            lappend found $name
        } else {
            lappend pending [list $child $name]
        }
    }
}

if {[llength $found] == 0} {
    puts stderr "long sync: error, no synchronizer below $top in $elaborated"
    exit 1
}

set out [open $output w]
foreach name $found {
    puts $out $name
}
close $out
puts "long sync: [llength $found] synchronizers"
foreach name $found {
    puts "  $name"
}
