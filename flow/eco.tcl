# Usakos-LLR timing ECO on the routed database
#
# Steps, each a session of its own with one corner and one mode loaded:
#   extract  extract the filled route at one corner and time it in func
#   repair   repair func at that corner on its extraction, place the
#            changes and route them globally, without detailed routing
#   shift    repair shift hold at FF on the FF extraction, at the func
#            inputs by buffer chains within the func setup that the SS
#            repair left there, and place and route them globally
#   route    route every signal net again from its guide, once for all
#            the repairs, and fill the rows
#   check    extract the ECO's route at one corner and stop the flow if
#            any pin is over the SDC's slew limit

set step $::env(LLR_ECO_STEP)
set reports $::env(REPORTS_DIR)
set slack_file $::env(RESULTS_DIR)/5_eco_func_slack.txt
source $::env(LLR_ROOT)/flow/timing_pins.tcl

if {$step eq "shift"} {

  # Shift constraints alone, every register on scan_clk, with scan_en free
  # as in the hold stage: with SE held at 1 OpenSTA passes no rising edge
  # through a clock gate, while sign-off times the gated registers.
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(LLR_ECO_INPUT)
  set ::clock_tree_built 1
  read_sdc $::env(LLR_ROOT)/constraints/usakos_llr_shift.sdc
  unset_case_analysis [get_ports scan_en]
  source $::env(LLR_ROOT)/flow/shift_selects.tcl
  llr_shift_mux_selects
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(LLR_ECO_INPUT) 5_route.sdc

  # Time the scan ports too, as sign-off does.
  source /opt/signoff/sdc.tcl
  read_sdc $::env(LLR_ROOT)/constraints/usakos_llr_func_scan.sdc
}
set block [ord::get_db_block]

# Name the corner only now, since the platform's Liberty reader unsets it.
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/5_eco_$corner.spef

# Print every input pin over a slew, and return how many are over a limit.
proc eco_slew_pins {limit shown} {
  set over 0
  set listed 0
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $shown} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set from [expr {[llength $driver] ? "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])" : "a port"}]
    puts [format "eco: %s at %.1f ps, net %s from %s" [get_full_name $pin] $slew [get_full_name $net] $from]
    incr listed
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "eco: %d pins over %.0f ps, %d over %.0f ps, worst %.1f ps" $listed $shown $over $limit $worst]
  set ::eco_worst_slew $worst
  return $over
}

# Extract the routed wires in a session of its own and time the corner on
# them. The extraction drops the router's minimum-area patches from the
# database it runs on (27,136 on M2 once), and a detailed route after it
# started over with 1.3 million violations.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts [format "eco: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  report_tns
  report_check_types -max_slew -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  exit
} elseif {$step eq "route"} {
  source $::env(LLR_ROOT)/flow/eco_route.tcl
  exit
} elseif {$step eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco_check_$corner.spef
  read_spef $::env(RESULTS_DIR)/5_eco_check_$corner.spef
  set over [eco_slew_pins 250 220]
  if {$::eco_worst_slew < 20.0} {
    error [format "eco: worst input slew %.1f ps at the %s corner, the route was not timed" $::eco_worst_slew $corner]
  }
  if {$over > 0} {
    error "eco: $over pins over 250 ps at the $corner corner after the ECO's route"
  }
  puts "eco: no pin over 250 ps at the $corner corner after the ECO's route"
  exit
} elseif {$step ni {repair shift}} {
  error "eco: unknown step $step"
}

read_spef $spef

# Write the func setup at SS of each func input, for the shift step.
proc eco_write_func_slack {file_name} {
  set file [open $file_name w]
  set count 0
  foreach pin [timing_func_inputs] {
    puts $file [list [get_full_name $pin] [timing_setup_slack $pin]]
    incr count
  }
  close $file
  puts "eco: SS setup of $count func inputs written"
}

# Return the func inputs with shift hold under a target, as a list of pins
# and slacks.
proc eco_shift_misses {target} {
  set names [dict create]
  foreach pin [timing_func_inputs] {
    dict set names [get_full_name $pin] 1
  }
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $target] {
    set pin [get_property $path endpoint]
    if {[dict exists $names [get_full_name $pin]]} {
      lappend misses $pin [get_property $path slack]
    }
  }
  return $misses
}

# Move the register clock pins of a net that are over a limit to a buffer
# of their own at their centre. r16's pclk leaf driver, a BUFx24 with no
# larger size, left seven synchronizer clock pins at up to 80.4 ps at SS.
proc eco_split_clock_net {net limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  set sum_x 0
  set sum_y 0
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
    lappend far $load
    incr sum_x $x
    incr sum_y $y
    set worst [expr {max($worst, $slew)}]
  }
  if {![llength $far]} return
  set x [expr {double($sum_x) / [llength $far] / $dbu}]
  set y [expr {double($sum_y) / [llength $far] / $dbu}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net $net -load_pins $far -location [list $x $y] \
    -buffer_name eco_clock_split_$::eco_splits
  puts [format "eco: %d clock pins of %s at up to %.1f ps moved to a buffer at (%.1f, %.1f)" \
    [llength $far] [get_full_name $net] $worst $x $y]
  incr ::eco_splits
}
set ::eco_splits 0

# Size up, one step in its family, the buffer or inverter that drives each
# register clock pin whose slew is over a limit, and return how many pins
# are still over it.
proc eco_size_clock_drivers {limit} {
  set steps {2 3 4 5 6f 8 10 12 16f 24}
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [list $cell [get_full_name $pin] $slew [get_nets -of_objects $pin]]
    }
  }
  dict for {name entry} $drivers {
    lassign $entry cell pin slew net
    set master [get_property $cell ref_name]

    # Split a clock gate's net instead, since no larger gate has the pins
    # in place. In r21 one register 23 um from its gate copy
    # (ICGx8DC_ASAP7_75t_SL) read 121.2 ps at SS on the routed wire.
    if {![regexp {^(BUF|INV)x(\w+?)_(ASAP7_75t_\w+)$} $master -> kind size flavour]} {
      puts [format "eco: %s at %.1f ps, driver %s (%s) not sized" $pin $slew $name $master]
      eco_split_clock_net $net $limit
      continue
    }
    set at [lsearch -exact $steps $size]
    set bigger ""
    foreach next [lrange $steps [expr {$at + 1}] end] {
      if {$at >= 0 && [llength [get_lib_cells -quiet */${kind}x${next}_$flavour]]} {
        set bigger ${kind}x${next}_$flavour
        break
      }
    }
    if {$bigger eq ""} {
      eco_split_clock_net $net $limit
      continue
    }
    replace_cell $cell $bigger
    puts [format "eco: %s at %.1f ps, driver %s %s to %s" $pin $slew $name $master $bigger]
  }
  set over 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "eco: register clock pins after sizing, worst %.1f ps, %d over %.0f ps (routed wires of the old driver)" \
    $worst $over $limit]
  return $over
}

if {$step eq "repair"} {

  # Give the fast corner the stand-in for SS setup that the hold stage
  # uses, so that its hold repair leaves the setup that SS needs.
  if {$corner eq "fast"} {
    set_timing_derate -late -data -cell_delay 2.1
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set clock_over 0
  foreach pin [all_registers -clock_pins] {
    set pin_slew [get_property $pin slew_max]
    if {[string is double -strict $pin_slew] && $pin_slew > 60.0} {
      incr clock_over
    }
  }
  puts [format "eco: %s corner before repair, setup %.1f ps, hold %.1f ps, %d slew violations, %d register clock pins over 60 ps" \
    $corner $setup $hold $slew $clock_over]
  set met [expr {$hold >= 0 && ($corner ne "slow" || ($slew == 0 && $setup >= 0 && $clock_over == 0))}]
} else {
  set hold [sta::worst_slack -min]
  set shift_misses [eco_shift_misses 0]
  puts [format "eco: shift mode, %s corner before repair, hold %.1f ps, %d func inputs short" $corner \
    $hold [expr {[llength $shift_misses] / 2}]]
  set met [expr {$hold >= 0}]
}

# Leave the database as it is when the corner is met.
if {$met} {
  if {$step eq "repair" && $corner eq "slow"} {
    eco_write_func_slack $slack_file
  }
  puts "eco: $corner corner met, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_ECO_OUTPUT)
  exit
}

# Return each signal net's pins with their cells' places and masters.
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]:[$inst getLocation]:[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Take the fillers out and open the routing for changes. The extracted
# wires stand for the unchanged nets. The repair steps estimate new and
# changed nets on the global route, because on r19's filled route the
# placement estimate read 46 ps at a D pin beside an SRAM that the
# extraction read at 329 ps and the global route at 425 ps, and
# repair_design left that net over the limit. The shift step's chains
# are short and stay on the placement estimate.
set before [eco_net_pins $block]
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$step eq "repair"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_spef $spef

if {$step eq "repair"} {

  # Repair slew at the slow corner, against 200 ps to leave room under the
  # SDC's 250, then setup there with 15 ps of margin, since the changed nets
  # are read on estimates until the ECO's route (r18 reached
  # +5.2 ps on them with 5 ps), then hold. None removes a buffer, since
  # the incremental global router stops on a removed cell (GRT-0703).
  set_dont_use $::env(DONT_USE_CELLS)
  if {$corner eq "slow" && $slew > 0} {
    set_max_transition 200 [current_design]
    repair_design -verbose
    for {set round 0} {$round < 2 && [eco_slew_pins 200 180] > 0} {incr round} {
      repair_design -verbose
    }
  }
  if {$corner eq "slow" && $setup < 0} {
    repair_timing -setup -setup_margin 15 -skip_buffer_removal -verbose
  }

  # Size up the drivers of register clock pins over 60 ps at SS, or split
  # their net where the driver is at its largest. Sign-off holds them to
  # 60 ps at TT; routed, their slew is mostly wire, and r14's one pin over
  # that limit read 61.69 ps at TT and 66.8 ps at SS, the next ones 58.2 ps
  # at SS and less.
  if {$corner eq "slow"} {
    for {set round 0} {$round < 3 && [eco_size_clock_drivers 60.0] > 0} {incr round} {}
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  # Read hold again, since the setup repair speeds up data paths and a
  # split delays the moved clock pins. r21's slow session read +25.1 ps of
  # SS hold before them and -6.3 ps after.
  if {$hold < 0 || [sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 3 -setup_margin 5 -verbose
  }
  puts [format "eco: after repair, setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
  if {$corner eq "slow"} {
    eco_write_func_slack $slack_file
  }
} else {

  # Chain SLVT buffers at each func input short of 5 ps, as the hold stage
  # does, each stage counted at 8 ps at FF and 25 ps of func setup at SS,
  # and no chain taking a pin's func setup below 10 ps. The pins are timed
  # again after each round and chained again where a stage gave less than
  # the 8 ps counted.
  set func_slack [dict create]
  set file [open $slack_file]
  while {[gets $file line] >= 0} {
    dict set func_slack [lindex $line 0] [lindex $line 1]
  }
  close $file
  set chained 0
  set capped 0
  set stages_at [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set misses [eco_shift_misses 5]
    set added 0
    foreach {pin slack} $misses {
      set name [get_full_name $pin]
      if {![dict exists $func_slack $name]} {
        error "eco: no func slack for $name"
      }
      set done [expr {[dict exists $stages_at $name] ? [dict get $stages_at $name] : 0}]
      set stages [expr {int(ceil((5.0 - $slack) / 8.0))}]
      set room [expr {int(floor(([dict get $func_slack $name] - 10.0) / 25.0)) - $done}]
      if {$room < $stages} {
        puts [format "eco: %s short %.1f ps, room for %d of %d stages" $name $slack [expr {max(0, $room)}] $stages]
        set stages [expr {max(0, $room)}]
        incr capped
      }
      puts [format "eco: round %d, %s short %.1f ps, func setup at SS %.1f ps, %d stages added to %d" \
        $round $name $slack [dict get $func_slack $name] $stages $done]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name eco_chain_$chained
        incr chained
        incr added
      }
      dict set stages_at $name [expr {$done + $stages}]
    }
    if {$added == 0} break
    estimate_parasitics -placement
    read_spef $spef
  }
  set func_inputs [timing_func_inputs]
  set func_worst 1e6
  foreach {pin slack} [eco_shift_misses 50] {
    set func_worst [expr {min($func_worst, $slack)}]
  }
  puts [format "eco: %d chain buffers in %d rounds, %d pins cut short by func setup; shift hold %.1f ps at func inputs" \
    $chained $round $capped $func_worst]

  # Then repair the rest, the scan inputs above all, with hold buffers, as
  # the hold stage does. The func inputs are left to the chains above. In
  # r18's first ECO the scan input of u_apb_regs.apb_pslverr, on the pclk
  # tree, missed by 6.1 ps at FF and nothing here repaired it.
  set_false_path -hold -to $func_inputs
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set other [sta::worst_slack -min]
  if {$other < 10} {
    repair_timing -hold -hold_margin 10 -verbose
  }
  puts [format "eco: shift hold elsewhere %.1f ps before repair, %.1f ps after" $other [sta::worst_slack -min]]
}

# Legalize the new and resized cells alone. The others are locked, so
# that their wires stay as routed.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend changed [string map {[ \\[ ] \\]} [$inst getName]]
  }
}

# Keep a free site beside each new or resized cell. In r10 the router found
# no access point on the D pin of an unchanged flop and on the SE pin of
# another, each beside new cells.
if {[llength $changed]} {
  set_placement_padding -instances [get_cells $changed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved, so that the
# incremental global route gives them new guides. The route step routes
# every signal net again from its guide.
set after [eco_net_pins $block]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets with changed pins"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_${step}_$corner.rpt

orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_ECO_OUTPUT)
