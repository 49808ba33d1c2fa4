# ============================================================================
# backend.mk
# Clock tree, routing and GDS stages of kyanite_me
# ============================================================================

OBJECTS    = $(BUILD)/objects/asap7/kyanite_me/base
PYTHON_EXE ?= python3

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: cts decap grt droute route eco gds

cts: place
	$(call stage,4_cts,$(RESULTS)/4_cts.odb,$(RESULTS)/3_3_place.odb flow/cts.tcl flow/hold_reach.tcl flow/scan_in_hold.tcl flow/clock_groups.tcl flow/scan_order.tcl flow/corners.tcl constraints/kyanite_me_func.sdc,\
	  $(OPENROAD) flow/cts.tcl)

decap: cts
	$(call stage,4_2_decap,$(RESULTS)/4_2_decap.odb,$(RESULTS)/4_cts.odb flow/decap.tcl flow/load.tcl,\
	  $(OPENROAD) flow/decap.tcl)

grt: decap
	$(call stage,5_1_grt,$(RESULTS)/5_1_grt.odb,$(RESULTS)/4_2_decap.odb flow/grt.tcl flow/hold_reach.tcl flow/scan_in_hold.tcl flow/clock_groups.tcl flow/corners.tcl constraints/kyanite_me_func.sdc,\
	  $(OPENROAD) flow/grt.tcl)

droute: grt
	$(call stage,5_2_route,$(RESULTS)/5_2_route.odb,$(RESULTS)/5_1_grt.odb flow/droute.tcl,\
	  $(OPENROAD) flow/droute.tcl)

route: droute
	$(call stage,6_final,$(RESULTS)/6_final.odb,$(RESULTS)/5_2_route.odb flow/final.tcl flow/corners.tcl constraints/kyanite_me_func.sdc,\
	  $(OPENROAD) flow/final.tcl)

gds: eco
	$(call stage,6_2_eco_gds,$(RESULTS)/6_2_eco.gds,$(RESULTS)/6_2_eco.odb flow/gds.tcl,\
	  env OBJECTS_DIR=$(OBJECTS) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/gds.tcl)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

.PHONY: clock-report routed-image layout-image

# Insertion and skew at SS, on the routed database unless CLOCK_DB names
# another. Fails when a target is missed.
CLOCK_DB      ?= $(RESULTS)/6_2_eco.odb
CLOCK_REPORTS ?= $(REPORTS)

clock-report:
	@mkdir -p $(CLOCK_REPORTS)
	env CHECK_DB=$(CLOCK_DB) CLOCK_REPORT=$(CLOCK_REPORTS)/$(basename $(notdir $(CLOCK_DB))).clock.txt \
	  $(OPENROAD) scripts/clock_report.tcl

# Mean clock arrival at the registers at SS, TT and FF, from which the port
# budgets count, with the register count and the largest distance of any
# register from the mean. Each corner is timed in a session of its own, as
# sign-off does, on the flow's SPEF unless CHECK_SPEF names another.
ARRIVAL_SPEF   = $(or $(CHECK_SPEF),$(FINAL_SPEF))
ARRIVAL_REPORT = $(CLOCK_REPORTS)/$(basename $(notdir $(CLOCK_DB))).arrival.txt

.PHONY: clock-arrival

clock-arrival:
	@mkdir -p $(CLOCK_REPORTS) $(CHECKS)/clock_arrival
	@rm -f $(ARRIVAL_REPORT)
	@for corner in ss tt ff; do \
	  log=$(CHECKS)/clock_arrival/$$corner.log; \
	  env CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(ARRIVAL_SPEF) CLOCK_CORNER=$$corner ARRIVAL_REPORT=$(ARRIVAL_REPORT) \
	    CHECK_DIR=$(CHECKS)/clock_arrival PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit -threads $(CHECK_THREADS) scripts/clock_arrival.tcl >$$log 2>&1 \
	    || { grep -v '^\[WARNING STA-1' $$log; exit 1; }; \
	done
	@cat $(ARRIVAL_REPORT)

routed-image: gds
	$(PYTHON_EXE) scripts/routed_image.py $(RESULTS)/6_2_eco.gds $(PLATFORM_DIR)/KLayout/asap7.lyp runs/r11_routed.png

# Cells of the routed database coloured by unit, with the banks named.
LAYOUT_IMAGE ?= runs/kyanite_me_layout.png

layout-image: eco
	env BOXES_DB=$(RESULTS)/6_2_eco.odb BOXES=$(REPORTS)/6_2_eco.boxes.txt openroad -no_init -exit scripts/unit_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(REPORTS)/6_2_eco.boxes.txt $(LAYOUT_IMAGE) $(RESULTS)/6_2_eco.odb

# Power at SS, TT and FF on the routed database, with the toggle rates
# that sign-off simulated for the workload.
ACTIVITY ?= build/signoff/kyanite_me/activity/activity.tcl

.PHONY: corner-power

corner-power:
	@mkdir -p $(CHECKS)/power
	env CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) ACTIVITY=$(ACTIVITY) CHECK_DIR=$(CHECKS)/power PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/corner_power.tcl 2>&1 | grep -v '^\[WARNING STA-1' | tee $(CHECKS)/corner_power.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One Liberty model for each sign-off corner, each from a session of its
# own. GDS, LEF, netlist and SPEF come with the slow corner's session, and
# the constraints of each mode from a session with all three corners.
VIEWS     ?= build/views
VIEW_INPUT = $(RESULTS)/6_2_eco.odb $(RESULTS)/6_final.spef flow/views.tcl flow/seq_liberty.tcl
VIEW_RUN   = env VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) THREADS=$(FLOW_THREADS) \
             openroad -no_init -exit flow/views.tcl

.PHONY: views views-check

views: gds
	$(call stage,7_views_ss,$(VIEWS)/kyanite_me_ss.lib,$(VIEW_INPUT) $(RESULTS)/6_2_eco.gds constraints/kyanite_me_func.sdc,\
	  env VIEW=ss $(VIEW_RUN))
	$(call stage,7_views_tt,$(VIEWS)/kyanite_me_tt.lib,$(VIEW_INPUT) constraints/kyanite_me_func.sdc,\
	  env VIEW=tt $(VIEW_RUN))
	$(call stage,7_views_ff,$(VIEWS)/kyanite_me_ff.lib,$(VIEW_INPUT) constraints/kyanite_me_func.sdc,\
	  env VIEW=ff $(VIEW_RUN))
	$(call stage,7_views_func,$(VIEWS)/kyanite_me_func.sdc,$(VIEW_INPUT) constraints/kyanite_me_func.sdc,\
	  env VIEW=func $(VIEW_RUN))
	$(call stage,7_views_shift,$(VIEWS)/kyanite_me_shift.sdc,$(VIEW_INPUT) constraints/kyanite_me_shift.sdc,\
	  env VIEW=shift $(VIEW_RUN))

# Each view read back once by the tool that consumes it: LEF and Liberty
# in OpenROAD around one instance, netlist, SPEF and the SDC of each mode
# in OpenSTA against sign-off's slack, and the GDS in KLayout against the
# LEF. Sign-off extracts its own parasitics, and the flow's SPEF read
# 0.3 ps of setup apart from it on the routed block (R11), so the slack
# may differ by the tolerance.
SIGNOFF_REPORT     ?= build/signoff/kyanite_me/report.json
VIEWS_CHECK         = $(CHECKS)/views
VIEWS_TOLERANCE_PS ?= 2
VIEWS_NOISE         = grep -v -e '^\[WARNING STA-1' -e '^Warning'

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@passed=0; failed=0; \
	figure() { python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"].get(sys.argv[2], ""))' $(SIGNOFF_REPORT) $$1 || true; }; \
	run() { if "$$@" 2>&1 | $(VIEWS_NOISE); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	echo "=== LEF and Liberty"; \
	run env PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEWS_CHECK) \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/views_block.tcl; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then key=setup_slack_$${mode}_SS_ns; else key=hold_slack_$${mode}_FF_ns; fi; \
	    echo "=== $$mode at $$corner"; \
	    run env PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEWS_CHECK) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      SIGNOFF_SLACK_NS=$$(figure $$key) TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	      sta -no_init -exit -threads $(CHECK_THREADS) scripts/views_timing.tcl; \
	  done; \
	done; \
	echo "=== GDS"; \
	run $(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/kyanite_me.gds $(VIEWS)/kyanite_me.lef; \
	echo "views-check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Threshold swaps on the routed database
# ----------------------------------------------------------------------------

# eco.tcl also sources flow/clock_groups.tcl, which the tree and global
# route stages read: a change to it reruns those stages, and so reaches
# this one through 6_final.odb.

.PHONY: eco

eco: route
	$(call stage,6_2_eco,$(RESULTS)/6_2_eco.odb,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl flow/corners.tcl constraints/kyanite_me_func.sdc $(ECO_INPUTS),\
	  $(OPENROAD) flow/eco.tcl)
