# Usakos-LLR floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master fakeram_256x128

# measure the swapped netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen at the RTL freeze (eab680c): a 169.776 x 271.080 um
# core in a 174.096 x 275.400 um die. It was sized then for 52% starting
# utilization at 1.6:1, taller than wide, with widths in steps of 0.432 um
# (8 sites, 9 M5 tracks) and a row count of 4 mod 8, which leaves the
# mirrored north SRAMs, flush with the top edge, with their M4 pins on the
# M4 tracks. It is written here rather than derived from each netlist, so
# that no later netlist moves it; the utilization that this netlist gives
# is printed.
set margin $::env(CORE_MARGIN)
set row_height 0.27
set x_step 0.432
set core_width 169.776
set rows 1004
set core_height [expr {$rows * $row_height}]
if {$rows % 8 != 4 || abs($core_width / $x_step - round($core_width / $x_step)) > 1e-6} {
  error "floorplan: the frozen core is off the row or M5 track grid"
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_ux $die_uy" \
  -core_area "$core_lx $core_ly $core_ux $core_uy" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# find the replay SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $srams]"
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Set the columns from the west. The two west columns take the least
# room that holds the west strip and their channels, so that the clock gap
# between columns 1 and 2 sits near the middle, and the channel of column 2
# is the gap itself. Room left over widens the west strip, the channels
# and the east strip.
set west_min 23.0
set east_min 15.0
set channel_min 8.0
set gap 15.0
set west_room [expr {$core_width / 2.0 - $gap / 2.0 - 2 * $sram_width}]
set west_extra [expr {max(0.0, $west_room - $west_min - 2 * $channel_min)}]
set west_strip [expr {$west_min + $west_extra / 2.0}]
set channel [expr {$channel_min + $west_extra / 4.0}]
set east_room [expr {$core_width - $west_strip - 2 * $channel - $gap - 4 * $sram_width}]
set east_extra [expr {$east_room - $east_min - $channel_min - 4 * $x_step}]
if {$east_extra < 0} {
  error "floorplan: core width $core_width um cannot hold the SRAM columns"
}
set east_channel [expr {$channel_min + $east_extra / 2.0}]

# Round each column up to the grid, so that no channel or strip shrinks.
set channel_width [list $channel $channel $gap $east_channel]
set column_x {}
set x [expr {$core_lx + $west_strip}]
foreach width $channel_width {
  set x [expr {$core_lx + $x_step * ceil(($x + $width - $core_lx) / $x_step - 1e-6)}]
  lappend column_x $x
  set x [expr {$x + $sram_width}]
}
if {$core_ux - $x < $east_min} {
  error "floorplan: east strip of [expr {$core_ux - $x}] um is below $east_min um"
}

# Place the south row flush with the south edge and the north row, mirrored
# about x, flush with the north edge. Both rows then face their clock pins
# to the central band and their signal pins west.
set south_y $core_ly
set north_y [expr {$core_uy - $sram_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  place_macro -macro_name [lindex $srams $column] -location "$x $south_y" -orientation R0
  place_macro -macro_name [lindex $srams [expr {$column + 4}]] -location "$x $north_y" -orientation MX
}
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Put soft blockages at the channel mouths, where the SRAM buses meet the
# central band, so that the placer leaves the mouths to the router.
set mouth_depth 10.0
for {set column 0} {$column < 4} {incr column} {
  set x2 [lindex $column_x $column]
  if {$column == 0} {
    set x1 [expr {$x2 - $channel}]
  } else {
    set x1 [expr {[lindex $column_x [expr {$column - 1}]] + $sram_width}]
  }
  foreach {y1 y2} [list \
    [expr {$south_y + $sram_height - $mouth_depth}] [expr {$south_y + $sram_height}] \
    $north_y [expr {$north_y + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
  }
}
puts "floorplan: 8 soft blockages at the channel mouths"

# Place pins by edge and half: PCS on the west, crossbar on the east, and
# clocks, resets, scan and APB on the north, with the link and scan clocks
# and the phase mark in the clock gap.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set middle_y [expr {$die_uy / 2.0}]
set gap_x1 [expr {[lindex $column_x 1] + $sram_width}]
set gap_x2 [lindex $column_x 2]
set north_x1 [expr {$core_lx + $west_strip}]
set north_x2 [expr {[lindex $column_x 3] + $sram_width}]

set_io_pin_constraint -region "left:$middle_y-$core_uy" -group -order \
  -pin_names [port_names {pcs_tx_valid pcs_tx_sof pcs_tx_data*}]
set_io_pin_constraint -region "left:$core_ly-$middle_y" -group -order \
  -pin_names [port_names {pcs_rx_valid pcs_rx_sof pcs_rx_fec_err pcs_rx_data*}]
set_io_pin_constraint -region "right:$middle_y-$core_uy" -group -order \
  -pin_names [port_names {xb_eg_*}]
set_io_pin_constraint -region "right:$core_ly-$middle_y" -group -order \
  -pin_names [port_names {xb_ig_*}]
set_io_pin_constraint -region "top:$gap_x1-$gap_x2" \
  -pin_names [port_names {clk_link clk_sw_phase scan_clk}]
set_io_pin_constraint -region "top:$north_x1-$north_x2" \
  -pin_names [port_names {pclk rst_n presetn apb_* scan_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5
puts "floorplan: [llength [$block getBTerms]] pins placed"
