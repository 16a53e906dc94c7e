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

  # Free scan_en again. With SE held at 1 OpenSTA passes no rising edge
  # through a clock gate, which left every gated register untimed here,
  # while sign-off times them. Capture on scan_clk is then timed too.
  unset_case_analysis [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Leave the D pins of the scan flops out of hold repair here. With scan_en
  # free they are timed on scan_clk, but in shift they capture nothing, and
  # sign-off holds scan_en at 1. In r08 this repair put HB4 cells of about
  # 120 ps each at SS on functional paths, and func setup at SS fell to
  # -186.5 ps once routed.
  set scan_data {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend scan_data $pin
    }
  }
  set_false_path -hold -to $scan_data
  puts "hold: [llength $scan_data] scan flop D pins left out of shift-mode hold repair"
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
  foreach which {link sw rb pclk} {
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
    puts [format "hold: %s entry buffer %s put back from %.1f um off its mux" $which [$entry getName] \
      [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]]
    $entry setLocation $mux_x $mux_y
  }
  detailed_placement
}

# Name the corner only now, since the platform's Liberty reader unsets it.
set corner $::env(CORNERS)
estimate_parasitics -placement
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
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [$clock getNet] eq $port_net}]
}

# Give the paths that are more than 40 ps short a chain of SLVT buffers
# first. SLVT buffers scale with the SLVT trees, while hold buffers sized at
# FF are three times slower at SS. A path from the divider, which is
# clocked at the pin 270 ps (FF) to 400 ps (SS) ahead of the trees, gets
# its chain on the divider's own branch. At the register the chain delayed
# the paths from the trees into it as well, and broke setup at SS by 64 ps.
set port_net [[ord::get_db_block] findNet clock_divider]
if {$port_net eq "NULL"} {
  error "hold: no clock_divider net"
}
set chain_buffer BUFx2_ASAP7_75t_SL
set chain_step [expr {$corner eq "fast" ? 8.0 : 14.0}]
set chained 0
for {set round 0} {$round < 8} {incr round} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max -40] {
    if {[hold_from_divider $path $port_net]} {
      set pin [hold_branch_pin $path]
    } else {
      set pin [get_property $path endpoint]
    }
    if {$pin eq ""} continue
    set stages [expr {min(40, int(ceil((10.0 - [get_property $path slack]) / $chain_step)))}]
    set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
    if {![dict exists $short $name] || [dict get $short $name] < $stages} {
      dict set short $name $stages
    }
  }
  if {[dict size $short] == 0} break
  dict for {name stages} $short {
    for {set stage 0} {$stage < $stages} {incr stage} {
      set pin [get_pins $name]
      insert_buffer -buffer_cell $chain_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_chain_$chained
      incr chained
    }
  }
  puts "hold: round $round, chains at [dict size $short] pins"
  estimate_parasitics -placement
}
puts "hold: $chained buffers in chains"

# Free ASAP7's hold buffers (HB1 to HB4) for the rest. The platform bars
# every *xp* cell, which takes them in too, and plain buffers took 15,875
# cells for the fast corner alone.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Leave shift 12 ps of margin, because the ECO after routing repairs func
# alone.
if {$mode eq "shift"} {
  repair_timing_helper -hold -hold_margin 12
} else {
  repair_timing_helper -hold
}

# Repair the setup that the hold buffers cost at the slow corner.
if {$corner eq "slow" && $mode eq "func"} {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "hold: %s mode, %s corner after repair, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_HOLD_OUTPUT)
