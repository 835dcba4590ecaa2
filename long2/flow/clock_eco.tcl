# Balance stage of release 4.1: release 4.0's, with the early sinks named so that it leaves them.
source lp3/flow/early_sinks.tcl
source long/flow/clock_eco.tcl
