# Own checks on a built layout

# The targets have no prerequisites and never start a flow stage. They read
# the files of one flow variant as they stand (FLOW_VARIANT=eco1 for the ECO
# layout).
FLOW_VARIANT ?= base
CHECK_RESULTS = $(FLOW_BUILD)/results/asap7/mca/$(FLOW_VARIANT)
CHECK_REPORTS = $(FLOW_BUILD)/reports/asap7/mca/$(FLOW_VARIANT)
CHECK_THREADS := 2

.PHONY: scan-shift-only check-floorplan-final-only audit-final-only

# Scan shift simulation of the final netlist, chain order against the flow's
# report. An ECO keeps the chains of the layout it started from, so give it
# that layout's report in SCAN_REPORT. Stop when the report is missing,
# because the trace would skip the comparison and still pass.
SCAN_REPORT ?= $(CHECK_REPORTS)/scan_chains.txt

scan-shift-only:
	@echo "flow: scan shift simulation, $(FLOW_VARIANT) final netlist"
	@if [ ! -f $(SCAN_REPORT) ]; then \
		echo "flow: FAIL: no chain report $(SCAN_REPORT)"; exit 1; \
	fi
	@SCAN_REPORT=$(SCAN_REPORT) tests/scan_shift.sh $(CHECK_RESULTS)/6_final.v

# Floorplan check of the final database
check-floorplan-final-only:
	@echo "flow: floorplan check, $(FLOW_VARIANT) final database"
	@$(ORFS) NUM_CORES=$(CHECK_THREADS) FLOW_VARIANT=$(FLOW_VARIANT) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(CURDIR)/$(CHECK_RESULTS)/6_final.odb CHECK_UTILIZATION=0

# Cell audit of every stage of the finished layout. FLOW_STAGES names the
# stages of a layout made another way, such as an ECO's.
audit-final-only:
	@echo "flow: cell audit of every stage, $(FLOW_VARIANT)"
	@AUDIT_LIST=$(CELL_LISTS)/approved.txt \
	AUDIT_FILES="$(addprefix $(CHECK_RESULTS)/,$(FLOW_STAGES))" \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/audit_cells.tcl
