set constraints_dir [file dirname [file normalize [info script]]]

# clocks
# clk_axi rises with every other clk_core edge at the pins, and paths between the two are timed
# as they stand. clk_cmd is asynchronous to both and meets them only in the bounded crossings.
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name clk_axi -period 2000 -waveform {0 1000} [get_ports clk_axi]
create_clock -name clk_cmd -period 1333 -waveform {0 666.5} [get_ports clk_cmd]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_axi]
set_clock_uncertainty -setup 40 [get_clocks clk_cmd]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_cmd}]

# Shift has a mode of its own, so scan_en is held low here and every clock gate follows its
# enable register.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir signoff_helper.sdc]

set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]
set cmd_outside [at_mean_arrival clk_cmd]

# DAC
set_output_delay {*}$core_outside -max 400 [get_ports dac_*]
set_output_delay {*}$core_outside -min 0 [get_ports dac_*]

# timebase
set_input_delay {*}$core_outside -max 500 [get_ports timebase_sync]
set_input_delay {*}$core_outside -min 0 [get_ports timebase_sync]

# command stream
set_input_delay {*}$cmd_outside -max 600 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$cmd_outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$cmd_outside -max 600 [get_ports cmd_ready]
set_output_delay {*}$cmd_outside -min 0 [get_ports cmd_ready]

# register port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan ports
# Once stitched, the chains run through functional registers. Their ports keep a delay of a
# fifth of the chain's period against its clock (chain 0 clk_cmd, chain 1 clk_axi, the rest
# clk_core), as in shift, so that no path from or to them goes untimed.
set_input_delay {*}$cmd_outside -max 267 [get_ports {scan_in[0]}]
set_input_delay {*}$cmd_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cmd_outside -max 267 [get_ports {scan_out[0]}]
set_output_delay {*}$cmd_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$axi_outside -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$axi_outside -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[1]}]

set core_scan_in {}
set core_scan_out {}
for {set chain 2} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

source [file join $constraints_dir crossings.sdc]
