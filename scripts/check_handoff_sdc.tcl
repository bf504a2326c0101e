# A hand-off SDC read on its own: the handed-off netlist and SPEF, the kit's views, nothing else

proc verdict {sdc failures} {
  if {[llength $failures]} {
    foreach failure $failures { puts "  $failure" }
    puts "HANDOFF SDC FAIL $sdc ([llength $failures] problems)"
    exit 1
  }
  puts "HANDOFF SDC PASS $sdc"
  exit 0
}

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "(none)"}]
set failures {}

# The only commands a chip team's timer is expected to know
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
}

if {[catch {
  foreach name {CHECK_SDC CHECK_NETLIST CHECK_SPEF CHECK_LEF CHECK_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  foreach file [list $::env(CHECK_SDC) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) {*}$::env(CHECK_LEF) {*}$::env(CHECK_LIBERTY)] {
    if {![file isfile $file] || [file size $file] == 0} { error "missing or empty: $file" }
  }

  # Commands in the file
  set file [open $::env(CHECK_SDC)]
  set pending ""
  set count 0
  foreach line [split [read $file] "\n"] {
    if {$pending eq "" && ([string trim $line] eq "" || [string match "#*" [string trimleft $line]])} continue
    append pending $line "\n"
    if {![info complete $pending]} continue
    regexp {^\s*(\S+)} $pending -> command
    if {$command ni $sdc_commands} { lappend failures "not an SDC constraint: [string trim $pending]" }
    incr count
    set pending ""
  }
  close $file
  if {$pending ne ""} { lappend failures "incomplete last command" }
  if {$count == 0} { lappend failures "no constraints in the file" }

  # Design
  foreach lef $::env(CHECK_LEF) { read_lef $lef }
  foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
  read_verilog $::env(CHECK_NETLIST)
  link_design mud_top

  # The SPEF's warnings are counted, not judged: they concern the netlist, not the constraints.
  with_output_to_variable messages { read_spef $::env(CHECK_SPEF) }
  set spef_warnings [regexp -all -line -nocase {^.*warning.*$} $messages]
  if {$spef_warnings} {
    regexp -line -nocase {^.*warning.*$} $messages first
    puts "note: read_spef gave $spef_warnings warnings, the first: $first"
  }

  # Any warning while reading is an unmatched object or a command the timer did not take.
  if {[catch {with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }} error]} {
    lappend failures "read_sdc stopped: $error"
  } else {
    foreach line [split $messages "\n"] {
      if {[regexp -nocase {warning|error} $line]} { lappend failures "read_sdc: $line" }
    }
  }
  if {![llength [all_clocks]]} { lappend failures "no clocks" }

  # Reference pins and other pins must be leaf pins of the flat netlist.
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} { lappend failures "hierarchical instance [get_full_name $cell]" }
  }

  with_output_to_variable report { check_setup -verbose }
  with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
  set report [string trim "$report\n$unconstrained"]
  if {$report ne ""} {
    foreach line [lrange [split $report "\n"] 0 5] { lappend failures "check_setup: $line" }
  }
  puts "$count constraints, [llength [all_clocks]] clocks, check_setup [expr {$report eq "" ? "clean" : "not clean"}]"
} error]} {
  lappend failures "check could not run: $error"
}

verdict $sdc $failures
