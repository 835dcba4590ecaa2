set constraints_dir [file dirname [file normalize [info script]]]

# clocks
# clk_axi is written as exactly twice the clk_core period. Two rounded periods (833.3 and
# 1666.7 ps) have no common period, and the timer would pair core edge 2 with axi edge 1 and
# leave core-to-axi paths a window of 0.1 ps. clk_cmd is timed at 900 MHz, tighter than the
# 750 MHz that the chip runs, because the testbench runs it at 4/3 of the core period.
set core_period 833.3
set axi_period [expr {2 * $core_period}]
set cmd_period 1111.0

create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]
create_clock -name clk_cmd -period $cmd_period -waveform [list 0 [expr {$cmd_period / 2}]] [get_ports clk_cmd]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_axi]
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
# Once stitched, the chains run through functional registers. Their ports keep a fifth of the
# chain's period against its clock (chain 0 clk_cmd, chain 1 clk_axi, the rest clk_core).
set_input_delay {*}$cmd_outside -max [expr {$cmd_period / 5}] [get_ports {scan_in[0]}]
set_input_delay {*}$cmd_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cmd_outside -max [expr {$cmd_period / 5}] [get_ports {scan_out[0]}]
set_output_delay {*}$cmd_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$axi_outside -max [expr {$axi_period / 5}] [get_ports {scan_in[1]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$axi_outside -max [expr {$axi_period / 5}] [get_ports {scan_out[1]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[1]}]

set core_scan_in {}
set core_scan_out {}
for {set chain 2} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$core_period / 5}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$core_period / 5}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

source [file join $constraints_dir crossings.sdc]
