# Hand-off netlist from the final database, which the GDS and the SPEF also come from

foreach name {HANDOFF_DB HANDOFF_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_netlist: $name is not set" }
}
read_db $::env(HANDOFF_DB)

# Cells with supply pins alone (fill, decap) are left out. Antenna diodes have a signal pin, so
# they stay, as they are in the layout and the SPEF.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend supply_only [$master getName] }
  }
}
write_verilog -remove_cells $supply_only $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST), without [llength $supply_only] supply-only masters"
