# Usakos-LLR clock wires

# Route the clock nets above the leaves on M4 to M7. In r07, 84% of the
# routed clock wire lay on M2 to M4 and 66% on M2 and M3, which have 2.4
# and 1.9 times M5's resistance per micron, while the tree was built on an
# M5 estimate. M4 to M7 lie within 20 ohm per micron. The global router
# applies this range to nets that reach no register clock pin, so the leaf
# nets are routed as signals (r09: 88% of the 14,140 um above the leaves on
# M4 and M5, 75% of the 56,005 um of leaf wire on M2 and M3).
set_routing_layers -clock M4-M7

# V1 keep-outs at the clock gates' pin cuts, before pin access (V1.S.2);
# the detailed route stage removes them.
source $::env(LLR_FLOW)/via_keepout.tcl
llr_via_keepout_add {ICG*DC_*}
