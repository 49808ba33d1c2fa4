# ============================================================================
# checks.mk
# Project checks of the RTL and the placed database
# ============================================================================

PLACED_DB     ?= $(RESULTS)/3_3_place.odb
CHECK_THREADS ?= 2

# Folder of the checks' outputs, and the project whose RTL xcheck reads.
# The grade's checks give their own (flow/grade_1333.mk).
CHECKS       ?= build/checks
CHECK_SOURCE ?= .

.PHONY: scan-flush xcheck slvt-share stall-slack spare-reach

scan-flush:
	scripts/scan_flush $(PLACED_DB) $(CHECKS)/scan_flush

xcheck:
	scripts/xcheck $(CHECK_SOURCE) $(CHECKS)/xcheck

# Distance of every logic cell to a complete, unused spare cluster, by unit.
spare-reach:
	env CHECK_DB=$(PLACED_DB) openroad -no_init -exit -threads 1 scripts/spare_reach.tcl

slvt-share:
	env CHECK_DB=$(PLACED_DB) openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

# Setup at SS and hold at FF from the stall flags, by kind of endpoint.
# The report is kept for the run record.
stall-slack:
	@mkdir -p $(CHECKS)
	env CHECK_DB=$(PLACED_DB) $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) \
	  openroad -no_init -exit scripts/stall_slack.tcl 2>&1 | grep -v '^\[WARNING STA-1' | tee $(CHECKS)/stall_slack.txt
