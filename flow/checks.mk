# Own checks on a built layout

# The targets have no prerequisites and never start a flow stage. They read
# the files of one flow variant as they stand (FLOW_VARIANT=eco1 for the ECO
# layout).
FLOW_VARIANT ?= base
CHECK_RESULTS = $(FLOW_BUILD)/results/asap7/mca/$(FLOW_VARIANT)
CHECK_REPORTS = $(FLOW_BUILD)/reports/asap7/mca/$(FLOW_VARIANT)
CHECK_THREADS := 2

.PHONY: scan-shift-only check-floorplan-final-only audit-final-only reset-pulse-only reset-pulse-bad-only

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

# Shortest core reset pulse at the synchronizers of the final database
reset-pulse-only:
	@echo "flow: core reset pulse check, $(FLOW_VARIANT) final database"
	@$(ORFS) NUM_CORES=$(CHECK_THREADS) FLOW_VARIANT=$(FLOW_VARIANT) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_reset_pulse.tcl RUN_LOG_NAME_STEM=6_reset_pulse \
		RESET_ODB=$(CURDIR)/$(CHECK_RESULTS)/6_final.odb RESET_SPEF=$(CURDIR)/$(CHECK_RESULTS)/6_final.spef \
		RESET_REPORT=$(CURDIR)/$(CHECK_REPORTS)/6_reset_pulse.rpt

# The same check must fail on a 30 ps pulse, which no reset pin of the
# library accepts at any slew
reset-pulse-bad-only:
	@echo "flow: core reset pulse check with a 30 ps pulse, must fail"
	@if $(ORFS) NUM_CORES=$(CHECK_THREADS) FLOW_VARIANT=$(FLOW_VARIANT) run \
			RUN_SCRIPT=$(CURDIR)/scripts/check_reset_pulse.tcl RUN_LOG_NAME_STEM=6_reset_pulse_bad \
			RESET_ODB=$(CURDIR)/$(CHECK_RESULTS)/6_final.odb RESET_SPEF=$(CURDIR)/$(CHECK_RESULTS)/6_final.spef \
			RESET_REPORT=$(CURDIR)/$(CHECK_REPORTS)/6_reset_pulse_bad.rpt RESET_PULSE_PS=30 \
			> $(FLOW_BUILD)/reset_pulse_bad.log 2>&1; then \
		cat $(FLOW_BUILD)/reset_pulse_bad.log; echo "flow: FAIL: the reset pulse check passed a 30 ps pulse"; exit 1; \
	elif grep -q "reset_pulse: FAIL: .* gets a .* ps pulse and needs" $(FLOW_BUILD)/reset_pulse_bad.log; then \
		grep "reset_pulse:" $(FLOW_BUILD)/reset_pulse_bad.log; \
		echo "flow: the reset pulse check failed on the 30 ps pulse, as it must"; \
	else \
		cat $(FLOW_BUILD)/reset_pulse_bad.log; echo "flow: FAIL: the reset pulse check stopped for another reason"; exit 1; \
	fi
