# Clock tree and repair of release 3.2: release 3.0's, then its early sinks.
source lp/flow/cts.tcl
source lp3/flow/early_sinks.tcl
