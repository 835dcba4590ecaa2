# The shared script leaves the macros of releases 1.0 to 3.0 out of the clock arrivals and must
# stay as it is, so the level's own macros take the place of that list whenever it is set. The
# level's environment constraints keep their macro cells under another name for this reason.
trace add variable ::macros write [list apply {{args} {
    set ::macros {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
}}]

source flow/handoff_sdc.tcl
