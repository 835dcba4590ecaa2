source eco/nets.tcl

read_db $env(STAGE_INPUT)
write_net_pins $env(NETS_OUTPUT)
