# Own checks of the hand-off views against the final layout
#
# view-checks runs the three checks on the views in VIEW_DIR and the final
# results in FLOW_RESULTS; view-checks-bad runs each on a damaged copy made
# by a small edit in tests/cases, and succeeds only if each check fails for
# the reason that the edit gives it. To check views that exist elsewhere
# without building them, override the paths and the dependency, e.g.
#   make view-checks VIEW_DIR=/path/views FLOW_RESULTS=/path/results \
#     CELL_LISTS=/path/cells VIEW_CHECK_NEEDS=

.PHONY: view-checks view-checks-bad

VIEW_CHECK_NEEDS ?= views
VIEW_CHECK_THREADS := 2
VIEW_CHECK_CORNERS := slow typical fast
VIEW_CHECK_BUILD := $(FLOW_BUILD)/view_checks

# One timing model check: $(1) corner, $(2) model, $(3) log name
view_check_model = $(ORFS) NUM_CORES=$(VIEW_CHECK_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/check_timing_model.tcl \
	RUN_LOG_NAME_STEM=$(3) VIEW_CORNER=$(1) MODEL_LIB=$(abspath $(2)) \
	MODEL_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) MODEL_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef)

view_check_netlist = NETLIST_V=$(1) NETLIST_DB=$(FLOW_RESULTS)/6_final.odb NETLIST_APPROVED=$(CELL_LISTS)/approved.txt \
	openroad -exit -no_init -no_splash -threads $(VIEW_CHECK_THREADS) scripts/check_netlist.tcl

# Each check runs even when an earlier one fails
view-checks: $(VIEW_CHECK_NEEDS)
	@status=0; \
	echo "flow: view check, abstract against the final DEF and the pin order of doc/integration.rst"; \
	python3 scripts/check_abstract.py $(VIEW_DIR)/mca.lef $(FLOW_RESULTS)/6_final.def doc/integration.rst || status=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
		echo "flow: view check, timing model, $$corner corner"; \
		$(call view_check_model,$$corner,$(VIEW_DIR)/mca_$$corner.lib,7_check_model_$$corner) || status=1; \
	done; \
	echo "flow: view check, netlist against the final database and the approved list"; \
	$(call view_check_netlist,$(VIEW_DIR)/mca.v) || status=1; \
	if [ $$status -ne 0 ]; then echo "flow: FAIL: a view check failed"; else echo "flow: every view check passed"; fi; \
	exit $$status

# Run a check on a damaged copy: it must fail, and its log must give the reason.
# $(1) name, $(2) command, $(3) the expected line
view_check_bad = \
	echo "flow: $(1) check on a damaged copy, must fail"; \
	if $(2) > $(VIEW_CHECK_BUILD)/$(1)_bad.log 2>&1; then \
		cat $(VIEW_CHECK_BUILD)/$(1)_bad.log; echo "flow: FAIL: the $(1) check passed a damaged copy"; status=1; \
	elif grep -q -- $(3) $(VIEW_CHECK_BUILD)/$(1)_bad.log; then \
		grep -- "FAIL" $(VIEW_CHECK_BUILD)/$(1)_bad.log; \
		echo "flow: the $(1) check failed on the damaged copy, as it must"; \
	else \
		cat $(VIEW_CHECK_BUILD)/$(1)_bad.log; echo "flow: FAIL: the $(1) check stopped for another reason"; status=1; \
	fi

view-checks-bad: $(VIEW_CHECK_NEEDS)
	@mkdir -p $(VIEW_CHECK_BUILD)
	@awk -f tests/cases/abstract_pin_moved.awk $(VIEW_DIR)/mca.lef > $(VIEW_CHECK_BUILD)/mca_bad.lef
	@awk -f tests/cases/timing_model_drop_arc.awk $(VIEW_DIR)/mca_typical.lib > $(VIEW_CHECK_BUILD)/mca_typical_bad.lib
	@sed -f tests/cases/netlist_offlist.sed $(VIEW_DIR)/mca.v > $(VIEW_CHECK_BUILD)/mca_bad.v
	@status=0; \
	$(call view_check_bad,abstract,python3 scripts/check_abstract.py $(VIEW_CHECK_BUILD)/mca_bad.lef \
		$(FLOW_RESULTS)/6_final.def doc/integration.rst,"west edge: the pin order leaves the notes at place 3"); \
	$(call view_check_bad,timing_model,$(call view_check_model,typical,$(VIEW_CHECK_BUILD)/mca_typical_bad.lib,7_check_model_bad), \
		"FAIL: in_ready: output with no clock-to-output arc"); \
	$(call view_check_bad,netlist,$(call view_check_netlist,$(VIEW_CHECK_BUILD)/mca_bad.v), \
		"FAIL: 1 instances of AOI21xp33_ASAP7_75t_R"); \
	exit $$status
