# Usakos-LLR clock trees

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
set gate_master ICGx8DC_ASAP7_75t_L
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

# Put the clock muxes and the clock gates in LVT, and the gates at x8.
# At x4 a copy drove its group with 115 ps of slew at the typical corner,
# against the 60 ps that the clock pins allow.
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

# Return groups of at most size sink points {iterm x y}, no wider and
# taller together than span, split in halves across the wider side of
# their box until each group fits.
proc cts_split {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {($count * ($groups / 2)) / $groups}]
  return [concat [cts_split [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [cts_split [lrange $sorted $first end] $size $span]]
}

# Split every clock gate into one copy per group of about 20 nearby
# registers, each placed at its group's centre. A single gate for up to
# 516 registers across the die put a whole tree under it, and the builder
# padded the ungated branches to that depth. A copy is then a leaf driver,
# as deep as the tree's own leaf buffers. Groups are also kept within
# 40 um of half perimeter, since every copy over 60 ps of clock slew at
# the typical corner drove a group more than 60 um across.
set group_size 20
set group_span [expr {40 * $dbu}]
set gate_list {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_list $inst
  }
}
set copies 0
foreach gate $gate_list {
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [string match scan_lockup_* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set groups [cts_split $points $group_size $group_span]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
# Clock each lockup latch from the net of the flop that launches into it,
# through buffers on the scan path. Return how many were moved.
proc cts_lockups {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set source NULL
    set net [[$inst findITerm D] getNet]
    while {$source eq "NULL" && $net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set source [$driver findITerm CLK]
      set input [$driver findITerm A]
      set net [expr {$source eq "NULL" && $input ne "NULL" ? [$input getNet] : "NULL"}]
    }
    if {$source eq "NULL"} {
      error "cts: no clocked source for [$inst getName]"
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne [$source getNet]} {
      $clock disconnect
      $clock connect [$source getNet]
      incr moved
    }
  }
  return $moved
}

# Move the lockup latches after the gate split. Left to it, one latch went
# to a copy 86 ps later than its source, and chain 4 lost a bit on each
# shift in simulation.
puts "cts: [cts_lockups $block] lockup latches moved to their source's clock net"
global_connect
puts "cts: [llength $gate_list] clock gates split into [expr {[llength $gate_list] + $copies}] copies of at most $group_size registers"

# Hold the clock muxes where they were placed, under the clock pins. The
# tree builder would otherwise move each to the middle of its sinks, and
# the port and the divider would then drive 100 um of wire to reach it.
foreach which {link sw rb pclk} {
  $mux_cell($which) setPlacementStatus FIRM
}

# Build the four trees from the mux outputs down to the clock gate copies
# and the ungated registers. Each copy drives its group unbuffered, since a
# tree under it added two levels to every gated branch and the builder then
# delayed the rest to match. The trees are SLVT with an x24 root and a
# buffer every 60 um. Against LVT at x12 and 100 um, that took the mean
# clk_link arrival from 398 to 350 ps at the slow corner. The settings stay
# in force for the flow's own call after this hook.
set_cts_config -buf_list $tree_buffer -root_buf $root_buffer
set root_nets [lmap which {link sw rb pclk} {$mux($which) getName}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
  -clk_nets $root_nets

# Clock the divider from the port through one SLVT buffer beside its
# flops, ahead of every tree. Sign-off wants a buffer between a switching
# port and its registers.
set sum_x 0
set sum_y 0
foreach iterm $divider {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set divider_buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] clock_divider_buffer]
set divider_net [odb::dbNet_create $block clock_divider]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $link_port
[$divider_buffer findITerm Y] connect $divider_net
$divider_buffer setLocation [expr {$sum_x / [llength $divider]}] [expr {$sum_y / [llength $divider]}]
$divider_buffer setPlacementStatus PLACED
foreach iterm $divider {
  $iterm connect $divider_net
}

# Drive the trunk from each mux to its tree's root buffer, near the middle
# of its sinks, with a tree buffer at the mux. The mux alone takes over
# 80 ps to charge that wire at the slow corner.
foreach which {link sw rb pclk} {
  $mux_cell($which) setPlacementStatus PLACED
  lassign [$mux_cell($which) getLocation] x y
  insert_buffer -buffer_cell $root_buffer -net [get_nets [$mux($which) getName]] \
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

# Return the output iterm that drives a net.
proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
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
set rb_mean [cts_mean_arrival clk_rb $divider_net]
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
# that is early gets buffers at its root. One that is late stays so, since
# every tree is already SLVT.
set tolerance 10.0
set link_mean [cts_mean_arrival clk_link $divider_net]
puts [format "cts: clk_link mean arrival %.1f ps" $link_mean]
foreach which {sw rb} {
  set mean [cts_mean_arrival clk_$which $divider_net]
  set start $mean
  set added 0
  while {$mean < $link_mean - $tolerance && $added < 4} {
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
    set mean [cts_mean_arrival clk_$which $divider_net]
  }
  puts [format "cts: clk_%s mean arrival %.1f ps, was %.1f, %d delay buffers" $which $mean $start $added]
  set divided_mean($which) $mean
}

# Delay clk_link at its root to the earlier divided tree, when both are
# late. The divider and its buffer put them about 45 ps behind, and with
# that the routed crossings reached 78 ps of skew against 80. This costs
# clk_link insertion, which is over its limit either way.
set target [expr {min($divided_mean(sw), $divided_mean(rb))}]
set start $link_mean
set added 0
foreach load [$mux(link) getITerms] {
  if {[$load isInputSignal]} {
    set entry [$load getInst]
  }
}
lassign [$entry getLocation] x y
while {$link_mean < $target - $tolerance && $added < 4} {
  insert_buffer -buffer_cell $tree_buffer -net [get_nets [[[$entry findITerm Y] getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay_link_$added
  incr added
  set link_mean [cts_mean_arrival clk_link $divider_net]
}
puts [format "cts: clk_link mean arrival %.1f ps, was %.1f, %d delay buffers" $link_mean $start $added]

# Delay the pclk tree to the mean arrival of clk_link. pclk is
# asynchronous in func mode, but in shift every tree runs on scan_clk, and
# the pclk registers, about 220 ps ahead of the others, missed hold on up
# to 528 paths into the other trees and at apb_irq.
set mean [cts_mean_arrival pclk $divider_net]
set start $mean
set added 0
foreach load [$mux(pclk) getITerms] {
  if {[$load isInputSignal]} {
    set entry [$load getInst]
  }
}
lassign [$entry getLocation] x y
while {$mean < $link_mean - $tolerance && $added < 16} {
  insert_buffer -buffer_cell $tree_buffer -net [get_nets [[[$entry findITerm Y] getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay_pclk_$added
  incr added
  set mean [cts_mean_arrival pclk $divider_net]
}
puts [format "cts: pclk mean arrival %.1f ps, was %.1f, %d delay buffers" $mean $start $added]

# Delay the early leaves of each tree to the latest tenth of its
# registers, in two passes towards the first pass's aim. The gate copies
# sit one cell below the leaf buffers of the ungated registers, so those
# arrived up to 80 ps early, and every such
# pair of registers took hold buffers. A delay buffer goes in front of the
# leaf driver, so no register moves later than the latest ones already are.
#
# The three link clocks share one aim, the latest of their tenths, so
# that the crossings among them see no offset of the aims.
estimate_parasitics -placement
set shared_target 0.0
foreach clock {clk_link clk_sw clk_rb} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $divider_net} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  set shared_target [expr {max($shared_target, [lindex $sorted [expr {int(0.9 * [llength $sorted])}]])}]
}
foreach clock {clk_link clk_sw clk_rb} {
  set leaf_target($clock) $shared_target
}
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 20.0
set delayed 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  foreach clock {clk_link clk_sw clk_rb} {
    set arrivals {}
    set groups [dict create]
    set group_pins [dict create]
    set group_loads [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq $divider_net} continue
      set driver [[cts_driver $net] getInst]
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      dict lappend groups [$driver getName] $arrival
      dict lappend group_pins [$driver getName] $pin
      dict set group_loads [$driver getName] [expr {[llength [$net getITerms]] - 1}]
    }
    set target $leaf_target($clock)
    set count 0
    dict for {name values} $groups {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set stages [expr {min(6, int(($target - $mean) / $delay_step + 0.5))}]
      if {$stages < 1 || [string match sram_clock_buffer* $name]} continue
      set driver [$block findInst $name]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      lassign [$driver getLocation] x y

      # Delay a driver that also feeds tree cells at its registers alone.
      # Delayed at its input, it took its lower leaves along, which were
      # delayed too, and in r10 30 clk_link registers ended 12 buffers
      # behind the tree's mux, at up to 625 ps at SS.
      set pins [dict get $group_pins $name]
      set mixed [expr {[dict get $group_loads $name] > [llength $pins]}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        if {$mixed} {
          set net [get_nets -of_objects [lindex $pins 0]]
          set loads $pins
        } else {
          set net [get_nets [[[$driver findITerm $input] getNet] getName]]
          set loads [get_pins [$driver getName]/$input]
        }
        insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $loads \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_skew_$delayed
        incr delayed
      }
      incr count
    }
    puts [format "cts: pass %d, %s aimed at %.1f ps, %d leaves delayed" $pass $clock $target $count]
  }
}
puts "cts: $delayed delay buffers at leaves"
estimate_parasitics -placement

# Move the lockup latches again, since the builder clusters the ungated
# registers into leaves on its own and may split a latch from its source.
puts "cts: [cts_lockups $block] lockup latches moved to their source's leaf net"
estimate_parasitics -placement

# The flow's own clock_tree_synthesis call follows this hook. Skip every
# net of the built trees there, down through buffers and clock gates, or it
# builds trees under the gate copies again. A second call in one session
# stops with CTS-0065 in characterization unless it is given a wire unit.
set tree_nets {}
set nets [list $link_port $pclk_port $mux(link) $mux(sw) $mux(rb) $mux(pclk)]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set net_out [[$inst findITerm $output] getNet]
        if {$net_out ne "NULL" && [lsearch -exact $tree_nets [$net_out getName]] < 0} {
          lappend next $net_out
        }
      }
    }
  }
  set nets [lsort -unique $next]
}
puts "cts: [llength $tree_nets] tree nets skipped by the flow's own call"
set_cts_config -wire_unit 20 -skip_nets $tree_nets
