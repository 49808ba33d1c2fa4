# ============================================================================
# trial.mk
# Metal-only ECO trial on the spare cells
# ============================================================================

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------

# The released database is copied into the trial's own folder, and never
# written where it was built.
ECO_RELEASE ?= $(RESULTS)

TRIAL         = build/eco/trial
TRIAL_START   = $(TRIAL)/start
TRIAL_MAP     = $(TRIAL)/map
TRIAL_FLOW    = $(TRIAL)/flow
TRIAL_RESULTS = $(TRIAL_FLOW)/results/asap7/kyanite_me/base
TRIAL_REPORTS = $(TRIAL_FLOW)/reports/asap7/kyanite_me/base
TRIAL_THREADS = 4

TRIAL_SOURCES = $(patsubst rtl/%,$(TRIAL)/rtl/%,$(filter rtl/%,$(RTL)))

# Every trial stage keeps its stamps, logs and times under the trial's
# folder, and runs on at most four threads.
eco-trial-synth eco-trial-route eco-trial-gds eco-trial: BUILD        = $(TRIAL_FLOW)
eco-trial-synth eco-trial-route eco-trial-gds eco-trial: FLOW_THREADS = $(TRIAL_THREADS)

.PHONY: eco-trial-rtl eco-trial-synth eco-trial-start eco-trial-map eco-trial-route eco-trial-gds eco-trial

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The patch is applied to a copy of rtl/, and the copy's design.json names
# the copied files. Every other entry still points into the checkout.
eco-trial-rtl:
	rm -rf $(TRIAL)/rtl
	mkdir -p $(TRIAL)/rtl
	cp rtl/*.sv $(TRIAL)/rtl/
	patch --batch --forward --no-backup-if-mismatch -d $(TRIAL) -p1 < eco/trial.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(TRIAL)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# flow/config.mk reads its file list from the checkout's design.json, so
# the copy's files are given on make's command line, which overrides it.
TRIAL_VERILOG = $(addprefix $(CURDIR)/,$(filter-out $(TRIAL)/rtl/kme_clock_gate.sv,$(TRIAL_SOURCES))) \
                $(CURDIR)/flow/cells/kme_clock_gate.v

eco-trial-synth: eco-trial-rtl
	$(call stage,eco_trial_synth,$(TRIAL_RESULTS)/1_2_yosys.v,$(TRIAL_SOURCES) flow/cells/kme_clock_gate.v flow/config.mk constraints/kyanite_me_func.sdc,\
	  rm -f $(TRIAL_RESULTS)/1_* && $(ORFS) VERILOG_FILES="$(TRIAL_VERILOG)" $(CURDIR)/$(TRIAL_RESULTS)/1_2_yosys.v)

# ----------------------------------------------------------------------------
# Released database
# ----------------------------------------------------------------------------

# Sign-off's frozen check compares the trial with this copy.
TRIAL_START_FILES = 6_2_eco.odb 6_final.spef 6_2_eco.gds 1_2_yosys.v

eco-trial-start:
	@mkdir -p $(TRIAL_START)
	@for file in $(TRIAL_START_FILES); do \
	  test -f $(ECO_RELEASE)/$$file || { echo "eco-trial-start: $(ECO_RELEASE)/$$file is missing"; exit 1; }; \
	  cmp -s $(ECO_RELEASE)/$$file $(TRIAL_START)/$$file || cp $(ECO_RELEASE)/$$file $(TRIAL_START)/$$file; \
	done
	@echo "eco-trial-start: $(TRIAL_START_FILES) from $(ECO_RELEASE)"

# ----------------------------------------------------------------------------
# Delta mapped onto the spare kinds
# ----------------------------------------------------------------------------

eco-trial-map:
	@mkdir -p $(TRIAL_MAP)
	env PLATFORM_DIR=$(PLATFORM_DIR) ECO_DELTA=eco/trial_delta.v ECO_MAP_DIR=$(TRIAL_MAP) \
	  yosys -q -l $(TRIAL_MAP)/spare_map.log -c flow/spare_map.tcl
	python3 flow/spare_gates.py $(TRIAL_MAP)/delta_mapped.json $(TRIAL_MAP)/delta_gates.tcl
	@sed -n '/Number of cells\|cells$$/,/^$$/p' $(TRIAL_MAP)/delta.stat

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# The router is pinned to four threads, so the trial repeats as it ran.
eco-trial-route: eco-trial-start eco-trial-map
	$(call stage,6_3_metal_eco,$(TRIAL_RESULTS)/6_3_metal_eco.odb,$(TRIAL_START)/6_2_eco.odb $(TRIAL_MAP)/delta_gates.tcl flow/metal_eco.tcl flow/clock_groups.tcl flow/corners.tcl constraints/kyanite_me_func.sdc,\
	  env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TRIAL_RESULTS) REPORTS_DIR=$(TRIAL_REPORTS) THREADS=$(TRIAL_THREADS) \
	    ECO_START_DB=$(TRIAL_START)/6_2_eco.odb ECO_GATES=$(TRIAL_MAP)/delta_gates.tcl \
	    openroad -no_init -exit -threads $(TRIAL_THREADS) flow/metal_eco.tcl)
	@cat $(TRIAL_REPORTS)/6_3_metal_eco.spares.txt $(TRIAL_REPORTS)/6_3_metal_eco.timing.txt

# flow/gds.tcl streams the database that its folder holds as 6_2_eco.odb,
# so it is given a folder of its own with a link to the trial's database.
TRIAL_GDS = $(TRIAL)/gds

eco-trial-gds: eco-trial-route
	$(call stage,6_3_metal_eco_gds,$(TRIAL_RESULTS)/6_3_metal_eco.gds,$(TRIAL_RESULTS)/6_3_metal_eco.odb flow/gds.tcl,\
	  rm -rf $(TRIAL_GDS) && mkdir -p $(TRIAL_GDS) && \
	  ln -s $(CURDIR)/$(TRIAL_RESULTS)/6_3_metal_eco.odb $(TRIAL_GDS)/6_2_eco.odb && \
	  env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TRIAL_GDS) OBJECTS_DIR=$(TRIAL_GDS)/objects FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit flow/gds.tcl && \
	  mv $(TRIAL_GDS)/6_2_eco.gds $(TRIAL_RESULTS)/6_3_metal_eco.gds)

eco-trial: eco-trial-synth eco-trial-gds
