# Insertion delay and skew of one clock over its register and macro clock pins, against bounds

set clock_name $::env(CLOCK_NAME)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set report_file $::env(CLOCK_REPORT)
set parasitics $::env(CLOCK_PARASITICS)

# Design, views and parasitics
define_corners slow fast
foreach library $::env(CLOCK_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(CLOCK_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
set spef_files {}
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  lappend spef_files [file tail $::env(CLOCK_SPEF)]
} else {
  estimate_parasitics -placement
}
# The fast corner's own extraction, when given, replaces the shared one at that corner only
set fast_spef [expr {[info exists ::env(CLOCK_FAST_SPEF)] ? $::env(CLOCK_FAST_SPEF) : ""}]
if {$fast_spef ne ""} {
  read_spef -corner fast $fast_spef
  lappend spef_files [file tail $fast_spef]
}

# Sinks: register clock pins and macro clock pins on this clock. Clock gates pass the clock on
# and are part of the tree, not its leaves.
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

set registers {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  if {[drives_clock [$pin instance]]} continue
  lappend registers $pin
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend macros $pin
    }
  }
}

# Late arrival of the rising edge at a pin, in ns after the edge at the clock's source
set clock [lindex [get_clocks $clock_name] 0]
set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
proc late_arrival {pin corner} {
  global clock_name edge
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock report: no arrival of $clock_name at [get_full_name $pin] ($corner)"
  }
  expr {$late - $edge}
}

set out [open $report_file w]
puts $out "clock $clock_name, [llength $registers] register and [llength $macros] macro clock pins, database [file tail $::env(CLOCK_DB)]"
puts $out "$parasitics extraction: [expr {[llength $spef_files] ? [join $spef_files {, }] : {placement estimate}}]"
puts $out [format "%-6s %-10s %-10s %-10s %-10s %s" corner insertion earliest skew macros latest_pin]
set failed 0
if {[llength $registers] == 0 || [llength $macros] == 0} {
  puts $out "FAIL no register or no macro clock pin found"
  set failed 1
}
foreach corner {slow fast} {
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set macro_arrivals {}
  foreach pin [concat $registers $macros] {
    set arrival [late_arrival $pin $corner]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} { set earliest $arrival }
    if {$pin in $macros} { lappend macro_arrivals [format %.3f $arrival] }
  }
  set skew [expr {$latest - $earliest}]
  set macro_span "[tcl::mathfunc::min {*}$macro_arrivals]..[tcl::mathfunc::max {*}$macro_arrivals]"
  puts $out [format "%-6s %-10.3f %-10.3f %-10.3f %-10s %s" $corner $latest $earliest $skew $macro_span $latest_pin]
  if {$corner eq "slow"} {
    set slow_insertion $latest
    set slow_skew $skew
  }
}

# Bounds hold at the slow corner
if {$slow_insertion > $max_insertion} {
  puts $out [format "FAIL insertion delay %.3f ns over %.3f ns, slow corner, %s extraction" $slow_insertion $max_insertion $parasitics]
  set failed 1
} else {
  puts $out [format "PASS insertion delay %.3f ns within %.3f ns, slow corner, %s extraction" $slow_insertion $max_insertion $parasitics]
}
if {$slow_skew > $max_skew} {
  puts $out [format "FAIL skew %.3f ns over %.3f ns, slow corner, %s extraction" $slow_skew $max_skew $parasitics]
  set failed 1
} else {
  puts $out [format "PASS skew %.3f ns within %.3f ns, slow corner, %s extraction" $slow_skew $max_skew $parasitics]
}
close $out
exit $failed
