# Worst setup and hold slack of every port against each clock, on the block's timing model or on
# its netlist with a SPEF. Both sides get the same clocks, port delays, slews and loads, so the
# slacks must agree.

foreach name {ARCS_SIDE ARCS_LIBERTY ARCS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "model_arcs: $name is not set" }
}
set side $::env(ARCS_SIDE)

# Design
foreach library $::env(ARCS_LIBERTY) { read_liberty $library }
if {$side eq "model"} {
  read_verilog $::env(ARCS_WRAPPER)
  link_design mud_top_model
} elseif {$side eq "netlist"} {
  read_verilog $::env(ARCS_NETLIST)
  link_design mud_top
  with_output_to_variable messages { read_spef $::env(ARCS_SPEF) }
  if {[regexp -nocase {error} $messages]} { error "model_arcs: read_spef failed:\n$messages" }
} else {
  error "model_arcs: ARCS_SIDE is model or netlist, not $side"
}

# Clocks propagated on both sides, since the model gives its tree as clock tree path arcs, which
# count only for a propagated clock, as at the chip's top
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk
set_input_transition 0.1 [all_inputs]
set_load 0.02 [all_outputs]

# Functional mode with scan_en free, as the model was written
set_case_analysis 0 [get_ports scan_mode]

# The chip times the model with the block's 5% derates. The model's check arcs already hold them,
# and its delay arcs take them there, as the netlist's cells do here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port but the clocks and scan_mode, with a delay of 0 on each clock. The clocks are
# asynchronous, so a port's paths to the other clock's registers stay untimed.
set clocks {clk ring_clk}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_mode"} { lappend inputs $port }
}
set outputs [all_outputs]
foreach clock $clocks {
  set_input_delay 0.0 -clock $clock -add_delay $inputs
  set_output_delay 0.0 -clock $clock -add_delay $outputs
}

# The SDC gives the asynchronous inputs no hold (removal) check, so the model has no such arc
set_false_path -hold -from [get_ports {rst_n ring_rst_n ring_in_node[*]}]

set out [open $::env(ARCS_OUT) w]
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach clock $clocks {
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1]
      }
      if {[llength $ends] == 0} {
        puts $out "$name $clock $check none"
      } else {
        puts $out "$name $clock $check [sta::format_time [[lindex $ends 0] slack] 4]"
      }
    }
  }
}
close $out
puts "model_arcs: $side slacks in $::env(ARCS_OUT)"
