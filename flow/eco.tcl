# Usakos-LLR timing ECO on the routed database
#
# Steps, each a session of its own with one corner loaded:
#   extract  extract the filled route at one corner and time it
#   repair   repair that corner on its extraction, place the changes and
#            route them globally, without detailed routing
#   route    route every signal net again from its guide, once for both
#            corners' changes, and fill the rows

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LLR_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set corner $::env(CORNERS)
set step $::env(LLR_ECO_STEP)
set reports $::env(REPORTS_DIR)
set spef $::env(RESULTS_DIR)/5_eco_$corner.spef

# Time the scan ports too, as sign-off does.
source /opt/signoff/sdc.tcl
read_sdc $::env(LLR_ROOT)/constraints/usakos_llr_func_scan.sdc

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
} elseif {$step ne "repair"} {
  error "eco: unknown step $step"
}

read_spef $spef

# Give the fast corner the stand-in for SS setup that the hold stage uses,
# so that its hold repair leaves the setup that SS needs.
if {$corner eq "fast"} {
  set_timing_derate -late -data -cell_delay 2.1
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
puts [format "eco: %s corner before repair, setup %.1f ps, hold %.1f ps, %d slew violations" $corner \
  $setup $hold $slew]

# Leave the database as it is when the corner is met.
if {$hold >= 0 && ($corner ne "slow" || ($slew == 0 && $setup >= 0))} {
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

# Take the fillers out and open the routing for changes. New and changed
# nets are estimated by placement, and the extracted wires stand for the
# others.
set before [eco_net_pins $block]
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
estimate_parasitics -placement
read_spef $spef

# Repair slew at the slow corner, against 220 ps to leave room under the
# SDC's 250, then setup there, then hold. None removes a buffer, since the
# incremental global router stops on a removed cell (GRT-0703).
set_dont_use $::env(DONT_USE_CELLS)
if {$corner eq "slow" && $slew > 0} {
  set_max_transition 220 [current_design]
  repair_design -verbose
}
if {$corner eq "slow" && $setup < 0} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {$hold < 0} {
  repair_timing -hold -hold_margin 3 -setup_margin 5 -verbose
}
puts [format "eco: after repair, setup %.1f ps, hold %.1f ps, %d slew violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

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
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$corner.rpt

orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_ECO_OUTPUT)
