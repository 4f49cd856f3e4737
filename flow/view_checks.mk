# Hand-off view checks

.PHONY: view-checks view-checks-bad

# Set VIEW_CHECK_NEEDS empty to check views built elsewhere
VIEW_CHECK_NEEDS ?= views
VIEW_CHECK_THREADS := 2
VIEW_CHECK_CORNERS := slow typical fast
VIEW_CHECK_BUILD := $(FLOW_BUILD)/view_checks

# Check timing model $(2) at corner $(1), log $(3)
view_check_model = $(ORFS) NUM_CORES=$(VIEW_CHECK_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/check_timing_model.tcl \
	RUN_LOG_NAME_STEM=$(3) VIEW_CORNER=$(1) MODEL_LIB=$(abspath $(2)) \
	MODEL_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) MODEL_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef)

# Check netlist $(1)
view_check_netlist = NETLIST_V=$(1) NETLIST_DB=$(FLOW_RESULTS)/6_final.odb NETLIST_APPROVED=$(CELL_LISTS)/approved.txt \
	openroad -exit -no_init -no_splash -threads $(VIEW_CHECK_THREADS) scripts/check_netlist.tcl

# Run every check, even after a failure
view-checks: $(VIEW_CHECK_NEEDS)
	@status=0; \
	echo "flow: view check, abstract against the final DEF and the pin order of the integration notes"; \
	python3 scripts/check_abstract.py $(VIEW_DIR)/mca.lef $(FLOW_RESULTS)/6_final.def doc/integration.rst || status=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
		echo "flow: view check, timing model, $$corner corner"; \
		$(call view_check_model,$$corner,$(VIEW_DIR)/mca_$$corner.lib,7_check_model_$$corner) || status=1; \
	done; \
	echo "flow: view check, netlist against the final database and the approved list"; \
	$(call view_check_netlist,$(VIEW_DIR)/mca.v) || status=1; \
	if [ $$status -ne 0 ]; then echo "flow: FAIL: a view check failed"; else echo "flow: every view check passed"; fi; \
	exit $$status

# Run check $(1) as command $(2) on a damaged copy. The check must fail, with
# line $(3) in its log as the reason that the damage gives it. Name $(4), if
# given, tells apart two damaged copies of one check.
view_check_bad_log = $(VIEW_CHECK_BUILD)/$(1)$(if $(4),_$(4))_bad.log
view_check_bad = \
	echo "flow: $(1) check on a damaged copy$(if $(4), ($(4))), must fail"; \
	if $(2) > $(view_check_bad_log) 2>&1; then \
		cat $(view_check_bad_log); echo "flow: FAIL: the $(1) check passed a damaged copy"; status=1; \
	elif grep -q -- $(3) $(view_check_bad_log); then \
		grep -- "FAIL" $(view_check_bad_log); \
		echo "flow: the $(1) check failed on the damaged copy, as it must"; \
	else \
		cat $(view_check_bad_log); echo "flow: FAIL: the $(1) check stopped for another reason"; status=1; \
	fi

view-checks-bad: $(VIEW_CHECK_NEEDS)
	@mkdir -p $(VIEW_CHECK_BUILD)
	@awk -f tests/cases/abstract_pin_moved.awk $(VIEW_DIR)/mca.lef > $(VIEW_CHECK_BUILD)/mca_bad.lef
	@awk -f tests/cases/timing_model_drop_arc.awk $(VIEW_DIR)/mca_typical.lib > $(VIEW_CHECK_BUILD)/mca_typical_bad.lib
	@awk -f tests/cases/timing_model_area_open.awk $(VIEW_DIR)/mca_typical.lib > $(VIEW_CHECK_BUILD)/mca_typical_area.lib
	@sed -f tests/cases/netlist_offlist.sed $(VIEW_DIR)/mca.v > $(VIEW_CHECK_BUILD)/mca_bad.v
	@status=0; \
	$(call view_check_bad,abstract,python3 scripts/check_abstract.py $(VIEW_CHECK_BUILD)/mca_bad.lef \
		$(FLOW_RESULTS)/6_final.def doc/integration.rst,"west edge: the pin order leaves the notes at place 3"); \
	$(call view_check_bad,timing_model,$(call view_check_model,typical,$(VIEW_CHECK_BUILD)/mca_typical_bad.lib,7_check_model_bad), \
		"FAIL: in_ready: output with no clock-to-output arc"); \
	$(call view_check_bad,timing_model,$(call view_check_model,typical,$(VIEW_CHECK_BUILD)/mca_typical_area.lib,7_check_model_area), \
		"FAIL: mca_typical_area.lib line 167: attribute area has no ';' after its value",area); \
	$(call view_check_bad,netlist,$(call view_check_netlist,$(VIEW_CHECK_BUILD)/mca_bad.v), \
		"FAIL: 1 instances of AOI21xp33_ASAP7_75t_R"); \
	exit $$status
