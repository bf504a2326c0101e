# Repair may size and move the scan_en tree's buffers again
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
