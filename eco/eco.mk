# ============================================================================
# eco.mk
# Release 1.4.1: STATUS.DROP_ERROR as a metal-only ECO on release 1.3
# ============================================================================

# The frozen design is release 1.3: its RTL, testbench, model, cases and
# scripts stay as they were, and make builds its routed database
# (6_2_eco.odb). The ECO's RTL and test changes are one patch, applied to
# a copy of the project; the ECO itself is a stage on the frozen database
# that rewires spare cells in metal alone, with a sign-off configuration
# of its own (signoff/kyanite_me_drop_error.toml).

ECO_SOURCE  = eco/drop_error
ECO_PATCH   = $(ECO_SOURCE)/drop_error.patch
ECO_DELTA   = $(ECO_SOURCE)/drop_error_delta.v

ECO         = build/eco/drop_error
ECO_FLOW    = $(ECO)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/kyanite_me/base
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/kyanite_me/base
ECO_LOGS    = $(ECO_FLOW)/logs/asap7/kyanite_me/base
ECO_STAMPS  = $(ECO_FLOW)/stamps
ECO_MAP     = $(ECO)/map
ECO_VIEWS   = $(ECO)/views
ECO_CHECKS  = $(ECO)/checks

ECO_DB      = $(ECO_RESULTS)/6_3_metal_eco.odb
ECO_SPEF    = $(ECO_RESULTS)/6_3_metal_eco.spef
ECO_GDS     = $(ECO_RESULTS)/6_3_metal_eco.gds

ECO_CONFIG  = signoff/kyanite_me_drop_error.toml
ECO_SIGNOFF = build/signoff/kyanite_me_drop_error

# $(call eco_stage,NAME,OUTPUT,INPUTS,COMMAND) is the flow's stage rule
# with the ECO's own stamps, logs and times.
define eco_stage
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS)
	@hash=$$({ cat $(3); echo '$(subst $(CURDIR),.,$(4))'; } | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ -f $(ECO_STAMPS)/$(1) ] && [ "$$(cat $(ECO_STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1); \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  if ! { $(4); } > $(ECO_LOGS)/$(1).log 2>&1; then tail -30 $(ECO_LOGS)/$(1).log; echo "$(1): failed, see $(ECO_LOGS)/$(1).log"; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/stage_times.txt; \
	  echo $$hash > $(ECO_STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy is laid out as a project of its own, so that its synthesis
# reads every file by the same relative path as the checkout's does. The
# drop_error case is generated in the copy, and every other case must come
# out equal to the checkout's. design.signoff.json is the copy's design
# file with each path counted from the project's root, for sign-off; the
# simulation models stay the checkout's locked ones.
ECO_COPIED = rtl tb model tests sim constraints design.json

.PHONY: eco-copy

eco-copy:
	@rm -rf $(addprefix $(ECO)/,$(ECO_COPIED) flow/config.mk flow/cells design.signoff.json)
	@mkdir -p $(ECO)/flow
	@cp -r $(ECO_COPIED) $(ECO)/
	@cp -r flow/config.mk flow/cells $(ECO)/flow/
	@patch --batch --forward --no-backup-if-mismatch --silent -d $(ECO) -p1 < $(ECO_PATCH)
	@cd $(ECO) && python3 model/gen_cases.py > /dev/null
	@test -f $(ECO)/tests/cases/drop_error/ops.hex || { echo "eco-copy: no drop_error case generated"; exit 1; }
	@diff -r -x drop_error tests/cases $(ECO)/tests/cases || { echo "eco-copy: the patched model changes a case of release 1.3"; exit 1; }
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	  design = json.load(open(root + "/design.json")); bench = design["bench"]; \
	  moved = lambda path: path if path.startswith("sim/") else root + "/" + path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  bench["files"] = [moved(path) for path in bench["files"]]; \
	  bench["data"] = [moved(path) for path in bench["data"]]; \
	  bench["plusargs"] = [args + " +cases=" + root + "/tests/cases" for args in bench["plusargs"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(root + "/design.signoff.json", "w"), indent=2)' $(ECO)
	@echo "eco-copy: $(ECO_PATCH) applied to a copy in $(ECO)"

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Sign-off's equivalence check compares the ECO's layout with this netlist.
ECO_RTL  = $(addprefix $(ECO)/,$(shell test -f $(ECO)/design.json && \
             python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/design.json))
ECO_ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp \
           $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(ECO)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW) \
           NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

.PHONY: eco-synth

eco-synth: eco-copy
	$(call eco_stage,1_2_yosys,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_RTL) $(ECO)/flow/cells/kme_clock_gate.v $(ECO)/flow/config.mk $(ECO)/constraints/kyanite_me_func.sdc,\
	  rm -f $(ECO_RESULTS)/1_* && (cd $(ECO) && $(ECO_ORFS) $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.v))

# ----------------------------------------------------------------------------
# Delta mapped onto the spare kinds
# ----------------------------------------------------------------------------

.PHONY: eco-map

eco-map:
	$(call eco_stage,eco_map,$(ECO_MAP)/delta_gates.tcl,$(ECO_DELTA) eco/spare_map.tcl eco/spare_gates.py,\
	  mkdir -p $(ECO_MAP) && \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ECO_DELTA=$(ECO_DELTA) ECO_MAP_DIR=$(ECO_MAP) \
	    yosys -q -l $(ECO_MAP)/spare_map.log -c eco/spare_map.tcl && \
	  python3 eco/spare_gates.py $(ECO_MAP)/delta_mapped.json $(ECO_MAP)/delta_gates.tcl)

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# The frozen database is read, never written. The router runs on the
# flow's thread count, so the stage repeats as it ran.
ECO_STAGE_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(ECO_REPORTS) THREADS=$(FLOW_THREADS) \
                  ECO_START_DB=$(RESULTS)/6_2_eco.odb \
                  openroad -no_init -exit eco/metal_eco.tcl

.PHONY: metal-eco eco-gds eco-views eco-digests eco-build

metal-eco: eco eco-map
	$(call eco_stage,6_3_metal_eco,$(ECO_DB),$(RESULTS)/6_2_eco.odb $(ECO_MAP)/delta_gates.tcl eco/metal_eco.tcl flow/clock_groups.tcl flow/corners.tcl constraints/kyanite_me_func.sdc,\
	  env RESULTS_DIR=$(ECO_RESULTS) ECO_GATES=$(ECO_MAP)/delta_gates.tcl $(ECO_STAGE_RUN))
	@cat $(ECO_REPORTS)/6_3_metal_eco.passes.txt $(ECO_REPORTS)/6_3_metal_eco.scan.txt $(ECO_REPORTS)/6_3_metal_eco.flops.txt

eco-gds: metal-eco
	$(call eco_stage,6_3_metal_eco_gds,$(ECO_GDS),$(ECO_DB) flow/gds.tcl,\
	  env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_RESULTS) GDS_STAGE=6_3_metal_eco OBJECTS_DIR=$(ECO_FLOW)/objects \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/gds.tcl)

# The hand-off views are the ECO's, written as the frozen design's are.
ECO_VIEW_INPUT = $(ECO_DB) $(ECO_SPEF) flow/views.tcl flow/seq_liberty.tcl
ECO_VIEW_RUN   = env VIEWS_DIR=$(ECO_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_RESULTS) THREADS=$(FLOW_THREADS) \
                   VIEW_ODB=$(ECO_DB) VIEW_SPEF=$(ECO_SPEF) VIEW_GDS=$(ECO_GDS) \
                   openroad -no_init -exit flow/views.tcl

eco-views: eco-gds
	$(call eco_stage,7_views_ss,$(ECO_VIEWS)/kyanite_me_ss.lib,$(ECO_VIEW_INPUT) $(ECO_GDS) constraints/kyanite_me_func.sdc,\
	  env VIEW=ss $(ECO_VIEW_RUN))
	$(call eco_stage,7_views_tt,$(ECO_VIEWS)/kyanite_me_tt.lib,$(ECO_VIEW_INPUT) constraints/kyanite_me_func.sdc,\
	  env VIEW=tt $(ECO_VIEW_RUN))
	$(call eco_stage,7_views_ff,$(ECO_VIEWS)/kyanite_me_ff.lib,$(ECO_VIEW_INPUT) constraints/kyanite_me_func.sdc,\
	  env VIEW=ff $(ECO_VIEW_RUN))
	$(call eco_stage,7_views_func,$(ECO_VIEWS)/kyanite_me_func.sdc,$(ECO_VIEW_INPUT) constraints/kyanite_me_func.sdc,\
	  env VIEW=func $(ECO_VIEW_RUN))
	$(call eco_stage,7_views_shift,$(ECO_VIEWS)/kyanite_me_shift.sdc,$(ECO_VIEW_INPUT) constraints/kyanite_me_shift.sdc,\
	  env VIEW=shift $(ECO_VIEW_RUN))

# Sign-off's rebuilt checks compare the frozen database's base layers with
# release 1.3's committed digest (run R35), and every layer of the ECO's
# database with release 1.4's (run R40).
eco-digests: metal-eco
	@mkdir -p $(ECO)
	env CHECK_DB=$(RESULTS)/6_2_eco.odb DIGEST=$(ECO)/base_layers.digest \
	  openroad -no_init -exit -threads 1 eco/layout_digest.tcl
	env LAYERS=all CHECK_DB=$(ECO_DB) DIGEST=$(ECO)/layout.digest \
	  openroad -no_init -exit -threads 1 eco/layout_digest.tcl

# Everything that the ECO's sign-off configuration reads.
eco-build: eco-synth eco-views eco-digests

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco-signoff-run drop-error-mutants eco-layout-image eco-ci

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(THREADS)

# Mutants of the DROP_ERROR logic against the bench, and its clear-wins
# mutant against the set-over-clear proof, in the patched copy.
drop-error-mutants:
	$(ECO)/tb/formal/drop_error_mutants.sh

# The layout picture of the hand-off, with the spares that the ECO used
# ringed.
eco-layout-image:
	env BOXES_DB=$(ECO_DB) BOXES=$(ECO_REPORTS)/6_3_metal_eco.boxes.txt openroad -no_init -exit scripts/unit_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(ECO_REPORTS)/6_3_metal_eco.boxes.txt $(LAYOUT_IMAGE) $(ECO_DB)

# The patched copy's model tests and the ECO configuration's design and
# bench checks, so that a landing that breaks the patch fails.
eco-ci: eco-copy
	python3 -m unittest discover -s $(ECO)/model
	signoff run $(ECO_CONFIG) --only design,bench,mutants,coverage --out build/signoff/ci_drop_error -j $(THREADS)

# Own checks on the ECO's database, as the frozen design's run on its own
# (see the Makefile's signoff target).
ECO_CHECK_ARGS = PLACED_DB=$(ECO_DB) CLOCK_DB=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) FINAL_DB=$(ECO_DB) FINAL_SPEF=$(ECO_SPEF) \
                 CHECKS=$(ECO_CHECKS) CHECK_SOURCE=$(ECO) CLOCK_REPORTS=$(ECO_REPORTS) VIEWS=$(ECO_VIEWS) \
                 SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json ACTIVITY=$(ECO_SIGNOFF)/activity/activity.tcl

# The router's first-pass markers on a routed database (R38): the frozen
# database unless MARKER_DB names another, with the clock nets' rule kept
# or lifted (MARKER_RULE=lift).
MARKER_DB ?= $(RESULTS)/6_2_eco.odb

.PHONY: router-markers

router-markers:
	@mkdir -p $(ECO_REPORTS)
	env THREADS=$(FLOW_THREADS) MARKER_DB=$(MARKER_DB) MARKER_RPT=$(ECO_REPORTS)/$(basename $(notdir $(MARKER_DB))).markers.rpt \
	  $(if $(MARKER_RULE),MARKER_RULE=$(MARKER_RULE)) openroad -no_init -exit eco/router_markers.tcl

# ----------------------------------------------------------------------------
# Probe of the stage's constants
# ----------------------------------------------------------------------------

# A delta that moves two tied buffers onto the spare pool's constants, run
# on a copy of the frozen database and outside any release. Its netlist is
# release 1.3's, so the ECO configuration's equivalence and frozen checks
# read it with eco=build/eco/constant_probe.
PROBE         = build/eco/constant_probe
PROBE_RESULTS = $(PROBE)/flow/results/asap7/kyanite_me/base
PROBE_REPORTS = $(PROBE)/flow/reports/asap7/kyanite_me/base

.PHONY: eco-constant-probe

eco-constant-probe: eco
	rm -rf $(PROBE) && mkdir -p $(PROBE)/map $(PROBE)/start $(PROBE_RESULTS) $(PROBE_REPORTS)
	cp $(RESULTS)/6_2_eco.odb $(PROBE)/start/
	cp $(RESULTS)/1_2_yosys.v $(PROBE_RESULTS)/
	env PLATFORM_DIR=$(PLATFORM_DIR) ECO_DELTA=eco/constant_probe_delta.v ECO_MAP_DIR=$(PROBE)/map \
	  yosys -q -l $(PROBE)/map/spare_map.log -c eco/spare_map.tcl
	python3 eco/spare_gates.py $(PROBE)/map/delta_mapped.json $(PROBE)/map/delta_gates.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PROBE_RESULTS) REPORTS_DIR=$(PROBE_REPORTS) THREADS=$(FLOW_THREADS) \
	  ECO_START_DB=$(PROBE)/start/6_2_eco.odb ECO_GATES=$(PROBE)/map/delta_gates.tcl \
	  openroad -no_init -exit eco/metal_eco.tcl > $(PROBE)/metal_eco.log 2>&1 || { tail -30 $(PROBE)/metal_eco.log; exit 1; }
	cat $(PROBE_REPORTS)/6_3_metal_eco.spares.txt $(PROBE_REPORTS)/6_3_metal_eco.passes.txt $(PROBE_REPORTS)/6_3_metal_eco.timing.txt
	signoff run $(ECO_CONFIG) -D eco=$(PROBE) --only equiv,frozen --out build/signoff/constant_probe -j $(THREADS)
