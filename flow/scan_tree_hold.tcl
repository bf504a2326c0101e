# The scan_en tree's buffers stay through the buffer removal of timing-driven placement
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 914 "scan: $held scan_en buffers held for global placement"
