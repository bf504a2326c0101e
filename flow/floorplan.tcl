# Macro rows of mud_top, placed from the core's edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)

proc find_macro {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# R0 faces the pins (one long edge) south, MX faces them north
proc place_row_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set sample0 [find_macro u_sample0 RM_IHPSG13_2P_512x32_c2_bm_bist]
set sample1 [find_macro u_sample1 RM_IHPSG13_2P_512x32_c2_bm_bist]
set code [find_macro u_code RM_IHPSG13_1P_256x64_c2_bm_bist]
set factor0 [find_macro u_factor0 RM_IHPSG13_1P_256x64_c2_bm_bist]
set factor1 [find_macro u_factor1 RM_IHPSG13_1P_256x64_c2_bm_bist]
set vector [find_macro u_vector RM_IHPSG13_1P_256x48_c2_bm_bist]
set corr0 [find_macro u_corr0 RM_IHPSG13_1P_256x64_c2_bm_bist]
set corr1 [find_macro u_corr1 RM_IHPSG13_1P_256x64_c2_bm_bist]
lassign [macro_size $sample0] sample_width sample_height
lassign [macro_size $code] wide_width wide_height
lassign [macro_size $vector] vector_width vector_height

# Row S: sample stores on the south edge, pins north to the front band
set row_s_top [expr {$core_bottom + $sample_height}]
place_row_macro $sample0 $core_left $core_bottom MX
set sample1_left [snap [expr {$core_left + $sample_width + $::env(MACRO_GAP)}] $site_width]
place_row_macro $sample1 $sample1_left $core_bottom MX

# Rows C and M: two back-to-back pairs above the front band, lower macro pins south, upper pins north.
# A row stays free between the two macros of a pair. The 256x48 and 256x64 macros place their
# Metal4 supply pins at different x, so abutting edges short VDD to VSS.
set pair_bottom [snap [expr {$row_s_top + $::env(FRONT_BAND)}] $row_height]
set pair_middle [expr {$pair_bottom + $wide_height + $::env(PAIR_GAP)}]
set pair_top [expr {$pair_middle + $wide_height}]
place_row_macro $code $core_left $pair_bottom R0
place_row_macro $factor0 $core_left $pair_middle MX
set centre_left [snap [expr {$core_left + $wide_width + $::env(WEST_CHANNEL)}] $site_width]
place_row_macro $vector $centre_left $pair_bottom R0
place_row_macro $factor1 $centre_left $pair_middle MX

# Row N: correlation stores on the north edge, flush east, pins south to the compute band
set row_n_bottom [expr {$core_top - $wide_height}]
set corr1_left [expr {$core_right - $wide_width}]
set corr0_left [snap [expr {$corr1_left - $::env(MACRO_GAP) - $wide_width}] $site_width]
place_row_macro $corr1 $corr1_left $row_n_bottom R0
place_row_macro $corr0 $corr0_left $row_n_bottom R0

# Halos: no rows within MACRO_HALO of a macro, so that no cell and no stray rail lies there
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels between macros stay free for the router. The placer keeps out of soft
# blockages, while legalization and repair may still use them.
set sample_channel [list [expr {$core_left + $sample_width}] $core_bottom $sample1_left $row_s_top]
set west_channel [list [expr {$core_left + $wide_width}] $pair_bottom $centre_left $pair_top]
set north_channel [list [expr {$corr0_left + $wide_width}] $row_n_bottom $corr1_left $core_top]
foreach channel [list $sample_channel $west_channel $north_channel] {
  create_blockage -region $channel -soft
}
