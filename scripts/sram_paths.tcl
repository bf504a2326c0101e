# Read paths of the SRAMs, from each macro's clock pin to its wrapper's output register, at the
# slow corner with the extracted parasitics of the routed block

foreach library $::env(SRAM_SLOW_LIBERTY) {
  read_liberty $library
}
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

set out [open $::env(SRAM_REPORT) w]
puts $out "SRAM read paths, slow corner, parasitics [file tail $::env(SRAM_SPEF)]"
puts $out [format "%-12s %-10s %-10s %s" wrapper arrival slack endpoint]
set found 0
foreach macro [get_cells -hierarchical *u_macro] {
  set wrapper [string range [get_full_name $macro] 0 end-8]
  set paths [find_timing_paths -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] \
    -to [get_cells $wrapper.read_data*]]
  if {[llength $paths] == 0} {
    puts $out "FAIL $wrapper: no read path found"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-12s %-10.3f %-10.3f %s" $wrapper [get_property $path arrival] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  incr found
}
close $out
exit [expr {$found == 8 ? 0 : 1}]
