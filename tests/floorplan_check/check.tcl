# Floorplan and scan check

set placed_odb $::env(LLR_PLACED_ODB)
set floorplan_odb $::env(LLR_FLOORPLAN_ODB)
set config $::env(LLR_CONFIG)
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" \
    && [$master getType] ne "ENDCAP" && ![string match TAPCELL* [$master getName]]}]
}

# flow settings
puts "check: reading $config"
set handle [open $config]
set settings [read $handle]
close $handle
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^export $name = (\\S+)\$" $settings -> value]} {
    set value missing
  }
  set layer($name) $value
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set min_index [lsearch $layer_order $layer(MIN_ROUTING_LAYER)]
set max_index [lsearch $layer_order $layer(MAX_ROUTING_LAYER)]
result [expr {$max_index == 6 && $min_index >= 0 && $min_index <= $max_index}] routing_layers \
  "signal routing $layer(MIN_ROUTING_LAYER) to $layer(MAX_ROUTING_LAYER), required within M1 to M7 and up to M7"

# Hold the floorplan to 52% of cells and SRAMs over the core, within one
# percentage point, since the outline steps by whole rows and 8 sites.
puts "check: reading $floorplan_odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [logic_cell $master]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - 52.0) <= 1.0}] utilization \
  [format "%.2f%% at the floorplan, required 52 +- 1" $utilization]

# placed design
puts "check: reading $placed_odb"
set db [odb::dbDatabase_create]
odb::read_db $db $placed_odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# outline, held to the one frozen at the RTL freeze (eab680c)
set frozen_die {0.000 0.000 174.096 275.400}
set frozen_core {2.160 2.160 171.936 273.240}
set placed_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [microns $value]}]
set placed_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [microns $value]}]
result [expr {$placed_die eq $frozen_die && $placed_core eq $frozen_core}] frozen_outline \
  "die $placed_die and core $placed_core um, required die $frozen_die and core $frozen_core"
set aspect [expr {$core_height / $core_width}]
result [expr {abs($aspect - 1.6) <= 0.02}] outline \
  [format "core %.3f x %.3f um, height over width %.3f, required 1.6 +- 0.02" $core_width $core_height $aspect]

# SRAM rows
set south {}
set north {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getOrient] eq "R0" && abs([lindex $entry 1] - $core_ly) < 0.001} {
    lappend south $entry
  } elseif {[$inst getOrient] eq "MX" && abs([lindex $entry 3] - $core_uy) < 0.001} {
    lappend north $entry
  } else {
    lappend others $entry
  }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
result [expr {[llength $south] == 4 && [llength $north] == 4 && [llength $others] == 0}] sram_rows \
  "[llength $south] R0 flush south, [llength $north] MX flush north, [llength $others] elsewhere: [lmap e $others {lindex $e 4}]"
set fixed 1
foreach entry [concat $south $north $others] {
  if {[lindex $entry 6] ni {FIRM LOCKED COVER}} {
    set fixed 0
  }
}
result $fixed sram_fixed "every SRAM is fixed in place"

# Check the west strip, each SRAM's own channel, the east strip and the
# clock gap, all measured from the outline.
foreach row {south north} {
  set entries [set $row]
  if {[llength $entries] != 4} continue
  set west [expr {[lindex $entries 0 0] - $core_lx}]
  set east [expr {$core_ux - [lindex $entries 3 2]}]
  set channels {}
  for {set i 1} {$i < 4} {incr i} {
    lappend channels [expr {[lindex $entries $i 0] - [lindex $entries [expr {$i - 1}] 2]}]
  }
  set narrowest [tcl::mathfunc::min {*}$channels]
  result [expr {$west >= 31.0}] ${row}_west_strip [format "%.2f um west of the first SRAM, required 23 strip plus 8 channel" $west]
  result [expr {$narrowest >= 8.0}] ${row}_channels [format "narrowest channel %.2f um, required 8" $narrowest]
  result [expr {$east >= 15.0}] ${row}_east_strip [format "%.2f um east of the last SRAM, required 15" $east]
}
if {[llength $north] == 4} {
  set gap_x1 [lindex $north 1 2]
  set gap_x2 [lindex $north 2 0]
  set gap_middle [expr {($gap_x1 + $gap_x2) / 2.0}]
  set centre [expr {($core_lx + $core_ux) / 2.0}]
  result [expr {$gap_x2 - $gap_x1 >= 15.0 && abs($gap_middle - $centre) <= 0.1 * $core_width}] clock_gap \
    [format "north gap %.2f to %.2f um, middle %.2f against centre %.2f, required 15 wide within 10%% of the width" $gap_x1 $gap_x2 $gap_middle $centre]
}

# Check that every SRAM signal pin lies on the west face.
set off_face 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set inst_x [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {abs([[$iterm getBBox] xMin] - $inst_x) > $dbu / 10} {
      incr off_face
    }
  }
}
result [expr {$off_face == 0}] sram_pins_west "$off_face SRAM signal pins off the west face"

# keep-outs at the channel mouths
set mouths 0
foreach entry [concat $south $north] {
  lassign $entry x1 y1 x2 y2
  set band_y [expr {$y1 == $core_ly ? $y2 : $y1}]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[microns [$box xMax]] <= $x1 + 0.001 && [microns [$box xMax]] >= $x1 - 0.5 \
        && [microns [$box yMin]] <= $band_y && [microns [$box yMax]] >= $band_y} {
      incr mouths
      break
    }
  }
}
result [expr {$mouths == 8}] channel_mouths "$mouths of 8 channel mouths have a soft blockage"

# Check that no standard cell overlaps an SRAM.
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach entry [concat $south $north $others] {
    lassign $entry x1 y1 x2 y2
    if {[microns [$box xMax]] > $x1 && [microns [$box xMin]] < $x2 \
        && [microns [$box yMax]] > $y1 && [microns [$box yMin]] < $y2} {
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] sram_keepout "$overlaps standard cells overlap an SRAM"

# pin sides
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set middle_y [expr {$die_uy / 2.0}]
set rules {
  {pcs_tx_* west upper}
  {pcs_rx_* west lower}
  {xb_eg_* east upper}
  {xb_ig_* east lower}
  {apb_* north any}
  {scan_* north any}
  {pclk north any}
  {rst_n north any}
  {presetn north any}
  {clk_link north gap}
  {clk_sw_phase north gap}
  {scan_clk north gap}
}
foreach rule $rules {
  lassign $rule pattern side half
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]}
      north {set ok [expr {[$box yMax] == [$die yMax]}]}
    }
    switch $half {
      upper {set ok [expr {$ok && $y >= $middle_y}]}
      lower {set ok [expr {$ok && $y < $middle_y}]}
      gap {set ok [expr {$ok && [info exists gap_x1] && $x >= $gap_x1 && $x <= $gap_x2}]}
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count pins, required $side $half, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# Count flops by kind. Every flop must be a scan flop except those with an
# asynchronous set or reset, which have no scan twin.
set scan 0
set plain 0
set asynchronous 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable_net]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $name]} {
    incr scan
  } elseif {[regexp {^DFF[HL]Q} $name]} {
    incr plain
  } elseif {[regexp {^DFFASR} $name]} {
    incr asynchronous
  }
}
set flops [expr {$scan + $plain + $asynchronous}]
set share [expr {$flops ? 100.0 * $scan / $flops : 0.0}]
result [expr {$flops > 0 && $plain == 0}] scan_flops \
  [format "%d of %d flops are SDFH or SDFL (%.2f%%), %d plain, %d with asynchronous set or reset" $scan $flops $share $plain $asynchronous]

# Check that every scan enable is reached from the scan_en pin, through
# buffers only.
proc from_scan_en {net depth} {
  if {$depth > 64 || $net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    return [from_scan_en [[$inst findITerm A] getNet] [expr {$depth + 1}]]
  }
  return 0
}
set checked {}
set unreached 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr unreached
    continue
  }
  if {![dict exists $checked [$net getName]]} {
    dict set checked [$net getName] [from_scan_en $net 0]
  }
  if {![dict get $checked [$net getName]]} {
    incr unreached
  }
}
result [expr {$unreached == 0}] scan_enable "$unreached scan flops with SE not driven from scan_en"

if {$failures} {
  puts "check: FAIL ($failures items)"
  exit 1
}
puts "check: PASS"
exit 0
