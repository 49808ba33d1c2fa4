# ============================================================================
# grade_1333.mk
# The 1.333 GHz grade kyanite_me_1333: build, views and checks
# ============================================================================

# The grade is a second implementation of the 800 ps part's netlist with clk
# at 750 ps. It runs the 800 ps part's stages in a folder of its own, with
# GRADE_FLOW_ARGS passed to every OpenROAD stage. Its netlist is the 800 ps
# part's synthesized netlist with kme_fetch's logic behind axi_rvalid
# split by the value of axi_rvalid (flow/grade_rvalid_split.py, proved equal
# to the cone that it replaces).
GRADE         = build/grade_1333
GRADE_BUILD   = $(GRADE)/flow
GRADE_RESULTS = $(GRADE_BUILD)/results/asap7/kyanite_me/base
GRADE_CONFIG  = signoff/kyanite_me_1333.toml
GRADE_SIGNOFF = build/signoff/kyanite_me_1333

GRADE_FLOW_ARGS = KME_CLK_PERIOD_PS=750 KME_GRADE=1333

GRADE_MAKE = $(MAKE) --no-print-directory \
             BUILD=$(GRADE_BUILD) \
             FLOW_ARGS="$(GRADE_FLOW_ARGS)" \
             SYNTH_RUN="mkdir -p $(GRADE_RESULTS) && python3 flow/grade_rvalid_split.py $(RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_2_yosys.v $(GRADE)/rvalid_split" \
             SYNTH_INPUTS="$(RESULTS)/1_2_yosys.v flow/grade_rvalid_split.py" \
             VIEWS=$(GRADE)/views \
             CHECKS=$(GRADE)/checks \
             SIGNOFF_CONFIG=$(GRADE_CONFIG) \
             EARLY_OUT=build/signoff/early_1333 \
             SIGNOFF_REPORT=$(GRADE_SIGNOFF)/report.json \
             ACTIVITY=$(GRADE_SIGNOFF)/activity/activity.tcl \
             ECO_INPUTS=$(RESULTS)/6_2_eco.clk_mean_ss.txt

# Own checks and sign-off read the grade's SDC with its period, so a make
# given the grade's settings hands the period to every recipe.
GRADE_PERIOD_PS = $(patsubst KME_CLK_PERIOD_PS=%,%,$(filter KME_CLK_PERIOD_PS=%,$(FLOW_ARGS)))
ifneq ($(GRADE_PERIOD_PS),)
export KME_CLK_PERIOD_PS := $(GRADE_PERIOD_PS)
endif

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

.PHONY: grade-place grade-route grade-build grade-ci-flow

grade-place: synth
	$(GRADE_MAKE) report-place

# The grade's threshold stage steers its mean clock arrival to the 800 ps
# part's, which that part's threshold stage writes (flow/eco.tcl), so the
# routed grade follows the 800 ps part's routed database.
grade-route: eco
	$(GRADE_MAKE) eco

# Everything that the grade's sign-off configuration and checks read.
grade-build: eco
	$(GRADE_MAKE) views

# The same, as make signoff runs it beside the 800 ps part's checks.
.PHONY: grade-build-after-route
grade-build-after-route: eco
	$(GRADE_MAKE) views

# The grade's routed database coloured by unit, as layout-image draws the
# 800 ps part's.
.PHONY: grade-layout-image
grade-layout-image: synth
	$(GRADE_MAKE) layout-image LAYOUT_IMAGE=runs/kyanite_me_1333_layout.png

# Placement, its checks and sign-off's early run, as ci-flow does for the
# 800 ps part.
grade-ci-flow: synth
	$(GRADE_MAKE) ci-flow

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The mean clock arrival at the registers stays within 5 ps of the 800 ps
# part's at each corner, so a chip tree built for that part serves the
# grade. The 800 ps part's is measured on its routed database of the same
# run (the folder keeps its name of release 1.3).
ARRIVAL_TOLERANCE_PS = 5.0
FROZEN_ARRIVAL       = build/checks/release_1_3_arrival/6_2_eco.arrival.txt

.PHONY: clock-arrival-match

clock-arrival-match:
	env -u KME_CLK_PERIOD_PS $(MAKE) --no-print-directory -f Makefile clock-arrival BUILD=build/flow FLOW_ARGS= \
	  CLOCK_DB=build/flow/results/asap7/kyanite_me/base/6_2_eco.odb \
	  CHECK_SPEF=build/flow/results/asap7/kyanite_me/base/6_final.spef \
	  CLOCK_REPORTS=$(dir $(FROZEN_ARRIVAL)) CHECKS=build/checks/release_1_3_arrival
	$(MAKE) --no-print-directory clock-arrival
	python3 scripts/arrival_match.py $(ARRIVAL_REPORT) $(FROZEN_ARRIVAL) $(ARRIVAL_TOLERANCE_PS)

GRADE_SIGNOFF_STEPS = signoff-run check-floorplan \
                      scan-flush@frozen spare-reach@frozen slvt-share@frozen stall-slack@frozen \
                      clock-report@frozen clock-arrival-match@frozen views-check corner-power

.PHONY: signoff-grade grade-checks

# Run in the grade's settings; the steps' @frozen arguments then name the
# grade's routed database, parasitics and reports.
grade-checks:
	$(call checks,$(GRADE_SIGNOFF_STEPS))

signoff-grade: grade-build
	$(GRADE_MAKE) grade-checks

# ----------------------------------------------------------------------------
# Slack count
# ----------------------------------------------------------------------------

# Endpoints within 12 ps of setup at SS with clk at 750 ps, by unit and
# register group, on release 1.3's routed database unless SLACK_DB names
# another (R44).
SLACK_DB   ?= $(RESULTS)/6_2_eco.odb
SLACK_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: slack-count

slack-count:
	@mkdir -p $(GRADE)/slack_count
	env KME_CLK_PERIOD_PS=750 CHECK_DB=$(SLACK_DB) CHECK_SPEF=$(SLACK_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_DIR=$(GRADE)/slack_count SLACK_WINDOW_PS=12 SLACK_REPORT=$(GRADE)/slack_count/$(basename $(notdir $(SLACK_DB))).txt \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/slack_count.tcl 2>&1 | grep -v '^\[WARNING STA-1'
