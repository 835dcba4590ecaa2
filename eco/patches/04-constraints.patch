diff -ruN a/constraints/shiraz_awg_shift.sdc b/constraints/shiraz_awg_shift.sdc
--- a/constraints/shiraz_awg_shift.sdc
+++ b/constraints/shiraz_awg_shift.sdc
@@ -10,10 +10,17 @@
 set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_axi clk_cmd}]
 set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_cmd}]
 
-# Every scan flop takes its scan input and every clock gate is held open while scan_en is high.
-# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so a plain OpenROAD session
-# reports the gated registers as unconstrained in this mode. The sign-off timer does time them.
-set_case_analysis 1 [get_ports scan_en]
+# scan enable
+set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
+
+# The tester holds scan_en high through the shift. The constant is set on the SE pin of every
+# scan flop and on each scan_out gate, and not on the port. The ICG model's fall arc from CLK to
+# GCLK has the condition ENA+(!ENA*SE), and while that condition is held at 1 OpenSTA disables
+# the unconditional arc, the only one with a rising edge, so the registers behind the five clock
+# gates would get no clock. The SE pins of the gates are left to scan_en with its port delay, and
+# the gates pass both edges as in func.
+set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
+set_case_analysis 1 [get_pins scan_out_gate_*/B] ;# scan_out passes the end of its chain
 
 source [file join $constraints_dir environment.sdc]
 source [file join $constraints_dir signoff_helper.sdc]
@@ -34,7 +41,7 @@
   lappend core_scan_out "scan_out\[$chain\]"
 }
 
-set core_inputs [get_ports [list timebase_sync {*}$core_scan_in]]
+set core_inputs [get_ports [list timebase_sync scan_en {*}$core_scan_in]]
 set core_outputs [get_ports [list dac_* {*}$core_scan_out]]
 set_input_delay {*}$core_outside -max $port_budget $core_inputs
 set_input_delay {*}$core_outside -min 0 $core_inputs
