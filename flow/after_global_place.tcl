# Repair may size and move the scan_en tree's buffers again
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Input buffers back at their pins
# Global placement pulls each port buffer toward its loads, so the chip would drive the wire
# in between (258 fF on scan_in[8]). Each goes back beside its pin, and stays there untouched,
# since timing repair would otherwise replace it by buffers further in. Legalization follows.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set longest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue

  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  set longest [expr {max($longest, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr moved
}
utl::info FLW 915 [format "input buffers: %d moved to their pins, the farthest by %.0f um" $moved $longest]
