# Wire RC by corner, as sign-off extracts it: the platform's values with capacitance scaled by
# 1.12 at the slow corner and by 0.88 at the fast one. With the platform's single set, repair
# saw 12% less capacitance than sign-off, and long nets on small drivers missed setup by 0.55 ns.

set rc_file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set capacitance_scale {slow 1.12 fast 0.88}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [dict keys $capacitance_scale]}]

foreach corner $corners {
  set scale [dict get $capacitance_scale $corner]
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} continue
    set at [lsearch -exact $options -capacitance]
    if {$at >= 0} {
      lset options [expr {$at + 1}] [expr {[lindex $options [expr {$at + 1}]] * $scale}]
    }
    $command {*}$options -corner $corner
  }
}
