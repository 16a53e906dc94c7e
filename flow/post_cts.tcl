# Usakos-LLR constraints on the built tree

# Read the SDC again so that port delays count from the registers' mean
# clock arrival, then repair setup against it. Hold is repaired in the next
# stage, one corner per session.
set ::clock_tree_built 1
read_sdc $::env(LLR_SDC)
estimate_parasitics -placement

# Repair slew against 180 ps rather than the SDC's 250. The scan enable
# nets to the clock gate copies came out at up to 495 ps once routed,
# where the placement estimate had them within 250.
set_max_transition 180 [current_design]

# Repair slew, load and fanout first. The clock gate copies hang on the
# enable and scan_en nets that placement buffered for the single gates,
# which left 2.9 ns of slew on scan_en and fanouts of 53 on enables.
repair_design_helper
set hold_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(LLR_SETUP_REPAIR_MARGIN)
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $hold_margin
detailed_placement
check_placement -verbose
