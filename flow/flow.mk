# Usakos-LLR flow stages

LLR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(LLR_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/usakos_llr/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_CONFIG = $(LLR_ROOT)/flow/config.mk
FLOW_THREADS = 8
ROUTE_THREADS = 12

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS)

FLOW_COMMON = $(FLOW_CONFIG) $(LLR_ROOT)/constraints/usakos_llr_func.sdc
CLOCK_CONFIG = $(LLR_ROOT)/flow/config_clock.mk
ROUTE_CONFIG = $(CLOCK_CONFIG) $(LLR_ROOT)/flow/config_route.mk
FLOW_RTL = $(LLR_ROOT)/rtl/llr_pkg.sv \
  $(sort $(filter-out $(LLR_ROOT)/rtl/llr_pkg.sv,$(wildcard $(LLR_ROOT)/rtl/*.sv)))

SYNTH_INPUTS = $(FLOW_COMMON) $(FLOW_RTL)
FLOORPLAN_INPUTS = $(FLOW_COMMON) $(FLOW_RESULTS)/1_synth.odb \
  $(LLR_ROOT)/flow/scan_swap.tcl $(LLR_ROOT)/flow/floorplan.tcl \
  $(LLR_ROOT)/flow/pdn.tcl
PLACE_INPUTS = $(FLOW_COMMON) $(FLOW_RESULTS)/2_floorplan.odb \
  $(LLR_ROOT)/flow/place.tcl $(LLR_ROOT)/flow/scan_stitch.tcl
CTS_INPUTS = $(FLOW_COMMON) $(CLOCK_CONFIG) $(FLOW_RESULTS)/3_place.odb \
  $(LLR_ROOT)/flow/cts.tcl $(LLR_ROOT)/flow/post_cts.tcl
HOLD_INPUTS = $(FLOW_COMMON) $(CLOCK_CONFIG) $(FLOW_RESULTS)/4_1_cts.odb $(LLR_ROOT)/flow/hold.tcl \
  $(LLR_ROOT)/flow/timing_pins.tcl $(LLR_ROOT)/flow/shift_selects.tcl \
  $(LLR_ROOT)/constraints/usakos_llr_func_scan.sdc $(LLR_ROOT)/constraints/usakos_llr_shift.sdc
ROUTE_INPUTS = $(FLOW_COMMON) $(ROUTE_CONFIG) $(FLOW_RESULTS)/4_cts.odb $(LLR_ROOT)/flow/clock_trunks.tcl \
  $(LLR_ROOT)/flow/via_keepout.tcl $(LLR_ROOT)/flow/route_post.tcl
ECO_INPUTS = $(FLOW_COMMON) $(ROUTE_CONFIG) $(FLOW_RESULTS)/5_3_fillcell.odb $(LLR_ROOT)/flow/eco.tcl \
  $(LLR_ROOT)/flow/eco_route.tcl $(LLR_ROOT)/flow/via_keepout.tcl $(LLR_ROOT)/flow/timing_pins.tcl \
  $(LLR_ROOT)/flow/shift_selects.tcl \
  $(LLR_ROOT)/constraints/usakos_llr_func_scan.sdc $(LLR_ROOT)/constraints/usakos_llr_shift.sdc
FINAL_INPUTS = $(FLOW_COMMON) $(ROUTE_CONFIG) $(FLOW_RESULTS)/5_route.odb $(LLR_ROOT)/flow/final.tcl

# Run stage $(1) with ORFS targets $(2) unless the SHA-256 of files $(3),
# with the tool versions, matches the one recorded by its last good run and
# its database $(4) exists. File dates are not read, because a checkout or a
# rebuilt earlier stage with the same content must not start a rerun. Names
# are hashed relative to the checkout, so that a checkout at another path
# keeps the stamps of the build folder that it is given. Each
# stage keeps the database that ORFS writes for it in build/flow.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { openroad -version; yosys -V; for f in $(3); do echo "$${f#$(LLR_ROOT)/}"; cat "$$f"; done; } | sha256sum | cut -c1-64 ); \
	if [ -f "$(4)" ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "flow: $(1) inputs unchanged, keeping $(4)"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(FLOW_STAMPS)/$(1).sha256; \
	  $(ORFS) $(2) && echo "$$hash" > $(FLOW_STAMPS)/$(1).sha256; \
	fi
	@test -f $(FLOW_STAMPS)/$(1).sha256
endef

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-hold flow-route flow-eco flow-final \
  flow-report-place flow-picture flow-check

flow-synth:
	$(call flow_stage,synth,do-yosys-canonicalize do-yosys do-1_synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb)

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,do-floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb)

flow-place: flow-floorplan
	$(call flow_stage,place,do-place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb)

flow-cts: flow-place
	$(call flow_stage,cts,do-cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb)

# Hold is repaired in func mode at the fast corner and then at the slow
# one, then in shift mode at both, each in a session with that corner and
# mode alone, as sign-off times them, and last in func mode at the fast
# corner again, after the slow sessions' setup repair has resized cells.
# The stage reads the tree's database and writes 4_cts.odb over ORFS's
# copy of it.
flow-hold: flow-cts
	$(call flow_stage,hold,run RUN_SCRIPT=$(LLR_ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_2_hold_fast \
	  CORNERS=fast LLR_HOLD_MODE=func LLR_HOLD_INPUT=4_1_cts.odb LLR_HOLD_OUTPUT=4_2_hold_fast.odb && \
	  $(ORFS) run RUN_SCRIPT=$(LLR_ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_3_hold_slow \
	  CORNERS=slow LLR_HOLD_MODE=func LLR_HOLD_INPUT=4_2_hold_fast.odb LLR_HOLD_OUTPUT=4_3_hold_slow.odb && \
	  $(ORFS) run RUN_SCRIPT=$(LLR_ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_4_hold_shift_fast \
	  CORNERS=fast LLR_HOLD_MODE=shift LLR_HOLD_INPUT=4_3_hold_slow.odb LLR_HOLD_OUTPUT=4_4_hold_shift_fast.odb && \
	  $(ORFS) run RUN_SCRIPT=$(LLR_ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_5_hold_shift_slow \
	  CORNERS=slow LLR_HOLD_MODE=shift LLR_HOLD_INPUT=4_4_hold_shift_fast.odb LLR_HOLD_OUTPUT=4_5_hold_shift_slow.odb && \
	  $(ORFS) run RUN_SCRIPT=$(LLR_ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_6_hold_fast_last \
	  CORNERS=fast LLR_HOLD_MODE=func LLR_HOLD_INPUT=4_5_hold_shift_slow.odb LLR_HOLD_OUTPUT=4_cts.odb,$(HOLD_INPUTS),$(FLOW_RESULTS)/4_cts.odb)

flow-route: flow-hold
	$(call flow_stage,route,do-route NUM_CORES=$(ROUTE_THREADS),$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_3_fillcell.odb)

# The ECO stage is on (LLR_ECO = 1). A detailed route in a new session
# routes every net again, also where the ECO keeps the wires (r10: 1,101,683
# guides and 102,150 markers after the first pass over the kept wires; a
# trial on r12's ECO assigned every guide again and held 28.8 GB at 20% of
# its first pass), so the ECO costs one whole detailed route: r14's took
# 76 minutes in all. With LLR_ECO = 0, flow-eco takes the filled route as
# 5_route.odb, as r11 to r13 were built.
LLR_ECO ?= 1

# The ECO extracts the filled route at SS and at FF, each alone in its
# session, repairs func at SS on its extraction and then at FF on its own,
# then shift hold at FF, placing and globally routing the changes in each
# session, and then routes every signal net once from its guide. It reads the filled route and writes 5_route.odb over
# ORFS's copy of it, so that the stage can run again from the same start.
# Its last session extracts that route at SS and fails the stage if a pin
# is over the SDC's 250 ps slew limit.
ECO_RUN = $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(LLR_ROOT)/flow/eco.tcl

flow-eco: flow-route
ifeq ($(LLR_ECO),1)
	$(call flow_stage,eco,NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(LLR_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_slow_extract CORNERS=slow LLR_ECO_STEP=extract LLR_ECO_INPUT=5_3_fillcell.odb && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_fast_extract CORNERS=fast LLR_ECO_STEP=extract \
	  LLR_ECO_INPUT=5_3_fillcell.odb && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_eco_slow CORNERS=slow LLR_ECO_STEP=repair \
	  LLR_ECO_INPUT=5_3_fillcell.odb LLR_ECO_OUTPUT=5_6_eco_slow.odb && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_7_eco_fast CORNERS=fast LLR_ECO_STEP=repair \
	  LLR_ECO_INPUT=5_6_eco_slow.odb LLR_ECO_OUTPUT=5_7_eco_fast.odb && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_8_eco_shift_fast CORNERS=fast LLR_ECO_STEP=shift \
	  LLR_ECO_INPUT=5_7_eco_fast.odb LLR_ECO_OUTPUT=5_8_eco_shift_fast.odb && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_9_eco_route CORNERS=slow LLR_ECO_STEP=route \
	  LLR_ECO_INPUT=5_8_eco_shift_fast.odb LLR_ECO_OUTPUT=5_route.odb && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_10_eco_check CORNERS=slow LLR_ECO_STEP=check \
	  LLR_ECO_INPUT=5_route.odb,$(ECO_INPUTS),$(FLOW_RESULTS)/5_route.odb)
else
	@echo "flow: eco off, 5_route.odb is the filled route"
	@cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	@rm -f $(FLOW_STAMPS)/eco.sha256
endif

flow-final: flow-eco
	$(call flow_stage,final,do-finish do-gds,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds)

# placed timing per clock, congestion estimate and picture
flow-report-place: flow-place
	cd $(LLR_ROOT) && $(ORFS) run RUN_SCRIPT=$(LLR_ROOT)/flow/report_place.tcl \
	  LLR_ODB=$(FLOW_RESULTS)/3_place.odb LLR_REPORTS=$(FLOW_WORK)/place_reports

# layout picture of the routed block, supplies hidden
flow-picture: flow-final
	$(PYTHON_EXE) $(LLR_ROOT)/flow/picture.py $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/layout.png 500

flow-check: flow-place
	$(LLR_ROOT)/tests/floorplan_check/run.sh $(FLOW_RESULTS)/3_place.odb
