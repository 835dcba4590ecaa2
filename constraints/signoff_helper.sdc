# Port delays count from the mean clock arrival at the registers, which the sign-off command's
# own helper measures. It lies beside that command, or in SIGNOFF_HOME for synthesis, whose
# interpreter cannot follow the command's link.
if {[info exists ::env(SIGNOFF_HOME)]} {
  set signoff_home $::env(SIGNOFF_HOME)
} else {
  set signoff_home [file dirname [file normalize [file join [auto_execok signoff] ..]]]
}
source [file join $signoff_home sdc.tcl]
