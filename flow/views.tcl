# Usakos-LLR hand-off views

set design usakos_llr
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# Write the abstract and both netlists from one session. No Liberty is read,
# so cells without signal pins (taps, fillers, decaps) are the physical ones.
if {$step eq "layout"} {
  puts "views: reading $odb"
  read_db $odb
  set block [ord::get_db_block]

  puts "views: writing $design.lef"
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Drop the obstruction on the supply pin layer when the supply pins are
  # all that the block has there, because the layer-wide obstruction would
  # cover the very pins that the top grid must reach.
  set supply_layer $::env(VIEWS_SUPPLY_LAYER)
  set pin_boxes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          dict set pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
      }
    }
  }
  set other 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer \
            && ![dict exists $pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          incr other
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION]} {
        set layers [list [[$decoder getLayer] getName]]
      } else {
        continue
      }
      if {$supply_layer in $layers} {
        incr other
      }
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
        incr other
      }
    }
  }
  puts "views: $supply_layer holds [dict size $pin_boxes] supply pin shapes and $other other shapes"

  # Stretch each obstruction over the whole outline. The occupied area
  # stops short of the south edge, where the block has no pin, and would
  # leave a strip inside the block open to the top's wiring.
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set handle [open $out/$design.lef]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set section ""
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq $supply_layer && $other == 0}]
    }
    if {$section ne "obs"} {
      set skip 0
    }
    if {$section eq "obs" && [regexp {^(\s*)RECT\M} $line -> indent]} {
      set line "$indent$outline"
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set handle [open $out/$design.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "views: obstructions of $design.lef cover the outline, [expr {$other == 0 ? "none on $supply_layer" : "$supply_layer included"}]"

  # netlists
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: writing $design.v without [llength $physical] physical-only cell types"
  write_verilog -remove_cells $physical $out/$design.v

  puts "views: writing ${design}_pg.v with supply pins and every cell"
  write_verilog -include_pwr_gnd $out/${design}_pg.v

  # Check the abstract for every port and both supplies.
  set handle [open $out/$design.lef]
  set lef [read $handle]
  close $handle
  set pins [regexp -all -line {^\s*PIN \S+} $lef]
  set ports [llength [$block getBTerms]]
  set supplies [regexp -all -line {^\s*USE (POWER|GROUND) ;} $lef]
  set obstruction [regexp -line {^\s*OBS\s*$} $lef]
  puts "views: $design.lef has $pins pins for $ports ports, $supplies supply pins, [expr {$obstruction ? {} : {no }}]obstructions"
  if {$pins != $ports || $supplies != 2 || !$obstruction} {
    puts "views: FAIL $design.lef is incomplete"
    exit 1
  }
  exit 0
}

if {$step ne "timing"} {
  puts "views: FAIL unknown step $step"
  exit 1
}

# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output delays.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set spef $::env(VIEWS_SPEF)
set model $out/${design}_${corner}_$mode.lib
puts "views: $corner corner, $mode mode"
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $odb

# Leave out set_driving_cell, because write_timing_model counts the clock
# port's driving cell into every arc (about 25 ps here). Leave out set_load
# too. write_timing_model does not set aside a load that the constraints
# put on a port, which added about 11 ps to every output table at SS, and
# a lower set_load on the same port later has no effect. In shift, also
# leave scan_en free: OpenSTA passes no clock edge through a clock gate
# whose enable is held at 1, which would leave the chains that start or end
# behind a gate without arcs. The capture paths then join the model.
set handle [open $::env(VIEWS_SDC)]
set constraints [read $handle]
close $handle
set kept {}
set dropped {}
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend dropped set_driving_cell
  } elseif {[regexp {^\s*set_load\M} $line]} {
    lappend dropped set_load
  } elseif {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} {
    lappend dropped "set_case_analysis on scan_en"
  } else {
    lappend kept $line
  }
}
file mkdir $out/work
set model_sdc $out/work/${design}_${corner}_$mode.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle

# Hold scan_en low in func, as the sign-off func mode does.
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}

set ::clock_tree_built 1
puts "views: reading [file tail $spef]"
read_spef $spef
puts "views: reading [file tail $::env(VIEWS_SDC)] without [join $dropped {, }]"
read_sdc $model_sdc
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_selects.tcl]
  llr_shift_mux_selects
}

# Keep the source latency of the port clocks out of the model. The
# generated clocks keep theirs, which runs from clk_link through the tree to
# their gate copies.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}

puts "views: writing [file tail $model]"
write_timing_model -library_name ${design}_${corner}_$mode -cell_name $design $model.body
set handle [open $model.body]
set body [read $handle]
close $handle

# Add the east ports' arcs against clk_link.
if {$mode eq "func"} {
  source [file join [file dirname [info script]] views_east.tcl]
}

# Count the signal ports that got timing arcs.
set pins [regexp -all -line {^\s*pin\s*\(} $body]
set arcs [regexp -all -line {^\s*timing\s*\(} $body]
set timed [dict create]
set pin ""
foreach line [split $body \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
    dict set timed $pin 1
  }
}
set signal_ports 0
set untimed [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  if {![dict exists $timed $name]} {
    dict incr untimed [regsub {\[\d+\]$} $name {}]
  }
}
set missing [lmap {name count} $untimed {expr {$count > 1 ? "$name ($count)" : $name}}]
puts "views: [file tail $model] has $pins pins for $signal_ports signal ports, $arcs timing arcs on [dict size $timed] pins"
if {$pins < $signal_ports || $arcs == 0} {
  puts "views: FAIL [file tail $model] is incomplete"
  file delete $model.body
  exit 1
}

# Head the model with its source, the ports left without arcs and the SRAM
# caveat.
set header [list \
  "$design timing model, $corner corner, $mode mode" \
  "Generated by flow/views.tcl with write_timing_model from [file tail $odb] and [file tail $spef]," \
  "with only the $corner corner's libraries loaded and [file tail $::env(VIEWS_SDC)] without [join $dropped {, }]." \
  "[dict size $timed] of $signal_ports signal ports have timing arcs."]
lappend header \
  "Its arcs carry neither the timing derates nor the clock uncertainty of the constraints," \
  "which write_timing_model sets aside, so apply your own to the model cell."
if {$mode eq "func"} {
  lappend header \
    "The xb_* arcs are measured by flow/views_east.tcl in the same session and refer to" \
    "the clk_link rising edge on which clk_sw rises, the edge that ends a clk_link cycle" \
    "with clk_sw_phase high. clk_sw has twice the clk_link period, so time them with a" \
    "multicycle path of 2 for setup and 1 for hold on clk_link."
}
if {[llength $missing]} {
  lappend header "Without arcs:"
  set line ""
  foreach item $missing {
    if {[string length "$line, $item"] > 72} {
      lappend header "  $line,"
      set line $item
    } else {
      set line [expr {$line eq "" ? $item : "$line, $item"}]
    }
  }
  lappend header "  $line."
}
lappend header \
  "SRAM timing rests on fakeram_256x128.lib, which has a typical corner only, so every" \
  "figure that involves the replay SRAMs is an estimate."
set handle [open $model w]
puts $handle "/*"
foreach line $header {
  puts $handle " * $line"
}
puts $handle " */"
puts -nonewline $handle $body
close $handle
file delete $model.body
exit 0
