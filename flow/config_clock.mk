# Usakos-LLR settings for the clock tree and hold repair

# clock tree; the SDC is read again once the tree is built
export PRE_CTS_TCL = $(LLR_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LLR_FLOW)/post_cts.tcl

# hold repair, one corner per session
export HOLD_SLACK_MARGIN = 15

# Leave setup margin for routing, which took 26 ps from the slack that
# placement parasitics gave on the transmit CRC data term.
export SETUP_SLACK_MARGIN = 20
