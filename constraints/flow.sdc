# mud_top, layout flow: functional mode with scan_en free

# The flow names the functional SDC in MUD_FUNC_SDC; otherwise it is the one beside this file.
if {[info exists ::env(MUD_FUNC_SDC)]} {
  source $::env(MUD_FUNC_SDC)
} else {
  source [file join [file dirname [file normalize [info script]]] func.sdc]
}

# With scan_en held at 0 the timer drops the flops' scan-input checks, and hold repair would
# never see the shift paths. The flow frees it; sign-off holds it per mode as before.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_en]
