# Usakos-LLR constraints on the built tree

# Read the SDC again so that port delays count from the registers' mean
# clock arrival, then repair against it.
set ::clock_tree_built 1
read_sdc $::env(LLR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
