# Stand-alone SDC of one mode, resolved on the routed database

foreach name {HANDOFF_DB HANDOFF_SLOW_SPEF HANDOFF_FAST_SPEF HANDOFF_SOURCE_SDC HANDOFF_SDC HANDOFF_HEADER HANDOFF_SLOW_LIBERTY HANDOFF_FAST_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_sdc: $name is not set" }
}

# Design at both corners, with sign-off's extraction of each
define_corners slow fast
foreach library $::env(HANDOFF_SLOW_LIBERTY) { read_liberty -corner slow $library }
foreach library $::env(HANDOFF_FAST_LIBERTY) { read_liberty -corner fast $library }
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# The port budgets follow the built tree, so the mode SDC measures it on this database.
set ::clock_tree_built 1

set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
}
# Commands that must keep their reason beside them
set reasoned_commands {set_case_analysis set_clock_groups set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}
set setup_commands {set if source}

set object_commands {Port get_ports Pin get_pins Clock get_clocks Net get_nets Instance get_cells}

# A warning in a command usually means a pattern that matched nothing.
proc complain {text messages} {
  if {[regexp -nocase {warning|error} $messages]} { error "handoff_sdc: `$text` reported:\n$messages" }
}

proc number_word {word} {
  if {[string is integer -strict $word] || ![string is double -strict $word]} { return $word }
  set text [string trimright [format %.4f $word] 0]
  if {[string index $text end] eq "."} { append text 0 }
  return $text
}

# Bus bits go back to NAME[*] where every bit of the bus is in the list.
proc port_patterns {names} {
  set patterns {}
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend patterns $name
    }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return $patterns
}

# Names go in one pair of braces, so that a bus bit reads as it does in the netlist.
proc name_list {names} {
  if {[llength $names] == 1 && [lindex $names 0] eq [list [lindex $names 0]]} { return [lindex $names 0] }
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} { return [list $names] }
  }
  return "{[join $names]}"
}

proc object_word {objects} {
  set groups {}
  foreach object $objects {
    dict lappend groups [sta::object_type $object] [get_full_name $object]
  }
  set parts {}
  dict for {type names} $groups {
    if {![dict exists $::object_commands $type]} { error "handoff_sdc: cannot name an object of type $type" }
    if {$type eq "Port"} { set names [port_patterns $names] }
    lappend parts "\[[dict get $::object_commands $type] [name_list [lsort -dictionary -unique $names]]\]"
  }
  if {[llength $parts] == 1} { return [lindex $parts 0] }
  return "\[list [join $parts]\]"
}

proc is_object_list {word} {
  if {$word eq "" || [catch {llength $word}]} { return 0 }
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} { return 0 }
  }
  return 1
}

proc resolve_word {word} {
  if {$word eq ""} { error "handoff_sdc: an argument is empty, so a pattern matched nothing" }
  if {[is_object_list $word]} { return [object_word $word] }
  set word [number_word $word]
  if {[llength $word] != 1 || [lindex $word 0] ne $word} { return [list $word] }
  return $word
}

# Source SDC as items: comments, blank lines and whole commands
set source_file [open $::env(HANDOFF_SOURCE_SDC)]
set source_lines [split [read $source_file] "\n"]
close $source_file

set items {}
set pending ""
foreach line $source_lines {
  if {$pending eq ""} {
    if {[string trim $line] eq ""} { lappend items [list blank ""]; continue }
    if {[string match "#*" [string trimleft $line]]} { lappend items [list comment $line]; continue }
  }
  append pending $line "\n"
  if {[info complete $pending]} {
    lappend items [list command [string trim $pending]]
    set pending ""
  }
}
if {$pending ne ""} { error "handoff_sdc: the last command of $::env(HANDOFF_SOURCE_SDC) is incomplete" }

# Each constraint is run, and written again with its arguments as the session saw them
# A paragraph whose commands all vanish, such as the port budgets' set-up, joins the next one
# with its comments.
set output {}
set reasoned 0
set commands 0
set written 0
foreach item $items {
  lassign $item kind text
  if {$kind eq "blank"} {
    if {($written || !$commands) && [llength $output] && [lindex $output end] ne ""} { lappend output "" }
    set reasoned 0
    set commands 0
    set written 0
    continue
  }
  if {$kind eq "comment"} {
    # The hand-off SDC is this kit's alone.
    if {[regexp -nocase {sky130} $text]} { error "handoff_sdc: a comment names the other kit: $text" }
    set reasoned 1
    lappend output $text
    continue
  }
  incr commands

  regexp {^(\S+)(.*)$} $text -> command arguments
  if {$command in $setup_commands} {
    with_output_to_variable messages { uplevel #0 $text }
    complain $text $messages
    continue
  }
  if {$command ni $constraint_commands} { error "handoff_sdc: no stand-alone form for `$command`" }
  if {$command in $reasoned_commands && !$reasoned} { error "handoff_sdc: `$text` has no reason above it" }

  with_output_to_variable messages {
    set words [uplevel #0 "list $arguments"]
    uplevel #0 $text
  }
  complain $text $messages
  lappend output [join [concat $command [lmap word $words { resolve_word $word }]]]
  incr written

  # The tree is built, so every clock on a port is propagated.
  if {$command eq "create_clock"} {
    set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
    set_propagated_clock [get_clocks $name]
    lappend output "set_propagated_clock \[get_clocks [list $name]\]"
  }
}
while {[llength $output] && [lindex $output end] eq ""} { set output [lrange $output 0 end-1] }

set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "# $::env(HANDOFF_HEADER)"
puts $sdc [join $output "\n"]
close $sdc
puts "handoff_sdc: wrote $::env(HANDOFF_SDC) from $::env(HANDOFF_SOURCE_SDC)"
