# Usakos-LLR sign-off and hand-off views

SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_CONFIG = signoff/usakos_llr.toml
SIGNOFF_JOBS = 8
# extra flags for signoff run, such as --record
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = build/signoff/full
SIGNOFF_LOGS = build/signoff/scripts

FINAL_RESULTS = $(SIGNOFF_ROOT)/build/flow/results/asap7/usakos_llr/base
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
FINAL_CHAINS = $(FINAL_RESULTS)/scan_chains.txt

VIEWS = $(SIGNOFF_ROOT)/build/views
VIEWS_THREADS = 3
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
VIEWS_SUPPLY_LAYER = M9
VIEWS_SCRIPT = $(SIGNOFF_ROOT)/flow/views.tcl
VIEWS_EAST = $(SIGNOFF_ROOT)/flow/views_east.tcl $(SIGNOFF_ROOT)/flow/shift_selects.tcl
VIEWS_GDS = $(SIGNOFF_ROOT)/flow/views_gds.py
VIEWS_CHECK = $(SIGNOFF_ROOT)/tests/views_check/run.sh
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(SIGNOFF_ROOT)/constraints/usakos_llr_$(mode).sdc)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPT)

VIEW_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS)/usakos_llr_$(corner)_$(mode).lib))
VIEW_LAYOUT = $(VIEWS)/usakos_llr.lef $(VIEWS)/usakos_llr.v $(VIEWS)/usakos_llr_pg.v
VIEW_SKEW = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/crossing_skew_$(corner).txt)
VIEW_FILES = $(VIEWS)/usakos_llr.gds $(VIEW_LAYOUT) $(VIEW_LIBERTY) $(VIEWS)/usakos_llr.spef \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/usakos_llr_$(mode).sdc) $(VIEW_SKEW)

.PHONY: signoff views views-inputs

# Run every check side by side to the end and fail after the summary. Each
# check writes its own log, whose last lines are shown when it ends. Views
# are built by calling make by name, because a recipe that names $(MAKE)
# runs even under make -n.
signoff: flow-final
	@cd $(SIGNOFF_ROOT); \
	mkdir -p $(SIGNOFF_LOGS); \
	names=(); \
	pids=(); \
	check() { \
	  local name=$$1; \
	  shift; \
	  echo "signoff: starting $$name"; \
	  "$$@" > "$(SIGNOFF_LOGS)/$${name// /_}.log" 2>&1 & \
	  names+=("$$name"); \
	  pids+=($$!); \
	}; \
	check "signoff run" signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	check "views" make --no-print-directory views; \
	check "scan shift" tests/scan_shift/run.sh $(FINAL_ODB) $(FINAL_CHAINS); \
	check "clock report SS" tests/clock_report/run.sh --corner slow --spef $(FINAL_SPEF) $(FINAL_ODB); \
	check "clock report FF" tests/clock_report/run.sh --corner fast --spef $(FINAL_SPEF) $(FINAL_ODB); \
	check "SLVT share" tests/slvt_share/run.sh $(FINAL_ODB); \
	check "route check" tests/route_check/run.sh $(FINAL_ODB); \
	check "xcheck" tests/xcheck/run.sh; \
	check "divider phase" tests/divider_phase/run.sh; \
	results=(); \
	failed=0; \
	for index in "$${!pids[@]}"; do \
	  name=$${names[$$index]}; \
	  if wait "$${pids[$$index]}"; then \
	    results+=("PASS $$name"); \
	  else \
	    results+=("FAIL $$name"); \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "signoff: $$name ended"; \
	  tail -n 5 "$(SIGNOFF_LOGS)/$${name// /_}.log"; \
	done; \
	echo "signoff: summary"; \
	for line in "$${results[@]}"; do \
	  echo "signoff: $$line"; \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "signoff: FAIL ($$failed of $${#results[@]} failed)"; \
	  exit 1; \
	fi; \
	echo "signoff: PASS"

# hand-off views from the final database, checked once all are written
views: views-inputs $(VIEWS)/manifest.txt
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS)"
	@$(VIEWS_CHECK) $(VIEWS)

views-inputs:
	@missing=0; \
	for file in $(FINAL_ODB) $(FINAL_GDS) $(FINAL_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPT) $(VIEWS_EAST) $(VIEWS_GDS) $(VIEWS_CHECK); do \
	  if [ ! -f "$$file" ]; then \
	    echo "views: missing $$file"; \
	    missing=1; \
	  fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "views: FAIL"; \
	  exit 1; \
	fi; \
	mkdir -p $(VIEWS)/work

# Draw the SRAM abstracts into the flow's GDS, whose fakeram_256x128 cells
# are empty because the kit has a LEF, Liberty and Verilog model of that
# macro and no layout.
$(VIEWS)/usakos_llr.gds: $(FINAL_GDS) $(VIEWS_GDS) | views-inputs
	@settings=$$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(SIGNOFF_ROOT)/flow/config.mk print-KLAYOUT_TECH_FILE print-ADDITIONAL_LEFS); \
	technology=$$(echo "$$settings" | sed -n 's/^KLAYOUT_TECH_FILE: //p'); \
	lefs=$$(echo "$$settings" | sed -n 's/^ADDITIONAL_LEFS: //p'); \
	if [ ! -f "$$technology" ] || [ -z "$$lefs" ]; then \
	  echo "views: FAIL, no KLayout technology or macro LEF from the flow settings"; \
	  exit 1; \
	fi; \
	set -o pipefail; \
	$(PYTHON_EXE) $(VIEWS_GDS) $< $(VIEWS)/work/usakos_llr.gds $$technology $$lefs 2>&1 | tee $(VIEWS)/work/gds.log \
	  || { rm -f $(VIEWS)/work/usakos_llr.gds; echo "views: FAIL, see $(VIEWS)/work/gds.log"; exit 1; }; \
	mv $(VIEWS)/work/usakos_llr.gds $@

# One SPEF serves both corners. The platform has one set of extraction
# rules (rcx_patterns.rules) and the flow one RC corner, so the slow and
# fast extractions would be the same file.
$(VIEWS)/usakos_llr.spef: $(FINAL_SPEF) | views-inputs
	@echo "views: copying $(notdir $<)"
	@cp $< $@

$(VIEWS)/usakos_llr_%.sdc: $(SIGNOFF_ROOT)/constraints/usakos_llr_%.sdc | views-inputs
	@echo "views: copying $(notdir $<)"
	@cp $< $@

# abstract and netlists
$(VIEW_LAYOUT) &: $(FINAL_ODB) $(VIEWS_SCRIPT) | views-inputs
	@echo "views: abstract and netlists from $(notdir $(FINAL_ODB))"
	@set -o pipefail; \
	VIEWS_STEP=layout VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS) VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) \
	  $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS)/work/layout.log | grep --line-buffered -E '^(views:|\[ERROR|Error)' \
	  || { rm -f $(VIEW_LAYOUT); echo "views: FAIL, see $(VIEWS)/work/layout.log"; exit 1; }

# Write one timing model per corner and mode, each in a session of its own,
# with that corner's libraries from the flow settings.
$(VIEWS)/usakos_llr_%.lib: $(FINAL_ODB) $(FINAL_SPEF) $(VIEWS_SCRIPT) $(VIEWS_EAST) $(VIEWS_SDC) | views-inputs
	@corner=$(word 1,$(subst _, ,$*)); \
	mode=$(word 2,$(subst _, ,$*)); \
	variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	libs=$$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(SIGNOFF_ROOT)/flow/config.mk print-$$variable | sed -n "s/^$$variable: //p"); \
	if [ -z "$$libs" ]; then \
	  echo "views: FAIL, no Liberty files for the $$corner corner"; \
	  exit 1; \
	fi; \
	for library in $$libs; do \
	  if [ ! -f "$$library" ]; then \
	    echo "views: FAIL, missing $$library"; \
	    exit 1; \
	  fi; \
	done; \
	set -o pipefail; \
	VIEWS_STEP=timing VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS) VIEWS_SPEF=$(FINAL_SPEF) \
	  VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_LIBS="$$libs" \
	  VIEWS_SDC=$(SIGNOFF_ROOT)/constraints/usakos_llr_$$mode.sdc \
	  $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS)/work/$*.log | grep --line-buffered -E '^(views:|\[ERROR|Error)' \
	  || { rm -f $@; echo "views: FAIL, see $(VIEWS)/work/$*.log"; exit 1; }

# Take the crossing-skew report from the clock report on the final database,
# and run that report only when its logs are older or from another database.
$(VIEW_SKEW) &: $(FINAL_ODB) $(FINAL_SPEF) | views-inputs
	@cd $(SIGNOFF_ROOT); \
	for corner in $(VIEWS_CORNERS); do \
	  log=build/clock_report/$$corner.log; \
	  if [ $$log -nt $(FINAL_ODB) ] && [ $$log -nt $(FINAL_SPEF) ] \
	      && grep -q "^clock: $(notdir $(FINAL_ODB)) at the $$corner corner, SPEF $(notdir $(FINAL_SPEF))$$" $$log; then \
	    echo "views: clock report at the $$corner corner is current"; \
	  else \
	    echo "views: running the clock report at the $$corner corner"; \
	    tests/clock_report/run.sh --corner $$corner --spef $(FINAL_SPEF) $(FINAL_ODB) || true; \
	  fi; \
	  if ! grep -q '^clock: crossing' $$log || ! tail -n 1 $$log | grep -Eq "^clock: (PASS|FAIL) at $$corner( \([0-9]+ items over their limits\))?$$"; then \
	    echo "views: FAIL, the clock report at the $$corner corner is incomplete, see $$log"; \
	    exit 1; \
	  fi; \
	  grep '^clock: ' $$log > $(VIEWS)/crossing_skew_$$corner.txt; \
	done

$(VIEWS)/manifest.txt: $(VIEW_FILES) $(SIGNOFF_ROOT)/flow/signoff.mk
	@echo "views: writing manifest.txt"
	@cd $(VIEWS); \
	{ \
	  echo "# usakos_llr hand-off views, written by flow/signoff.mk"; \
	  echo "# source $(notdir $(FINAL_ODB)) $$(sha256sum < $(FINAL_ODB) | cut -c1-64)"; \
	  printf "%-28s %-22s %-6s %-6s %s\n" file view corner mode sha256; \
	  for file in $(notdir $(VIEW_FILES)); do \
	    corner=-; \
	    mode=-; \
	    case $$file in \
	      *.gds) view=layout ;; \
	      *.lef) view=abstract ;; \
	      *_pg.v) view="netlist, supply pins" ;; \
	      *.v) view=netlist ;; \
	      *.spef) view=parasitics ;; \
	      *.lib) view=timing; corner=$$(echo $$file | cut -d_ -f3); mode=$$(echo $$file | cut -d_ -f4 | cut -d. -f1) ;; \
	      *.sdc) view=constraints; mode=$$(echo $$file | cut -d_ -f3 | cut -d. -f1) ;; \
	      crossing_skew_*) view="crossing-skew report"; mode=func; corner=$$(echo $$file | cut -d_ -f3 | cut -d. -f1) ;; \
	    esac; \
	    printf "%-28s %-22s %-6s %-6s %s\n" $$file "$$view" $$corner $$mode $$(sha256sum < $$file | cut -c1-64); \
	  done; \
	} > manifest.txt
	@cat $@
