# Usakos-LLR clock trees

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx12_ASAP7_75t_L
set fast_buffer BUFx12_ASAP7_75t_SL
set gate_master ICGx4_ASAP7_75t_L
set mux_master AO22x2_ASAP7_75t_L

# Estimate clock wires on M5, whose resistance is under half the
# platform's clock figure.
set_wire_rc -clock -layer M5

# find the clock muxes and the clock port nets
set link_port [[$block findBTerm clk_link] getNet]
set pclk_port [[$block findBTerm pclk] getNet]
foreach inst [$block getInsts] {
  if {[regexp {u_(link|sw|rb|pclk)_mux\.u_cell$} [$inst getName] -> which]} {
    set mux_cell($which) $inst
    set mux($which) [[$inst findITerm Y] getNet]
  }
}
foreach which {link sw rb pclk} {
  if {![info exists mux($which)]} {
    error "cts: no u_${which}_mux clock mux"
  }
}

# Take the divider flops off the clk_link port net and the SRAM clock pins
# off clk_rb. The tree builder would otherwise delay the divider to the
# depth of the clk_link tree, and clock the SRAMs from the tree that feeds
# the clock gates, well ahead of their registers.
set divider {}
foreach iterm [$link_port getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    lappend divider $iterm
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $mux(rb)} {
      error "cts: [$inst getName] is not clocked by clk_rb"
    }
    lappend srams $iterm
  }
}
foreach iterm [concat $divider $srams] {
  $iterm disconnect
}
puts "cts: [llength $divider] divider flops and [llength $srams] SRAM clock pins held off the trees"

# Put the clock muxes and the clock gates in LVT, and the gates at x4.
# Each gate drives a tree of up to 516 flops, and the x1 that the RTL names
# gave its first buffer a 90 ps slew.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $gate_master]
    incr gates
  }
}
foreach which {link sw rb pclk} {
  $mux_cell($which) swapMaster [$db findMaster $mux_master]
}
puts "cts: $gates clock gates set to $gate_master, clock muxes to $mux_master"

# Hold the clock muxes where they were placed, under the clock pins. The
# tree builder would otherwise move each to the middle of its sinks, and
# the port and the divider would then drive 100 um of wire to reach it.
foreach which {link sw rb pclk} {
  $mux_cell($which) setPlacementStatus FIRM
}

# Build every tree, gated branches balanced with their own. Buffers every
# 100 um took two levels off the stock trees. The settings stay in force
# for the flow's own call after this hook.
set_cts_config -buf_list $tree_buffer -root_buf $tree_buffer
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100

# Clock the divider straight from the port, as the first sink of the
# link clock.
foreach iterm $divider {
  $iterm connect $link_port
}

# Drive the trunk from each mux to its tree's root buffer, near the middle
# of its sinks, with a tree buffer at the mux. The mux alone takes over
# 80 ps to charge that wire at the slow corner.
foreach which {link sw rb pclk} {
  $mux_cell($which) setPlacementStatus PLACED
  lassign [$mux_cell($which) getLocation] x y
  insert_buffer -buffer_cell $tree_buffer -net [get_nets [$mux($which) getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_entry_$which
}
set_propagated_clock [all_clocks]

# Return the late arrival, in ps, at a pin.
proc cts_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Return the mean late arrival, in ps, at the register clock pins of a
# clock, leaving out the divider on the clk_link port. The estimate is
# made again first, so that new and swapped cells count.
proc cts_mean_arrival {clock port_net} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Return the buffers of a tree by depth from its root net. With gates set,
# look through clock gates; without, stop at them.
proc cts_tree_levels {root gates} {
  set levels {}
  set nets [list $root]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend level $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$gates && [string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
  return $levels
}

# Hang each SRAM on the ungated clk_rb tree, through a chain of tree
# buffers at its clock pin, long enough that it sees the mean arrival of
# the clk_rb registers. It starts from the nearest buffer whose output is
# early enough, usually one that feeds the word clock gates.
set stage_delay 25.0
set last_stage_delay 38.0
set rb_mean [cts_mean_arrival clk_rb $link_port]
set sources {}
foreach level [cts_tree_levels $mux(rb) 0] {
  foreach inst $level {
    lappend sources [list $inst [cts_arrival [$inst getName]/Y]]
  }
}
set count 0
foreach iterm $srams {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set distance 0
  foreach source $sources {
    lassign $source inst arrival
    if {$arrival > $rb_mean - $last_stage_delay} continue
    lassign [$inst getLocation] source_x source_y
    set d [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$best eq "NULL" || $d < $distance} {
      set best $inst
      set best_arrival $arrival
      set distance $d
    }
  }
  if {$best eq "NULL"} {
    error "cts: no clk_rb buffer early enough for [[$iterm getInst] getName]"
  }
  set stages [expr {1 + max(0, round(($rb_mean - $last_stage_delay - $best_arrival) / $stage_delay))}]
  set net [[$best findITerm Y] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] sram_clock_buffer_${count}_$stage]
    set output [odb::dbNet_create $block sram_clock_${count}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
  puts [format "cts: %s hung on %s, %.1f um away, through %d buffers" [[$iterm getInst] getName] \
    [$best getName] [expr {double($distance) / $dbu}] $stages]
  incr count
}

# Bring each divided tree, divider included, to the mean arrival of
# clk_link. The planned 40 ps later arrival put the slow-corner crossings
# at 90 ps, because the spread within clk_link is 70 ps. A divided tree
# that is early gets buffers at its root. One that is late has its levels
# swapped to SLVT from the root down, which shortens it without moving its
# sinks apart, as long as a swap brings it nearer.
set offset 0.0
set tolerance 10.0
set link_mean [cts_mean_arrival clk_link $link_port]
set target [expr {$link_mean + $offset}]
puts [format "cts: clk_link mean arrival %.1f ps, divided trees aimed at %.1f ps" $link_mean $target]
foreach which {sw rb} {
  set mean [cts_mean_arrival clk_$which $link_port]
  set start $mean
  set added 0
  while {$mean < $target - $tolerance && $added < 4} {
    foreach load [$mux($which) getITerms] {
      if {[$load isInputSignal]} {
        set entry [$load getInst]
      }
    }
    lassign [$entry getLocation] x y
    insert_buffer -buffer_cell $tree_buffer -net [get_nets [[[$entry findITerm Y] getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_${which}_$added
    incr added
    set mean [cts_mean_arrival clk_$which $link_port]
  }
  set levels [cts_tree_levels $mux($which) 1]
  set swapped 0
  while {$mean > $target + $tolerance && $swapped < [llength $levels]} {
    set level [lindex $levels $swapped]
    foreach inst $level {
      $inst swapMaster [$db findMaster $fast_buffer]
    }
    set swapped_mean [cts_mean_arrival clk_$which $link_port]
    if {abs($swapped_mean - $target) >= abs($mean - $target)} {
      foreach inst $level {
        $inst swapMaster [$db findMaster $tree_buffer]
      }
      break
    }
    set mean $swapped_mean
    incr swapped
  }
  puts [format "cts: clk_%s mean arrival %.1f ps, was %.1f, %d of %d levels in SLVT, %d delay buffers" \
    $which $mean $start $swapped [llength $levels] $added]
}
estimate_parasitics -placement

# The flow's own clock_tree_synthesis call follows this hook. Skip every
# root net there, since the trees are built. A second call in one session
# stops with CTS-0065 in characterization unless it is given a wire unit.
set_cts_config -wire_unit 20 -skip_nets [list [$link_port getName] [$pclk_port getName] \
  [[[$mux_cell(sw) findITerm Y] getNet] getName] [[[$mux_cell(rb) findITerm Y] getNet] getName]]
