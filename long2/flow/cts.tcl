# Clock tree and repair of release 4.1: release 4.0's, then the early sinks of release 3.2.
source long/flow/cts.tcl
source lp3/flow/early_sinks.tcl
