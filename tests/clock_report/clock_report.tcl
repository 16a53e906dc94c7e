# Clock tree report

set corner $::env(CLOCK_CORNER)
set failures 0
set unknown 0

proc verdict {ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# one corner per session
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
  # Estimate clock wires on M5, as the tree was built.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
puts "clock: [file tail $::env(CLOCK_ODB)] at the $corner corner, $parasitics"

# Return the port or cell that roots a clock pin's tree, through
# buffers, inverters and clock gates.
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Return the cells on the latest path from the clk_link port to a clock
# pin, port first, each as name, master, late arrival and slew at its
# output. At each cell the walk takes the live input with the latest
# arrival, through clock gates to their CLK pin.
proc clock_path {pin} {
  set stages {}
  set load $pin
  set transition rise
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} {
      error "[get_full_name $load] has no net"
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[$candidate is_driver]} {
        set driver $candidate
      }
    }

    # the port ends the path
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports] != 1 || [get_full_name $ports] ne "clk_link"} {
        error "net [get_full_name $net] has no driver and is not the clk_link port"
      }
      set port_pin [sta::get_port_pin $ports]
      set arrival [get_property $port_pin arrival_max_$transition]
      if {![string is double -strict $arrival]} {
        error "the clk_link port has no arrival"
      }
      lappend stages [list clk_link port $arrival [get_property $port_pin slew_max_$transition]]
      return [lreverse $stages]
    }

    set cell [get_cells -of_objects $driver]
    set arrival [get_property $driver arrival_max_$transition]
    if {![string is double -strict $arrival]} {
      error "[get_full_name $driver] has no arrival"
    }
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] $arrival \
      [get_property $driver slew_max_$transition]]

    # latest live input
    set next ""
    foreach edge [get_timing_edges -to $driver] {
      if {[$edge role] eq "Reg Set/Clr" || [$edge is_disabled_constant]
          || [$edge sim_timing_sense] eq "none"} continue
      foreach arc [$edge timing_arcs] {
        if {[$arc to_edge_name] ne $transition} continue
        set arrival [get_property [$edge from_pin] arrival_max_[$arc from_edge_name]]
        if {![string is double -strict $arrival]} continue
        if {$next eq "" || $arrival > $next_arrival} {
          set next [$edge from_pin]
          set next_transition [$arc from_edge_name]
          set next_arrival $arrival
        }
      }
    }
    if {$next eq ""} {
      error "no live input of [get_full_name $cell] has an arrival"
    }
    set load $next
    set transition $next_transition
  }
  error "more than 200 cells ahead of [get_full_name $pin]"
}

# Take each register's insertion as its late arrival at the rising edge,
# with the SDC's OCV derate, and its latency for skew midway between the
# early and the late arrival. Flops clocked from the clk_link port through
# buffers alone are the divider, whose tree is deliberately the shortest,
# and are listed apart.
set latency [dict create]
set insertion [dict create]
set clock_pin [dict create]
set domain [dict create]
set divider {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock: $name has [llength $clocks] clocks"
    incr unknown
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "clock: $name has no clock arrival"
    incr unknown
    continue
  }
  dict set latency $name [expr {($early + $late) / 2.0}]
  dict set insertion $name $late
  dict set clock_pin [string range $name 0 [expr {[string last / $name] - 1}]] $name
  set root [tree_root $iterm]
  if {$clock eq "clk_link" && $root eq "clk_link"} {
    lappend divider $name
    continue
  }
  if {[$master isBlock]} {
    lappend srams $name
  }
  dict lappend domain $clock $name
}

# insertion and skew per clock
set limits [dict create {*}$::env(CLOCK_LIMITS)]
set latest [dict create]
foreach clock {clk_link clk_sw clk_rb pclk} {
  if {![dict exists $domain $clock]} {
    puts "clock: $clock reaches no register"
    incr unknown
    continue
  }
  set pins [dict get $domain $clock]

  # insertion, late arrival
  set values [lmap pin $pins {dict get $insertion $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late_pin [lindex $pins [lsearch -exact -real $values $high]]
  dict set latest $clock $late_pin
  if {[dict exists $limits insertion_$clock]} {
    set limit [dict get $limits insertion_$clock]
    puts [format "clock: %-8s insertion, late arrival, min %.1f max %.1f mean %.1f ps over %d registers, limit %s: %s" \
      $clock $low $high $mean [llength $pins] $limit [verdict [expr {$high <= $limit}]]]
  } else {
    puts [format "clock: %-8s insertion, late arrival, min %.1f max %.1f mean %.1f ps over %d registers, no limit" \
      $clock $low $high $mean [llength $pins]]
  }

  # skew, midway latency
  set values [lmap pin $pins {dict get $latency $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set late_pin [lindex $pins [lsearch -exact -real $values $high]]
  set early_pin [lindex $pins [lsearch -exact -real $values $low]]
  puts [format "clock: %-8s latency, midway, min %.1f max %.1f ps" $clock $low $high]
  set limit [dict get $limits skew]
  puts [format "clock: %-8s skew %.1f ps (%s to %s), limit %s: %s" \
    $clock [expr {$high - $low}] $early_pin $late_pin $limit [verdict [expr {$high - $low <= $limit}]]]
}
foreach {label pins} [list SRAM $srams divider $divider] {
  if {[llength $pins]} {
    set values [lmap pin $pins {dict get $insertion $pin}]
    puts [format "clock: %-8s %d clock pins at %.1f to %.1f ps late arrival" $label [llength $pins] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Compare launch and capture latency for every register pair on a path
# between two of the link clocks, the worst path to each endpoint. Pairs
# with a divider flop are listed apart and not judged, because the divider
# is clocked from the port ahead of every tree by design.
set limit [dict get $limits crossing_skew]
set divider_pins [dict create]
foreach pin $divider {
  dict set divider_pins $pin 1
}
set pairs_total 0
foreach from {clk_link clk_sw clk_rb} {
  foreach to {clk_link clk_sw clk_rb} {
    if {$from eq $to} continue
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set skews {}
    set divider_skews {}
    set worst 0.0
    set worst_pair ""
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set launch_inst [string range $start 0 [expr {[string last / $start] - 1}]]
      set capture [get_full_name [get_property $path endpoint_clock_pin]]
      if {![dict exists $clock_pin $launch_inst] || ![dict exists $latency $capture]} continue
      set launch [dict get $clock_pin $launch_inst]
      set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
      if {[dict exists $divider_pins $launch] || [dict exists $divider_pins $capture]} {
        lappend divider_skews $skew
        continue
      }
      lappend skews $skew
      if {abs($skew) >= abs($worst)} {
        set worst $skew
        set worst_pair "$launch to $capture"
      }
    }
    incr pairs_total [llength $skews]
    if {[llength $divider_skews]} {
      puts [format "clock: crossing %s to %s, %d pairs with the divider, skew %.1f to %.1f ps, not judged" \
        $from $to [llength $divider_skews] [tcl::mathfunc::min {*}$divider_skews] [tcl::mathfunc::max {*}$divider_skews]]
    }
    if {![llength $skews]} {
      puts "clock: crossing $from to $to has no register paths"
      continue
    }
    puts [format "clock: crossing %s to %s, %d register pairs, skew %.1f to %.1f ps, worst %.1f ps (%s), limit %s: %s" \
      $from $to [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
      $worst $worst_pair $limit [verdict [expr {abs($worst) <= $limit}]]]
  }
}
if {$pairs_total == 0} {
  puts "clock: no crossing paths among the link clocks"
  incr unknown
}

# Print the latest register's clock path per link clock, a cell a line.
# A stage's delay is its cell and the wire ahead of it, and the last line
# is the register, with the arrival and slew at its clock pin.
foreach clock {clk_link clk_sw clk_rb} {
  if {![dict exists $latest $clock]} {
    puts "clock: $clock latest clock path not traced, no register: FAIL"
    incr unknown
    continue
  }
  set name [dict get $latest $clock]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "clock: $clock latest clock path not traced, no pin $name: FAIL"
    incr unknown
    continue
  }
  if {[catch {clock_path $pin} stages]} {
    puts "clock: $clock latest clock path to $name not traced, $stages: FAIL"
    incr unknown
    continue
  }
  set register [get_cells -of_objects $pin]
  lappend stages [list [get_full_name $register] [get_property $register ref_name] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  puts [format "clock: %-8s latest clock path to %s, latency %.1f ps, late arrival %.1f ps, %d cells" \
    $clock $name [dict get $latency $name] [lindex $stages end 2] [expr {[llength $stages] - 2}]]
  puts [format "clock: %-8s %7s %8s %6s  %-24s %s" $clock delay arrival slew master cell]
  set previous 0.0
  foreach stage $stages {
    lassign $stage cell master arrival slew
    puts [format "clock: %-8s %7.1f %8.1f %6.1f  %-24s %s" \
      $clock [expr {$arrival - $previous}] $arrival $slew $master $cell]
    set previous $arrival
  }
}

if {$unknown} {
  puts "clock: FAIL at $corner ($unknown items could not be measured)"
  exit 1
}
if {$failures} {
  puts "clock: FAIL at $corner ($failures items over their limits)"
  exit 1
}
puts "clock: PASS at $corner"
exit 0
