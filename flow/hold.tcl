# Usakos-LLR hold repair at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(LLR_HOLD_MODE)
if {$mode eq "func"} {
  load_design $::env(LLR_HOLD_INPUT) 4_cts.sdc

  # Time the scan ports too. They come with the chains, so their
  # constraints stand in a file of their own, which sign-off reads after
  # the main one.
  source /opt/signoff/sdc.tcl
  read_sdc $::env(LLR_ROOT)/constraints/usakos_llr_func_scan.sdc
} elseif {$mode eq "shift"} {

  # Load the tree with the shift constraints alone, every register on
  # scan_clk.
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(LLR_HOLD_INPUT)
  set ::clock_tree_built 1
  read_sdc $::env(LLR_ROOT)/constraints/usakos_llr_shift.sdc
  source $::env(LLR_ROOT)/flow/shift_selects.tcl

  # Free scan_en again. With SE held at 1 OpenSTA passes no rising edge
  # through a clock gate, which left every gated register untimed here,
  # while sign-off times them. Capture on scan_clk is then timed too.
  unset_case_analysis [get_ports scan_en]

  # hold the mux selects alone
  llr_shift_mux_selects
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  error "hold: unknown mode $mode"
}

# Put each clock entry buffer back beside its mux, once, in the first
# session. The tree stage leaves them there, but its legalization moved the
# clk_link and clk_sw ones 60 and 54 um away among the delay buffers at the
# clock pins, and their muxes then drove the trunk (62 ps and 131 ps of
# slew at SS in r08). The leaf aims were set with them at the muxes.
if {$::env(LLR_HOLD_INPUT) eq "4_1_cts.odb"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach which {link pclk} {
    set mux [$block findInst u_clock_reset.u_${which}_mux.u_cell]
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set entry [$iterm getInst]
      }
    }
    if {![string match clock_entry_* [$entry getName]]} {
      error "hold: $which mux drives [$entry getName], not an entry buffer"
    }
    lassign [$mux getLocation] mux_x mux_y
    lassign [$entry getLocation] x y
    set distance [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
    if {$distance < 2.0} {
      puts [format "hold: %s entry buffer %s stays %.1f um off its mux" $which [$entry getName] $distance]
      continue
    }
    puts [format "hold: %s entry buffer %s put back from %.1f um off its mux" $which [$entry getName] $distance]
    $entry setLocation $mux_x $mux_y
  }
  detailed_placement
}

# Name the corner only now, since the platform's Liberty reader unsets it.
set corner $::env(CORNERS)
estimate_parasitics -placement

# Return the register and SRAM clock pins below a clock mux, as names.
proc hold_tree_sinks {mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "hold: no $mux_name"
  }
  set sinks {}
  set nets [list [[$mux findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master])} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# Give the fast sessions a stand-in for SS setup. Late data cell delays
# times 2.1 put the worst setup of r09's tree at FF within 5 ps of its SS
# figure, and the repair below keeps SETUP_SLACK_MARGIN against it. Hold
# buffers sized at FF take 2.2 times their delay at SS, and without this the
# fast session saw 190 ps of setup slack where SS had 17.
if {$corner eq "fast"} {
  set_timing_derate -late -data -cell_delay 2.1
}
puts [format "hold: %s mode, %s corner before repair, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Return the first input pin after the startpoint on a path.
proc hold_branch_pin {path} {
  set start [get_cells -of_objects [get_property $path startpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [get_cells -of_objects $pin] ne $start} {
      return $pin
    }
  }
  return ""
}

# Return whether a path starts at the divider, clocked from the clk_link
# pin through its own buffer.
proc hold_from_divider {path port_net} {
  if {$port_net eq "NULL"} {
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [$clock getNet] eq $port_net}]
}

# The func inputs and a pin's setup slack.
source $::env(LLR_ROOT)/flow/timing_pins.tcl

# Insert a chain of buffers ahead of each pin in a dict of pin names and
# pins with stage counts.
set chain_buffer BUFx2_ASAP7_75t_SL
set chained 0
proc hold_chain {stages_by_pin} {
  global chain_buffer chained
  dict for {name entry} $stages_by_pin {
    lassign $entry pin stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $chain_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_chain_$chained
      incr chained
    }
  }
}

# Return the distance in DBU along a list of points.
proc hold_path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# Return the place of a chain's driver, or of its own first cell.
proc hold_driver_place {first} {
  foreach iterm [[[$first findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [[$iterm getInst] getLocation] 0 1]
    }
  }
  return [lrange [$first getLocation] 0 1]
}

# Give the buffers of each chain the places that its cells hold, in the
# order of a short path from its driver to its load. Legalization spreads a
# chain's buffers around its pin in no order, and in r10 a 16-buffer chain
# ran 768 ps at SS where 25 ps a buffer was counted. The buffers of a chain
# are alike, so swapping places keeps the rows legal.
proc hold_thread_chains {} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  set chains 0
  foreach tail [$block getInsts] {
    if {![string match hold_chain_* [$tail getName]]} continue
    set loads {}
    foreach iterm [[[$tail findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [string match hold_chain_* [[[lindex $loads 0] getInst] getName]]} continue

    # walk back to the first buffer of the chain
    set cells [list $tail]
    set first $tail
    while {1} {
      set previous ""
      foreach iterm [[[$first findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match hold_chain_* [[$iterm getInst] getName]]} {
          set previous [$iterm getInst]
        }
      }
      if {$previous eq ""} break
      set first $previous
      set cells [linsert $cells 0 $first]
    }
    if {[llength $cells] < 3} continue
    set master [[$first getMaster] getName]
    set slots {}
    foreach cell $cells {
      if {[[$cell getMaster] getName] ne $master} {
        set slots {}
        break
      }
      lappend slots [concat [lrange [$cell getLocation] 0 1] [$cell getOrient]]
    }
    if {![llength $slots]} continue
    set start [hold_driver_place $first]
    set end [lrange [[[lindex $loads 0] getInst] getLocation] 0 1]

    # nearest slot first from the driver
    set left $slots
    set order {}
    set here $start
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        set slot [lindex $left $index]
        set distance [expr {abs([lindex $slot 0] - [lindex $here 0]) + abs([lindex $slot 1] - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set here [lindex $left $best]
      lappend order $here
      set left [lreplace $left $best $best]
    }

    # reverse segments while the path gets shorter, ends fixed
    set count [llength $order]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i 0} {$i < $count - 1} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          set trial [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
          if {[hold_path_length [concat [list $start] $trial [list $end]]] < [hold_path_length [concat [list $start] $order [list $end]]]} {
            set order $trial
            set improved 1
          }
        }
      }
    }
    incr before [hold_path_length [concat [list $start] $slots [list $end]]]
    incr after [hold_path_length [concat [list $start] $order [list $end]]]
    foreach cell $cells slot $order {
      $cell setOrient [lindex $slot 2]
      $cell setLocation [lindex $slot 0] [lindex $slot 1]
    }
    incr chains
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "hold: %d chains threaded, wire along them %.0f um, was %.0f um" $chains \
    [expr {double($after) / $dbu}] [expr {double($before) / $dbu}]]
}

# Chain stages are counted at 8 ps (FF) and 14 ps (SS) of hold each, and
# 25 ps of SS setup each, with 20 ps of setup left over. The first buffers
# of a chain drive the old load and took up to 29 ps at SS.
set chain_step [expr {$corner eq "fast" ? 8.0 : 14.0}]
set chain_cost 25.0
set setup_left 20.0
set port_net [[ord::get_db_block] findNet clock_divider]
set slack_file $::env(RESULTS_DIR)/4_hold_func_slack.txt

if {$mode eq "func"} {

  # Give the paths that are more than 40 ps short a chain of SLVT buffers
  # first. SLVT buffers scale with the SLVT trees, while hold buffers sized
  # at FF are three times slower at SS. A path from the divider, which is
  # clocked at the pin 270 ps (FF) to 400 ps (SS) ahead of the trees, gets
  # its chain on the divider's own branch. At the register the chain
  # delayed the paths from the trees into it as well, and broke setup at SS
  # by 64 ps. No chain takes a pin below the setup that it leaves.
  set capped [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set short [dict create]
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max -40] {
      if {[hold_from_divider $path $port_net]} {
        set pin [hold_branch_pin $path]
      } else {
        set pin [get_property $path endpoint]
      }
      if {$pin ne ""} {
        lappend misses $pin [get_property $path slack]
      }
    }

    # Read setup only once the paths are read, since it times again and
    # frees them.
    foreach {pin slack} $misses {
      set full [get_full_name $pin]
      set stages [expr {min(40, int(ceil((20.0 - $slack) / $chain_step)))}]
      set room [expr {int(floor(([timing_setup_slack $pin] - $setup_left) / $chain_cost))}]
      if {$room < $stages} {
        set stages [expr {max(0, $room)}]
        dict set capped $full 1
      }
      if {$stages == 0} continue
      if {![dict exists $short $full] || [lindex [dict get $short $full] 1] < $stages} {
        dict set short $full [list $pin $stages]
      }
    }
    if {[dict size $short] == 0} break
    hold_chain $short
    puts "hold: round $round, chains at [dict size $short] pins"
    estimate_parasitics -placement
  }
  puts "hold: $chained buffers in chains, [dict size $capped] pins with chains cut short by setup"
} else {

  # Repair shift hold at the func inputs by chains at the pin alone, within
  # the SS setup that the func session left there. Sign-off times D and
  # ENA in shift too, though they capture nothing there. In r09 the
  # repair put five HB4 cells on u_apb_regs.ack_timer to
  # u_ack_ctrl.credit_changed for a shift path through them, and func setup
  # at SS fell to -320.5 ps once routed.
  set func_slack [dict create]
  set file [open $slack_file]
  while {[gets $file line] >= 0} {
    dict set func_slack [lindex $line 0] [lindex $line 1]
  }
  close $file
  set func_inputs [timing_func_inputs]
  set func_names [dict create]
  foreach pin $func_inputs {
    dict set func_names [get_full_name $pin] 1
  }

  # Chain to 25 ps within one tree and to 40 ps between trees. On scan_clk
  # the clk_link tree launches into the clk_sw and clk_rb trees, whose
  # entry delays are set on placement parasitics, and routing moved the
  # trees apart: 19 of the 21 func inputs among r12's shift hold misses at
  # FF were u_rx_link.rx_cell (clk_link tree) into u_replay_ctrl (clk_sw
  # tree), down to -11.4 ps where this session had left 25 ps.
  #
  # The database escapes the brackets in instance names, and the timer's
  # names do not. r13 ran with the escaped names and found 4 of its 4,211
  # func inputs under target between trees.
  set tree_of [dict create]
  foreach which {link pclk} {
    foreach name [hold_tree_sinks u_clock_reset.u_${which}_mux.u_cell] {
      set inst [string range $name 0 [expr {[string last / $name] - 1}]]
      dict set tree_of [string map {\\[ [ \\] ]} $inst] $which
    }
  }
  set cross_target 40.0
  set within_target 25.0
  set crossing 0
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $cross_target] {
    set pin [get_property $path endpoint]
    if {![dict exists $func_names [get_full_name $pin]]} continue
    set slack [get_property $path slack]
    set target $within_target
    set start [get_property $path startpoint]
    set cells {}
    catch {set cells [get_cells -quiet -of_objects $start]}
    if {[llength $cells] == 1} {
      set from [get_full_name $cells]
      set to [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $tree_of $from] && [dict exists $tree_of $to] &&
          [dict get $tree_of $from] ne [dict get $tree_of $to]} {
        set target $cross_target
        if {$slack < $target} {
          incr crossing
        }
      }
    }
    if {$slack < $target} {
      lappend misses $pin $slack $target
    }
  }
  puts "hold: [expr {[llength $misses] / 3}] func inputs under their shift target, $crossing of them between trees"

  # Keep both the func setup and the shift setup at SS. In a trial on r09's
  # tree the chains of the fast session took u_clock_reset.reset_hold to
  # -140.3 ps of shift setup at SS, which func setup had left room for.
  set capped 0
  set short [dict create]
  foreach {pin slack target} $misses {
    set full [get_full_name $pin]
    if {![dict exists $func_slack $full]} {
      error "hold: no func slack for $full"
    }
    set setup [expr {min([dict get $func_slack $full], [timing_setup_slack $pin])}]
    set stages [expr {int(ceil(($target - $slack) / $chain_step))}]
    set room [expr {int(floor(($setup - $setup_left) / $chain_cost))}]
    if {$room < $stages} {
      puts [format "hold: %s short %.1f ps, room for %d of %d stages" $full $slack \
        [expr {max(0, $room)}] $stages]
      set stages [expr {max(0, $room)}]
      incr capped
    }
    if {$stages == 0} continue
    dict set short $full [list $pin $stages]
    dict set func_slack $full [expr {[dict get $func_slack $full] - $stages * $chain_cost}]
  }
  hold_chain $short
  puts "hold: $chained buffers in chains at [dict size $short] func inputs, $capped cut short by setup"
  estimate_parasitics -placement

  # Write back the setup that the chains used, for the next shift session.
  set file [open $slack_file w]
  dict for {name slack} $func_slack {
    puts $file [list $name $slack]
  }
  close $file

  # Leave the func inputs to the chains above, and the scan inputs to the
  # repair below.
  set_false_path -hold -to $func_inputs
}

# Free ASAP7's hold buffers (HB1 to HB4) for the rest. The platform bars
# every *xp* cell, which takes them in too, and plain buffers took 15,875
# cells for the fast corner alone.
set_dont_use $::env(DONT_USE_CELLS)

# Drive the far loads of the scan_mode net, and of each net that a cell on
# it drives, from one buffer at their centre. repair_design leaves these
# constant nets alone, and in r11 the inverted scan_mode from an INVx1 by
# the pin reached the clock muxes and divider 97 um south at 338 ps (SS,
# placement parasitics).
proc hold_buffer_mode_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [get_nets scan_mode]
  set nets [list $port_net]
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend nets {*}[get_nets -of_objects $out]
    }
  }
  set count 0
  foreach net $nets {
    set driver ""
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set driver [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    }
    if {$net eq $port_net} {
      set driver [lrange [[$block findBTerm scan_mode] getFirstPinLocation] 1 2]
    }
    if {$driver eq ""} {
      error "hold: no driver on [get_full_name $net]"
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > 40 * $dbu} {
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] < 2} continue
    set x [expr {double($sum_x) / [llength $far] / $dbu}]
    set y [expr {double($sum_y) / [llength $far] / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $far -location [list $x $y] \
      -buffer_name mode_buffer_$count

    # A weak inverter or buffer still drives the long wire to that buffer.
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(INV|BUF)x[12]_(ASAP7_75t_\w+)$} $master -> kind flavour]} {
        replace_cell $cell ${kind}x4_$flavour
        puts "hold: [get_full_name $cell] $master to ${kind}x4_$flavour"
      }
    }
    puts [format "hold: %s, %d loads over 40 um from the driver, buffered at (%.1f, %.1f)" \
      [get_full_name $net] [llength $far] $x $y]
    incr count
  }
}

# Buffer long nets at SS before hold repair. r10's clock gate enable and
# scan enable nets to the gate copies spanned up to 130 um from one fanout
# buffer and met 180 ps on placement parasitics, but reached 569 ps once
# routed.
if {$corner eq "slow" && $mode eq "func"} {
  repair_design -max_wire_length 80 -verbose
  hold_buffer_mode_nets
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Leave shift 30 ps of margin and func 20 ps (HOLD_SLACK_MARGIN). Routing
# took r10's shift hold from +12.3 to -17.9 ps and its func hold from +3.3
# to -25.2 ps; with 25 and 15 ps, r12's scan inputs missed by up to 2.1 ps
# in shift and 3.2 ps in func once routed.
if {$mode eq "shift"} {
  repair_timing_helper -hold -hold_margin 30
} else {
  repair_timing_helper -hold
}

# Repair the setup that the hold buffers cost at the slow corner. Shift
# setup at SS is repaired too, without taking out buffers, which would undo
# func hold. In r09 u_clock_reset.phase_mark missed reset_hold by 15.7 ps in
# shift, through the divider branch's chain.
#
# Func setup is then repaired on to LLR_SETUP_REPAIR_MARGIN without taking
# out buffers, since the chains that the func FF session put in may stand on
# paths with less setup than that.
if {$corner eq "slow" && $mode eq "func"} {
  repair_timing_helper -setup
  set hold_margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(LLR_SETUP_REPAIR_MARGIN)
  repair_timing_helper -setup -skip_buffer_removal
  set ::env(SETUP_SLACK_MARGIN) $hold_margin
} elseif {$corner eq "slow"} {
  repair_timing_helper -setup -skip_buffer_removal
}
detailed_placement
hold_thread_chains
check_placement -verbose
estimate_parasitics -placement
if {$corner eq "fast"} {
  puts [format "hold: %s mode, fast corner after repair, SS stand-in setup %.1f ps" $mode [sta::worst_slack -max]]
  unset_timing_derate
}
puts [format "hold: %s mode, %s corner after repair, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns

# Keep the SS setup at each func input for the shift sessions.
if {$corner eq "slow" && $mode eq "func"} {
  set file [open $slack_file w]
  set count 0
  foreach pin [timing_func_inputs] {
    puts $file [list [get_full_name $pin] [timing_setup_slack $pin]]
    incr count
  }
  close $file
  puts "hold: SS setup of $count func inputs written"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_HOLD_OUTPUT)
