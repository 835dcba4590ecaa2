# Balance stage of release 3.2: release 3.1's, with the early sinks named so that it leaves them.
#
# The queue's head data gate drives two of its four leaf groups directly and two through a trunk
# buffer, which come 25 to 30 ps later, after the window. Hung one level up they would launch into
# a macro input with 13 to 15 ps less than release 3.1's stage allows for FF hold, so the stage only
# swapped them to SLVT and the clock report gave 87.1 ps of skew (run 036). Here a leaf may take up
# to 20 ps of that allowance, and the timing rounds repair the hold on the data path, whose setup
# has some 300 ps to spare.
set leaf_hold_debt 20.0
#
# The stage placed its window 8.6 ps earlier than release 3.1's, and 24 leaves of the free-running
# branch were swapped to SLVT to reach it, which left the idle power 9 uW over release 3.1's 1.10 mW
# (run 036). The window is placed for the free-running leaves first.
set window_free_first 1
source lp3/flow/early_sinks.tcl
source lp2/flow/clock_eco.tcl
