# Pins by edge: ports west in the front band, soft outputs east, ring north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set sample_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight] / double($dbu)}]
set wide_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth] / double($dbu)}]

proc edge_span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# West edge, front band, south to north: clock, samples, tracking, reset and scan
set band_bottom [expr {$core_bottom + $sample_height + $::env(MACRO_HALO)}]
set band_top [expr {$core_bottom + $sample_height + $::env(FRONT_BAND) - $::env(MACRO_HALO)}]
set band_step [expr {($band_top - $band_bottom) / 10.0}]
set_io_pin_constraint -pin_names clk -region [edge_span left $band_bottom [expr {$band_bottom + 2}]]
set_io_pin_constraint -pin_names {smp_valid smp_ready smp_i[*] smp_q[*]} \
  -region [edge_span left [expr {$band_bottom + 2}] [expr {$band_bottom + 2 * $band_step}]]
set_io_pin_constraint -pin_names {trk_valid trk_ready trk_user[*] trk_code[*] trk_delay[*] trk_slip[*]} \
  -region [edge_span left [expr {$band_bottom + 2 * $band_step}] [expr {$band_bottom + 8 * $band_step}]]
set_io_pin_constraint -pin_names {rst_n scan_en scan_mode scan_in[*] scan_out[*]} \
  -region [edge_span left [expr {$band_bottom + 8 * $band_step}] $band_top]

# East edge, southeast corner, which row S leaves free
set_io_pin_constraint -pin_names {soft_valid soft_ready soft_user[*] soft_i[*] soft_q[*] soft_erasure soft_slip[*]} \
  -region [edge_span right [expr {$core_bottom + 10}] [expr {$core_bottom + $sample_height}]]

# North edge, northwest corner, west of row N
set corner_end [expr {$die_right - 2 * $wide_width - $::env(MACRO_GAP) - $::env(MACRO_HALO)}]
set_io_pin_constraint -pin_names ring_clk -region [edge_span top [expr {$die_left + 10}] [expr {$die_left + 12}]]
set_io_pin_constraint -pin_names {ring_rst_n ring_in_valid ring_in_ready ring_in_data[*] ring_in_node[*] ring_out_valid ring_out_ready ring_out_data[*]} \
  -region [edge_span top [expr {$die_left + 12}] $corner_end]
