# ============================================================================
# Makefile
# Flow, CI and check targets of kyanite_me
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Placement and routing repeat exactly only at one thread count, so the
# flow's is fixed. THREADS serves the checks.
FLOW_THREADS := 8
THREADS      ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

BUILD   = build/flow
RESULTS = $(BUILD)/results/asap7/kyanite_me/base
REPORTS = $(BUILD)/reports/asap7/kyanite_me/base
LOGS    = $(BUILD)/logs/asap7/kyanite_me/base
STAMPS  = $(BUILD)/stamps

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. Synthesis maps to LVT only, and no flop without a scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL *_ASAP7_75t_R

ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp \
       $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# FLOW_ARGS passes a build's own settings to every OpenROAD stage; the
# 750 ps grade gives its period and grid there (flow/grade_1333.mk).
OPENROAD = env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
           $(FLOW_ARGS:%=% )THREADS=$(FLOW_THREADS) openroad -no_init -exit

# ----------------------------------------------------------------------------
# Stage reuse
# ----------------------------------------------------------------------------

# $(call stage,NAME,OUTPUT,INPUTS,COMMAND) runs COMMAND unless OUTPUT exists
# and a hash of the contents of INPUTS and of COMMAND itself equals the one
# kept from the last run. File dates and the checkout's path play no part.
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@hash=$$({ cat $(3); echo '$(subst $(CURDIR),.,$(4))'; } | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  if ! { $(4); } > $(LOGS)/$(1).log 2>&1; then tail -30 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan scan-swap macros pins pdn global-place scan-stitch spares place report-place

all: report-place

# The 750 ps grade derives its netlist from this one in place of a synthesis
# of its own, and names the scripts that it runs in SYNTH_INPUTS.
SYNTH_RUN = rm -f $(RESULTS)/1_* && $(ORFS) $(CURDIR)/$(RESULTS)/1_2_yosys.v
SYNTH_INPUTS =

synth:
	$(call stage,1_2_yosys,$(RESULTS)/1_2_yosys.v,$(RTL) flow/cells/kme_clock_gate.v flow/config.mk constraints/kyanite_me_func.sdc$(SYNTH_INPUTS:%= %),\
	  $(SYNTH_RUN))

floorplan: synth
	$(call stage,2_1_floorplan,$(RESULTS)/2_1_floorplan.odb,$(RESULTS)/1_2_yosys.v flow/floorplan.tcl flow/load.tcl,\
	  $(OPENROAD) flow/floorplan.tcl)

scan-swap: floorplan
	$(call stage,2_2_scan_swap,$(RESULTS)/2_2_scan_swap.odb,$(RESULTS)/2_1_floorplan.odb flow/scan_swap.tcl,\
	  $(OPENROAD) flow/scan_swap.tcl)

macros: scan-swap
	$(call stage,2_3_macros,$(RESULTS)/2_3_macros.odb,$(RESULTS)/2_2_scan_swap.odb flow/macros.tcl,\
	  $(OPENROAD) flow/macros.tcl)

pins: macros
	$(call stage,2_4_pins,$(RESULTS)/2_4_pins.odb,$(RESULTS)/2_3_macros.odb flow/pins.tcl flow/load.tcl,\
	  $(OPENROAD) flow/pins.tcl)

pdn: pins
	$(call stage,2_5_pdn,$(RESULTS)/2_5_pdn.odb,$(RESULTS)/2_4_pins.odb flow/pdn.tcl,\
	  $(OPENROAD) flow/pdn.tcl)

global-place: pdn
	$(call stage,3_1_global_place,$(RESULTS)/3_1_global_place.odb,$(RESULTS)/2_5_pdn.odb flow/global_place.tcl flow/load.tcl constraints/kyanite_me_func.sdc,\
	  $(OPENROAD) flow/global_place.tcl)

scan-stitch: global-place
	$(call stage,3_2_scan_stitch,$(RESULTS)/3_2_scan_stitch.odb,$(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl flow/load.tcl,\
	  $(OPENROAD) flow/scan_stitch.tcl)

spares: scan-stitch
	$(call stage,3_2_spares,$(RESULTS)/3_2_spares.odb,$(RESULTS)/3_2_scan_stitch.odb flow/spares.tcl flow/load.tcl,\
	  $(OPENROAD) flow/spares.tcl)

place: spares
	$(call stage,3_3_place,$(RESULTS)/3_3_place.odb,$(RESULTS)/3_2_spares.odb flow/place.tcl flow/load.tcl constraints/kyanite_me_func.sdc,\
	  $(OPENROAD) flow/place.tcl)

report-place: place
	$(call stage,3_3_place_report,$(REPORTS)/3_3_place.timing.txt,$(RESULTS)/3_3_place.odb flow/report_place.tcl scripts/unit_boxes.tcl flow/load.tcl constraints/kyanite_me_func.sdc,\
	  env REPORT_STAGE=3_3_place $(OPENROAD) flow/report_place.tcl && \
	  python3 scripts/layout_image.py $(REPORTS)/3_3_place.boxes.txt $(REPORTS)/3_3_place.png)
	@cat $(REPORTS)/3_3_place.timing.txt $(REPORTS)/3_3_place.stall.txt

# ----------------------------------------------------------------------------
# Checks of a placed database
# ----------------------------------------------------------------------------

.PHONY: check-place check-floorplan early ci-flow ci

CHECK_DB ?= $(RESULTS)/3_2_spares.odb

check-place:
	@mkdir -p $(LOGS)
	env CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place.log

check-floorplan:
	@mkdir -p $(LOGS)
	env CHECK_DB=$(CHECK_DB) NETLIST=$(RESULTS)/1_2_yosys.v $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

SIGNOFF_CONFIG ?= signoff/kyanite_me.toml
EARLY_OUT      ?= build/signoff/early

early:
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) --out $(EARLY_OUT)

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory spares && \
	$(MAKE) --no-print-directory check-place check-floorplan spare-reach early PLACED_DB=$(CHECK_DB); \
	status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: model cases bench ci

# Reference model tests, and the generated cases against their generator.
model:
	python3 -m unittest discover -s model

cases:
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run signoff/kyanite_me.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j $(THREADS)

# Each step runs even when an earlier one fails, and the last line counts
# them in the form that CI reads.
CI_STEPS = model cases bench xcheck drop-error-mutants ci-flow grade-ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-run signoff-frozen drop-error-mutants

# The sign-off command, then the project's own checks, first on the
# 800 ps part and its views, then on the 750 ps grade (flow/grade_1333.mk)
# and its views. Each step runs even when an earlier one fails. A
# step@frozen is a check run on the 800 ps part's routed database.
FINAL_DB   = $(RESULTS)/6_2_eco.odb
FINAL_SPEF = $(RESULTS)/6_final.spef

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# Mutants of the DROP_ERROR logic against the bench, and its clear-wins
# mutant against the set-over-clear proof.
drop-error-mutants:
	tb/formal/drop_error_mutants.sh

SIGNOFF_STEPS = signoff-run check-floorplan xcheck drop-error-mutants \
                scan-flush@frozen spare-reach@frozen slvt-share@frozen stall-slack@frozen clock-report@frozen \
                views-check corner-power

FROZEN_CHECK_ARGS = PLACED_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF)

# $(call checks,STEPS) runs each step and counts them; the counts are
# written to build/signoff_steps.txt.
define checks
	@passed=0; failed=0; \
	for entry in $(1); do \
	  step=$${entry%@*}; db=$${entry#*@}; \
	  echo "=== $$entry"; \
	  case "$$db" in \
	    frozen) args="$(FROZEN_CHECK_ARGS)" ;; \
	    *)      args="" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory $$step $$args; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$entry FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo "$@: $$passed passed, $$failed failed" >> build/signoff_steps.txt
endef

signoff-frozen: views
	$(call checks,$(SIGNOFF_STEPS))

# Every part runs even when another fails; the target fails unless every
# step of both parts passed. The 750 ps grade starts from the 800 ps
# part's results: its build starts once that part is routed and runs
# beside its sign-off, so that no two detailed routers (about 20 GB each)
# run at once; then the grade's checks run.
signoff:
	@mkdir -p build && rm -f build/signoff_steps.txt
	-$(MAKE) --no-print-directory -k -j2 --output-sync=recurse signoff-frozen grade-build-after-route
	-$(MAKE) --no-print-directory -k signoff-grade
	@cat build/signoff_steps.txt
	@test "$$(grep -c ' 0 failed$$' build/signoff_steps.txt)" -eq 2

include flow/backend.mk
include scripts/checks.mk

include flow/grade_1333.mk
