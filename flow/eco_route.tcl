# Usakos-LLR ECO, route step: sourced by eco.tcl with the repaired database
# loaded, after both corners' repair steps.

set block [ord::get_db_block]

# Leave the filled route as it is when neither repair step changed it.
set unrouted 0
set fillers 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$unrouted == 0 && $fillers > 0} {
  puts "eco: no net changed, filled route unchanged"
  orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_ECO_OUTPUT)
  return
}
puts "eco: $unrouted nets to route, $fillers fillers"

# Route every signal net again from its guide. The router takes a guide for
# every net after the incremental global route, and in r10 it laid new wires
# over the kept ones (102,150 markers after its first pass, 930,845 um of
# wire, against 34,690 markers for the whole route from empty).
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared more nets removed, guides kept"

# The same V1 keep-outs at the clock gates' pin cuts as in the route stage.
source $::env(LLR_ROOT)/flow/via_keepout.tcl
llr_via_keepout_add {ICG*DC_*}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1
llr_via_keepout_remove
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and tie new cells to the supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(LLR_ECO_OUTPUT)
