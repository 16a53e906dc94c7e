# Usakos-LLR settings for routing, ECO and the final stage

# Leave out the repair after global routing. It times both corners in one
# session, where a divided clock takes the slow corner's divider delay at
# the fast corner too, and repairs hold misses that are not there while
# hiding others. The ECO repairs on extracted wires, one corner at a time.
export SKIP_INCREMENTAL_REPAIR = 1

# clock wire layers, and V1 keep-outs at the clock gates' pin cuts
export PRE_GLOBAL_ROUTE_TCL = $(LLR_FLOW)/clock_trunks.tcl

# the keep-outs come out again before the routed database is written
export POST_DETAIL_ROUTE_TCL = $(LLR_FLOW)/route_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(LLR_FLOW)/final.tcl
