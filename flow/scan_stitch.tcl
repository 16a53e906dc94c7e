# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_masters [dict create rise DLLx1_ASAP7_75t_R fall DHLx1_ASAP7_75t_R]
set port_buffer_master BUFx4_ASAP7_75t_L

# Return the output iterm that drives a net, or NULL.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net up through buffers, inverters and clock gates to the
# cell or port that roots its tree in shift.
proc scan_clock_root {net} {
  global scan_root_cache
  set start [$net getName]
  if {[info exists scan_root_cache($start)]} {
    return $scan_root_cache($start)
  }
  set root unknown
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        set root port:[[lindex $bterms 0] getName]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set scan_root_cache($start) $root
  return $root
}

# Return the flop whose QN drives a net, through up to two buffers or
# inverters, or NULL.
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_center {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# collect scan flops by clock tree and edge
array unset ::scan_root_cache
set items [dict create]
set flop_key [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set root [scan_clock_root $clock_net]
  set key [list $root [expr {$edge eq "H" ? "rise" : "fall"}]]
  dict set flop_key [$inst getName] $key
  dict incr roots $root
}
puts "scan stitch: [dict size $flop_key] scan flops on [dict size $roots] clock trees"

# Return the port that drives a net through buffers, or an empty string.
proc scan_source_port {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Name each tree by its clock mux. Every tree must be reached by scan_clk,
# because a flop on another tree does not shift.
set tree_name [dict create]
dict for {root flops} $roots {
  set inst [$block findInst $root]
  set fed 0
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
          && [scan_source_port [$iterm getNet]] eq "scan_clk"} {
        set fed 1
      }
    }
  }
  if {!$fed} {
    error "scan stitch: $flops scan flops on tree $root, which scan_clk does not reach"
  }
  set name $root
  foreach {pattern clock} {u_link_mux clk_link u_sw_mux clk_sw u_rb_mux clk_rb u_pclk_mux pclk} {
    if {[string match *${pattern}* $root]} {
      set name $clock
    }
  }
  dict set tree_name $root $name
  puts "scan stitch: tree $name ($root) has $flops scan flops"
}

# Keep each synchronizer's stages together and in order, first stage
# first, so that a first stage only ever feeds its own next stage and a
# chain never ends on it.
set successor [dict create]
set has_predecessor [dict create]
foreach name [dict keys $flop_key] {
  if {![regexp {^(.*_sync)\.} $name -> prefix]} continue
  set inst [$block findInst $name]
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  set source_name [$source getName]
  if {[string first $prefix. $source_name] == 0} {
    dict set successor $source_name $name
    dict set has_predecessor $name 1
  }
}
set sequences 0
foreach name [dict keys $flop_key] {
  if {[dict exists $has_predecessor $name]} continue
  set members [list $name]
  while {[dict exists $successor [lindex $members end]]} {
    lappend members [dict get $successor [lindex $members end]]
  }
  if {[llength $members] > 1} {
    incr sequences
  }
  set key [dict get $flop_key $name]
  lassign [scan_center [$block findInst $name]] x y
  dict lappend items $key [list $x $y $members]
}
puts "scan stitch: $sequences synchronizer sequences kept in stage order"

# Order the groups: falling-edge flops ahead of rising-edge ones, so no
# flop captures on the falling edge of the cycle in which its source
# launched, then trees from west to east by their mean x.
set group_order {}
dict for {key list} $items {
  set sum 0.0
  set weight 0
  foreach item $list {
    set sum [expr {$sum + [lindex $item 0] * [llength [lindex $item 2]]}]
    incr weight [llength [lindex $item 2]]
  }
  lappend group_order [list $key [expr {[lindex $key 1] eq "fall" ? 0 : 1}] [expr {$sum / $weight}] $weight]
}
set group_order [lsort -real -index 2 $group_order]
set group_order [lsort -integer -index 1 $group_order]

# Cut the groups, laid end to end, into chains of equal length.
set total 0
foreach group $group_order {
  incr total [lindex $group 3]
}
set chain_length [expr {int(ceil(double($total) / $chain_count))}]
puts "scan stitch: $total flops in $chain_count chains of at most $chain_length"

# Order one portion of a chain, the items of a group that fall in one
# vertical stripe, down and up an even number of columns, so that it starts
# and ends at the top, near the scan pins on the north edge.
proc scan_serpentine {list west_to_east} {
  set xs [lmap item $list {lindex $item 0}]
  set ys [lmap item $list {lindex $item 1}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x1, 0.1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 0.1)}]

  # A column of sqrt(3 A / n) balances the runs against the zigzag.
  set column_width [expr {sqrt(3.0 * $width * $height / [llength $list])}]
  set columns [expr {max(2, 2 * round($width / $column_width / 2.0))}]
  set buckets [lrepeat $columns {}]
  foreach item $list {
    set column [expr {min($columns - 1, int(([lindex $item 0] - $x1) / $width * $columns))}]
    if {!$west_to_east} {
      set column [expr {$columns - 1 - $column}]
    }
    lset buckets $column end+1 $item
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [lindex $buckets $column]]
  }
  return $order
}

# Fill the chains group by group, alternating the direction of travel so
# that a chain that passes from one group to the next joins them on the
# same side of the die.
set chains [lrepeat $chain_count {}]
set chain 0
set filled 0
set west_to_east 1
foreach group $group_order {
  set key [lindex $group 0]
  set list [lsort -real [expr {$west_to_east ? "-increasing" : "-decreasing"}] -index 0 [dict get $items $key]]
  set next 0
  while {$next < [llength $list]} {
    set room [expr {$chain == $chain_count - 1 ? $total : $chain_length - $filled}]
    set portion {}
    set weight 0
    while {$next < [llength $list] && $weight < $room} {
      set item [lindex $list $next]
      lappend portion $item
      incr weight [llength [lindex $item 2]]
      incr next
    }
    foreach item [scan_serpentine $portion $west_to_east] {
      foreach member [lindex $item 2] {
        lset chains $chain end+1 [list $member $key]
      }
    }
    incr filled $weight
    if {$filled >= $chain_length && $chain < $chain_count - 1} {
      incr chain
      set filled 0
    }
  }
  set west_to_east [expr {!$west_to_east}]
}

# Match chains to scan pin pairs by their order along the north edge.
proc scan_pin_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set chain_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [$block findInst [lindex $chains $chain 0 0]]
  set last [$block findInst [lindex $chains $chain end 0]]
  lappend chain_x [list $chain [expr {([lindex [scan_center $first] 0] + [lindex [scan_center $last] 0]) / 2}]]
}
set pin_x {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend pin_x [list $index [scan_pin_x $block scan_in\[$index\]]]
}
set pin_of [dict create]
foreach chain_entry [lsort -real -index 1 $chain_x] pin_entry [lsort -real -index 1 $pin_x] {
  dict set pin_of [lindex $chain_entry 0] [lindex $pin_entry 0]
}

# Place a new cell at a point in microns, inside the core, for the
# detailed placer to legalize.
proc scan_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set px [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x * $dbu)))}]
  set py [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y * $dbu)))}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

proc scan_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "scan stitch: net $name exists already"
  }
  return $net
}

# Return the net that feeds a chain from its scan_in pin, through an input
# buffer placed at the pin.
proc scan_input {index buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_in\[$index\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net scan_in\[$index\]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    error "scan stitch: scan_in\[$index\] already has [llength $loads] loads"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_in_buffer_$index]
  set output [scan_new_net scan_in_buffered_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  scan_place $buffer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 2.0}]
  return $output
}

# Drive a scan_out pin from a chain's last output, in place of the tie
# that held it low, reusing the pin's output buffer where there is one.
proc scan_output {index net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$index\]]
  set port_net [$bterm getNet]
  set driver [scan_driver $port_net]
  if {$driver eq "NULL"} {
    error "scan stitch: scan_out\[$index\] has no driver"
  }
  set inst [$driver getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
  } else {
    set tie_net $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$index]
    $bterm disconnect
    $bterm connect [set output [scan_new_net scan_out_buffered_$index]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    scan_place $buffer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 2.0}]
  }
  set tie [scan_driver $tie_net]
  if {$tie eq "NULL" || ![regexp {^TIELO} [[[$tie getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$index\] was not tied low"
  }

  # remove the tie once it drives nothing
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# Stitch each chain: SI from the previous output, a lockup latch clocked
# by the source tree wherever the chain changes tree, and the last output
# to scan_out.
set report_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set report [open $report_file w]
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [dict get $pin_of $chain]
  set elements [lindex $chains $chain]
  set previous_net [scan_input $index $port_buffer_master]
  set previous_key {}
  set previous_inst NULL
  set lockups 0
  set wire 0.0
  set lines {}
  set trees {}
  foreach element $elements {
    lassign $element name key
    set inst [$block findInst $name]
    lassign $key root edge
    if {$previous_inst ne "NULL"} {
      lassign [scan_center $previous_inst] x1 y1
      lassign [scan_center $inst] x2 y2
      set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    }

    # A falling-edge source already gives half a cycle to a rising-edge
    # capture, so only same-edge tree changes get a latch.
    if {$previous_key ne "" && [lindex $previous_key 0] ne $root \
        && !([lindex $previous_key 1] eq "fall" && $edge eq "rise")} {
      set source_edge [lindex $previous_key 1]
      set latch [odb::dbInst_create $block [$db findMaster [dict get $lockup_masters $source_edge]] \
        scan_lockup_${index}_$lockups]
      set latch_output [scan_new_net scan_lockup_${index}_${lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      scan_place $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      lappend lines "$index [llength $lines] lockup [$latch getName]"
      set previous_net $latch_output
      incr lockups
    }
    set scan_input_pin [$inst findITerm SI]
    $scan_input_pin disconnect
    $scan_input_pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [scan_new_net ${name}_scan_out]
      [$inst findITerm QN] connect $previous_net
    }
    lappend lines "$index [llength $lines] flop $name"
    if {[lindex $trees end] ne [dict get $tree_name $root]} {
      lappend trees [dict get $tree_name $root]
    }
    set previous_key $key
    set previous_inst $inst
  }
  scan_output $index $previous_net $port_buffer_master
  puts $report "chain $index [llength $elements] $lockups"
  puts $report [join $lines \n]
  incr lockup_total $lockups
  puts [format "scan stitch: chain %2d scan_in\[%d\] to scan_out\[%d\], %d flops, %d lockups, %.0f um, trees %s" \
    $index $index $index [llength $elements] $lockups $wire [join $trees " "]]
}
close $report

set lengths [lmap chain $chains {llength $chain}]
puts [format "scan stitch: %d chains, %d to %d flops, %d lockup latches, order in %s" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockup_total $report_file]
