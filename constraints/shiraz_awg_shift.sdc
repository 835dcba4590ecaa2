set constraints_dir [file dirname [file normalize [info script]]]

# clocks
# The tester drives one 100 MHz clock into all three ports. Each port keeps a clock of the
# functional name, so that the domains and their crossings are the same as in func.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_axi -period 10000 -waveform {0 5000} [get_ports clk_axi]
create_clock -name clk_cmd -period 10000 -waveform {0 5000} [get_ports clk_cmd]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_axi clk_cmd}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_cmd}]

# Every scan flop takes its scan input and every clock gate is held open while scan_en is high.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so a plain OpenROAD session
# reports the gated registers as unconstrained in this mode. The sign-off timer does time them.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir signoff_helper.sdc]

set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]
set cmd_outside [at_mean_arrival clk_cmd]

# ports
# Outside logic takes a fifth of the test period on every port, against the clock of the
# interface or scan chain that the port belongs to.
set port_budget 2000

set core_scan_in {}
set core_scan_out {}
for {set chain 2} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [list timebase_sync {*}$core_scan_in]]
set core_outputs [get_ports [list dac_* {*}$core_scan_out]]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set axi_inputs [concat [get_ports -filter "direction == input" axi_*] [get_ports {scan_in[1]}]]
set axi_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports {scan_out[1]}]]
set_input_delay {*}$axi_outside -max $port_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $port_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set cmd_inputs [get_ports {cmd_valid cmd_data* scan_in[0]}]
set cmd_outputs [get_ports {cmd_ready scan_out[0]}]
set_input_delay {*}$cmd_outside -max $port_budget $cmd_inputs
set_input_delay {*}$cmd_outside -min 0 $cmd_inputs
set_output_delay {*}$cmd_outside -max $port_budget $cmd_outputs
set_output_delay {*}$cmd_outside -min 0 $cmd_outputs

source [file join $constraints_dir crossings.sdc]
