# East-port arcs of the func timing model

# write_timing_model relates an arc only to a clock defined on a port, and
# the xb_* ports are timed against clk_sw, which the block generates from
# clk_link. This file measures their arcs in the session that wrote the
# model, as write_timing_model would against clk_sw, and adds them to the
# model against clk_link. clk_sw's latency then runs from the clk_link pin
# through the tree and its gate copy, so each arc refers to the clk_link
# edge on which clk_sw rises. Sourced by flow/views.tcl with body, the model text.

set east_clock clk_sw
set east_reference clk_link
set east_inputs {}
set east_outputs {}
foreach port [get_ports xb_*] {
  if {[get_property $port direction] eq "input"} {
    lappend east_inputs [get_full_name $port]
  } else {
    lappend east_outputs [get_full_name $port]
  }
}
puts "views: east ports, [llength $east_inputs] inputs and [llength $east_outputs] outputs"

# Ports whose arcs are printed beside the block's own report_checks.
set east_samples {pcs_rx_data[0] xb_eg_data[0] xb_eg_valid xb_ig_ready xb_ig_credit_vc[0]}
set east_output_samples {pcs_tx_data[0] xb_ig_data[0] xb_ig_valid xb_eg_ready xb_eg_link_up}

proc east_fail {message} {
  global model
  puts "views: FAIL $message"
  file delete $model.body
  exit 1
}

proc east_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Return the clock that a check end captures on. A divided clock gate's
# enable is checked on clk_link, with multicycle paths that put the check on
# the gate's own clk_sw or clk_rb edge, so it counts as that clock.
proc east_capture_clock {end} {
  set pin [get_full_name [$end pin]]
  if {[string match {*g_sw.u_cell*/ENA} $pin]} {
    return clk_sw
  }
  if {[string match {*g_rb.u_cell*/ENA} $pin]} {
    return clk_rb
  }
  return [get_name [$end target_clk]]
}

# Worst setup (max) or hold (min) margin of an input against the edge that
# starts the capture clock, from the check path ends that the port reaches.
# Returns {margin clocks}, margin in seconds.
proc east_input_margin {port rf side} {
  set worst ""
  set clocks {}
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end check_role] ni {setup hold "clock gating setup" "clock gating hold" recovery removal}} continue
    set start [[$end path] start_path]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    set clock [$end target_clk_delay]
    if {$side eq "max"} {
      set margin [expr {$data - $clock + [$end margin]}]
    } else {
      set margin [expr {$clock - $data + [$end margin]}]
    }
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
    dict incr clocks [east_capture_clock $end]
  }
  return [list $worst $clocks]
}

# Latest arrival of each transition at an output, per launching clock,
# against the launching edge. Returns {clock {rise seconds fall seconds}}.
proc east_output_arrivals {port} {
  set found {}
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^])} [$path tag] -> clock edge]} continue
      set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
      set key "$clock $edge"
      set arrival [expr {[$path arrival] - $edge_time}]
      if {![dict exists $found $key $rf] || $arrival > [dict get $found $key $rf]} {
        dict set found $key $rf $arrival
      }
    }
    $paths finish
  }
  return $found
}

# The setup or hold value that the block's own timing gives a sample input,
# with its constraints as read, taken from the report_checks path.
set east_report {}
foreach port $east_samples {
  foreach side {max min} {
    lassign [east_input_margin $port rise $side] margin
    dict set east_report $port $side [east_ps $margin]
    report_checks -rise_from [get_ports $port] -path_delay $side -format full_clock_expanded -digits 3
  }
}

# Measure without derates, as write_timing_model does.
unset_timing_derate

# inputs, and one west input to compare the method with write_timing_model
set east_checks {}
set east_failed 0
set east_started [clock seconds]
foreach port [concat $east_inputs [lrange $east_samples 0 0]] {
  foreach side {max min} {
    foreach rf {rise fall} {
      lassign [east_input_margin $port $rf $side] margin clocks
      if {$margin eq ""} {
        puts "views: FAIL $port reaches no register with a $rf $side check"
        incr east_failed
        continue
      }
      if {$port in $east_inputs && [dict keys $clocks] ne [list $east_clock]} {
        puts "views: FAIL $port is captured by [dict keys $clocks], not by $east_clock alone"
        incr east_failed
      }
      dict set east_checks $port $side $rf [east_ps $margin]
    }
  }
}
puts "views: setup and hold of [llength $east_inputs] east inputs measured in [expr {[clock seconds] - $east_started}] s"

# Take the load axis of the model's own output tables.
if {![regexp {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance\s*;\s*index_1\s*\(\s*"([^"]+)"\s*\)} $body -> east_template east_axis]} {
  east_fail "the model has no output load table to follow"
}
set east_loads [lmap value [split $east_axis ,] {string trim $value}]
if {![regexp {time_unit\s*:\s*"1ps"} $body] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $body]} {
  east_fail "the model is not in ps and fF"
}

# The constraints' derates and output load, for the block's own figures.
set east_derates [lsearch -all -inline -regexp [split $constraints \n] {^\s*set_timing_derate\M}]
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $constraints -> east_sample_load]} {
  east_fail "no set_load on all outputs in the constraints"
}

# Sweep the load of the east outputs and of one west output over the
# model's axis, and take the block's own output figures at the
# constraints' load on the way.
set east_delays {}
set east_started [clock seconds]
set east_swept [concat $east_outputs [lrange $east_output_samples 0 0]]
foreach load [lsort -real -unique [concat $east_loads $east_sample_load]] {
  set_load $load [get_ports $east_swept]
  if {$load == $east_sample_load} {
    foreach line $east_derates {
      eval $line
    }
    foreach port $east_output_samples {
      set ends [find_timing_paths -rise_to [get_ports $port] -path_delay max]
      dict set east_report $port out [east_ps [[lindex $ends 0] data_arrival_time]]
      report_checks -rise_to [get_ports $port] -path_delay max -format full_clock_expanded -digits 3
    }
    unset_timing_derate
  }
  if {$load ni $east_loads} continue
  sta::find_timing -full_update
  foreach port $east_swept {
    set arrivals [east_output_arrivals $port]
    set clock [expr {$port in $east_outputs ? $east_clock : $east_reference}]
    if {![dict exists $arrivals "$clock ^" rise] || ![dict exists $arrivals "$clock ^" fall]} {
      puts "views: FAIL $port has no path from a rising edge of $clock"
      incr east_failed
      continue
    }
    foreach key [dict keys $arrivals] {
      if {$key ne "$clock ^" && $port in $east_outputs} {
        puts "views: FAIL $port is also launched by $key"
        incr east_failed
      }
    }
    foreach rf {rise fall} {
      dict lappend east_delays [list $port delay_$rf] [format %.5f [east_ps [dict get $arrivals "$clock ^" $rf]]]
      dict lappend east_delays [list $port slew_$rf] [format %.5f [get_property [get_ports $port] slew_max_$rf]]
    }
  }
}
puts "views: clock-to-output of [llength $east_outputs] east outputs at [llength $east_loads] loads in [expr {[clock seconds] - $east_started}] s"
if {$east_failed} {
  east_fail "$east_failed east-port measurements are missing"
}

# timing groups
set east_groups {}
foreach port $east_inputs {
  set lines {}
  foreach side {min max} type {hold_rising setup_rising} {
    lappend lines "      timing() {" \
      "        related_pin : \"$east_reference\";" \
      "        timing_type : $type;"
    foreach rf {rise fall} {
      lappend lines "        ${rf}_constraint(scalar) {" \
        "          values(\"[format %.5f [dict get $east_checks $port $side $rf]]\");" \
        "        }"
    }
    lappend lines "      }"
  }
  dict set east_groups $port $lines
}
set east_index "          index_1(\"[join [lmap load $east_loads {format %.5f $load}] {,  }]\");"
foreach port $east_outputs {
  set lines [list "      timing() {" \
    "        related_pin : \"$east_reference\";" \
    "        timing_type : rising_edge;"]
  foreach rf {rise fall} {
    foreach table [list cell_$rf ${rf}_transition] values [list delay_$rf slew_$rf] {
      lappend lines "        $table\($east_template\) {" $east_index \
        "          values(\"[join [dict get $east_delays [list $port $values]] ,]\");" \
        "        }"
    }
  }
  lappend lines "      }"
  dict set east_groups $port $lines
}

# Put each port's groups at the end of its pin group.
set east_kept {}
set east_target ""
set east_depth 0
set east_added 0
foreach line [split $body \n] {
  if {$east_target eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $east_groups $name]} {
    set east_target $name
    set east_level $east_depth
  }
  incr east_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$east_target ne "" && $east_depth == $east_level} {
    lappend east_kept {*}[dict get $east_groups $east_target]
    dict unset east_groups $east_target
    set east_target ""
    incr east_added
  }
  lappend east_kept $line
}
if {[dict size $east_groups]} {
  east_fail "no pin group for [join [dict keys $east_groups] {, }]"
}
set body [join $east_kept \n]
puts "views: east arcs added to $east_added pins against $east_reference"

proc east_interpolate {axis values load} {
  for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $load} {incr i} {}
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Read a value back from the finished model text.
proc east_model_value {body port type table load} {
  set first [string first "    pin(\"$port\") \{" $body]
  set last [string first "\n    \}" $body $first]
  if {$first < 0 || $last < 0} {
    return ""
  }
  foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} [string range $body $first $last]] {
    if {[string first "timing_type : $type;" $timing] < 0} continue
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)}]
    if {![regexp $pattern $timing -> axis values]} continue
    set values [lmap value [split $values ,] {string trim $value}]
    if {$axis eq ""} {
      return [lindex $values 0]
    }
    return [east_interpolate [lmap value [split $axis ,] {string trim $value}] $values $load]
  }
  return ""
}

# Check the sweep against write_timing_model's own table of a west output.
set east_worst 0
set east_probe [lindex $east_output_samples 0]
foreach load $east_loads measured [dict get $east_delays [list $east_probe delay_rise]] {
  set east_worst [expr {max($east_worst, abs([east_model_value $body $east_probe rising_edge cell_rise $load] - $measured))}]
}
puts [format "views: %s clock-to-output measured as the east outputs, at most %.2f ps from write_timing_model's over %d loads" \
  $east_probe $east_worst [llength $east_loads]]

# Print the sample arcs beside the block's own timing of the same corner.
# The block's figures carry the constraints' derates and the model's do
# not, so the two differ by about the derate's share of each path.
puts "views: sample arcs, model against report_checks, ps (rise at the port; outputs at $east_sample_load fF)"
puts [format "views: %-22s %-8s %10s %10s %10s %10s" port arc model measured report difference]
foreach port $east_samples {
  foreach side {max min} type {setup_rising hold_rising} {
    set east_model [east_model_value $body $port $type rise_constraint 0]
    set east_measured [dict get $east_checks $port $side rise]
    set east_value [dict get $east_report $port $side]
    puts [format "views: %-22s %-8s %10.2f %10.2f %10.2f %10.2f" $port [lindex [split $type _] 0] $east_model $east_measured $east_value [expr {$east_model - $east_value}]]
  }
}

foreach port $east_output_samples {
  set east_model [east_model_value $body $port rising_edge cell_rise $east_sample_load]
  set east_value [dict get $east_report $port out]
  set east_measured [east_interpolate $east_loads [dict get $east_delays [list $port delay_rise]] $east_sample_load]
  puts [format "views: %-22s %-8s %10.2f %10.2f %10.2f %10.2f" $port clk-out $east_model $east_measured $east_value [expr {$east_model - $east_value}]]
}
