# Balance stage of release 3.2: release 3.1's, with the early sinks named so that it leaves them.
source lp3/flow/early_sinks.tcl
source lp2/flow/clock_eco.tcl
