# Usakos-LLR after detailed routing: take out the V1 keep-outs that the
# global route stage put in, before the routed database is written.
source $::env(LLR_FLOW)/via_keepout.tcl
llr_via_keepout_remove
