# Scan swap and chain stitching

proc scan_twins {} {
  dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in [dict values [scan_twins]]}
}

# The master's pins differ, so each flop is rebuilt under its own name with the same nets.
proc swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set twins [scan_twins]
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr count
  }
  utl::info FLW 910 "scan: $count flops swapped for their scan twins"
}

# Walks from a clock pin back through clock gates and buffers to the clock port.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set iterm $gate_clock
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set iterm [lindex $inputs 0]
  }
}

proc is_first_stage {inst} {
  string match {*sync_*first_stage*} [$inst getName]
}

# Orders flops along a snake through horizontal strips, then cuts the order into equal chains.
proc chains_by_location {flops count strip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * $dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set chains {}
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lmap item [lrange $ordered $first $last] { lindex $item 2 }]
    # A chain must not end on a synchronizer's first stage: move it up one place.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [is_first_stage [lindex $members $end]]} {
      set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
      incr end -1
    }
    lappend chains $members
  }
  return $chains
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $q getNet
}

proc stitch_chain {members index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low until now; the tie goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie eq "NULL" || [llength [$tie getBTerms]]} return
  foreach pin [$tie getITerms] {
    if {[$pin isInputSignal]} return
  }
  foreach pin [$tie getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $tie
}

# Splits sinks {x y iterm} by halves along the longer side until each group fits one buffer.
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]
}

# scan_en reaches every flop and clock gate: build a buffer tree by location, fanout 8 at most.
proc buffer_scan_enable {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]
  set buffer [$db findMaster sg13g2_buf_4]
  set sinks {}
  foreach pin [$root getITerms] {
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $x $y $pin]
  }
  set level 0
  set created 0
  while {[llength $sinks] > 8} {
    set next {}
    set group_index 0
    foreach group [split_by_location $sinks 8] {
      set name "${level}_${group_index}"
      set inst [odb::dbInst_create $block $buffer "scan_en_buffer_$name"]
      set net [odb::dbNet_create $block "scan_en_$name"]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $net
      foreach sink $group {
        set pin [lindex $sink 2]
        $pin disconnect
        $pin connect $net
      }
      [$inst findITerm A] connect $root
      lappend next [list $x $y [$inst findITerm A]]
      incr group_index
      incr created
    }
    set sinks $next
    incr level
  }
  utl::info FLW 912 "scan: scan_en tree of $created buffers in $level levels"
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      utl::error FLW 911 "scan: [$inst getName] is clocked from '$port', not from clk or ring_clk"
    }
    dict lappend domains $port $inst
  }

  # Chains 0 to 7 on clk, chain 8 on ring_clk; scan_in and scan_out bits follow the chain's index.
  set index 0
  foreach {port count} [list clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)] {
    foreach members [chains_by_location [dict get $domains $port] $count $::env(SCAN_STRIP)] {
      stitch_chain $members $index
      utl::info FLW 913 "scan: chain $index on $port, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
      incr index
    }
  }
  buffer_scan_enable
  global_connect
}

# Hook of both steps: after the floorplan nothing is placed yet, so the flops are swapped;
# after the first global placement they are stitched.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst] && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} {
  stitch_scan_chains
} else {
  swap_flops
}
