# Repair may size and move the scan_en tree's buffers again
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Input buffers at their pins
# Global placement pulls each port buffer toward its loads, so the chip would drive the wire
# in between (258 fF on scan_in[8]). Each goes back beside its pin, and stays there untouched,
# since timing repair would otherwise replace it by buffers further in. Inputs that got no port
# buffer (scan_mode under case analysis, scan_en ahead of its tree) get one there. Legalization
# follows.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
}

set moved 0
set added {}
set longest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set longest [expr {max($longest, [place_at_pin $inst $bterm])}]
    incr moved
    continue
  }

  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $pin_buffer "pin_buffer_$name"]
  set inner [odb::dbNet_create $block "pin_buffer_${name}_out"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  place_at_pin $buffer $bterm
  lappend added [$bterm getName]
}
# The new buffers join the supply nets as every other cell has.
global_connect

utl::info FLW 915 [format "input buffers: %d moved to their pins, the farthest by %.0f um; added at %s" \
  $moved $longest [join $added ", "]]
