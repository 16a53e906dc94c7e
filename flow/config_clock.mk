# Usakos-LLR settings for the clock tree and hold repair

# clock tree; the SDC is read again once the tree is built
export PRE_CTS_TCL = $(LLR_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LLR_FLOW)/post_cts.tcl

# hold repair, one corner per session
export HOLD_SLACK_MARGIN = 20

# Setup that hold repair keeps on a path it buffers.
export SETUP_SLACK_MARGIN = 20

# Setup that the setup repairs after the tree aim at, on placement
# parasitics. Routing took 71 ps from r12's worst path, +35.8 ps in the hold
# stage and -35.5 ps signed off (64 ps of it in the data path's fanout
# buffers and wires), and r12 signed off at -35.5 ps after repairs to 20.
export LLR_SETUP_REPAIR_MARGIN = 50
