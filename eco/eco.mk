# ECO 1 on the release 1.0 layout

ECO_BUILD := build/eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/mca_eco1.toml

.PHONY: eco-copy eco-function

# Copy the RTL and testbench with the ECO's patches applied. Files whose
# content is unchanged keep their dates, so that later stages see no change.
eco-copy:
	@echo "eco: patched copy of the RTL and testbench in $(ECO_SOURCE)"
	@rm -rf $(ECO_BUILD)/patched
	@mkdir -p $(ECO_BUILD)/patched
	@cp -r rtl tb $(ECO_BUILD)/patched/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_BUILD)/patched --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@jq '.files |= map(sub("^rtl/"; "$(ECO_SOURCE)/rtl/")) | .bench.files |= map(sub("^tb/"; "$(ECO_SOURCE)/tb/")) | .model |= sub("^tb/"; "$(ECO_SOURCE)/tb/") | .bench.plusargs += ["+test=counter_clear"]' \
		design.json > $(ECO_BUILD)/patched/design.json
	@mkdir -p $(ECO_SOURCE)
	@rsync -rc --delete $(ECO_BUILD)/patched/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/patched

# Lock, design and testbench of the ECO's configuration, for CI
eco-function: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/eco_function

# ORFS on the ECO's variant, with the patched RTL
ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/mca/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/mca/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/mca/$(ECO_VARIANT)
ECO_OBJECTS := $(FLOW_BUILD)/objects/asap7/mca/$(ECO_VARIANT)
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(ECO_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
ECO_ORFS = $(MAKE) $(ECO_ORFS_ARGS)
STAMP_ECO = --set 'ECO_ORFS_ARGS=$(subst $(CURDIR)/,,$(ECO_ORFS_ARGS))' --files flow/config.mk

# Each ECO stage runs when the content of its inputs changes, as the flow's
# stages do. The first one reads the release 1.0 database by its content, so
# that a release 1.0 build made before the stamps can be used.
ECO_START := $(FLOW_RESULTS)/6_final.odb

.PHONY: eco1 eco-synth eco-cones eco-patch eco-route eco-final

# The ECO stage alone, on an existing release 1.0 database
eco1: eco-final

# Synthesize the patched RTL as release 1.0 was synthesized
eco-synth: eco-copy cells
	@echo "eco: synthesis of the patched RTL"
	@$(call stamp,begin,eco1-synth) $(STAMP_ECO) \
		--set "openroad=$$(openroad -version)" "yosys=$$(yosys -V)" \
		--files $(ECO_RTL) constraints/mca_func.sdc $(CELL_LISTS)/dont_use.txt $(FLOW_KIT) \
		--results $(addprefix $(ECO_RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v \
			1_2_yosys.sdc 1_synth.odb 1_synth.sdc) \
		--outputs $(ECO_RESULTS)/mem*.json $(ECO_LOGS)/1_* $(ECO_REPORTS)/synth_* $(ECO_OBJECTS)/abc.constr
	@if $(call stamp_changed,eco1-synth); then $(ECO_ORFS) synth; fi
	@$(call stamp,record,eco1-synth)

# Find the registers whose next state changed, and their fan-in cones in the
# new netlist
eco-cones: eco-synth
	@echo "eco: registers whose next state changed, and their fan-in cones"
	@$(call stamp,begin,eco1-cones) --after eco1-synth $(STAMP_ECO) \
		--files $(RTL_FILES) tb/models/fakeram7_128x64.v eco/changed_registers.sh eco/cones.tcl \
		--results $(ECO_RESULTS)/changed_wires.txt $(ECO_RESULTS)/cones.tcl \
		--outputs $(ECO_RESULTS)/changed_registers $(ECO_LOGS)/eco_1_*
	@if $(call stamp_changed,eco1-cones); then \
		eco/changed_registers.sh rtl $(ECO_SOURCE)/rtl $(ECO_RESULTS)/changed_wires.txt && \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/cones.tcl RUN_LOG_NAME_STEM=eco_1_cones \
			ECO_CHANGED=$(CURDIR)/$(ECO_RESULTS)/changed_wires.txt ECO_CONES=$(CURDIR)/$(ECO_RESULTS)/cones.tcl; \
	fi
	@$(call stamp,record,eco1-cones)

# Carry the cones into the routed release 1.0 database, place the new cells
# and route them globally
eco-patch: eco-cones
	@echo "eco: patch of the routed release 1.0 database"
	@$(call stamp,begin,eco1-patch) --after eco1-cones $(STAMP_ECO) \
		--files $(ECO_START) eco/patch.tcl \
		--results $(ECO_RESULTS)/5_1_patch.odb --outputs $(ECO_LOGS)/eco_2_* $(ECO_REPORTS)/eco_1_changes.txt
	@if $(call stamp_changed,eco1-patch); then \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=eco_2_patch \
			ECO_START=$(CURDIR)/$(ECO_START) ECO_CONES=$(CURDIR)/$(ECO_RESULTS)/cones.tcl; \
	fi
	@$(call stamp,record,eco1-patch)

# Route the changed nets in detail and fill the rows
eco-route: eco-patch
	@echo "eco: detailed routing and fill"
	@$(call stamp,begin,eco1-route) --after eco1-patch $(STAMP_ECO) \
		--files eco/route.tcl eco/route_again.txt $(FLOW_RESULTS)/5_route.sdc \
		--results $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc \
		--outputs $(ECO_LOGS)/eco_3_* $(ECO_REPORTS)/5_route_drc.rpt* $(ECO_RESULTS)/maze.log
	@if $(call stamp_changed,eco1-route); then \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route \
			ECO_ROUTE_AGAIN=$(CURDIR)/eco/route_again.txt && \
		cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc; \
	fi
	@$(call stamp,record,eco1-route)

# Final database, netlist, parasitics and GDS
ECO_FINISH_RESULTS := $(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) \
	$(ECO_LOGS)/6_report.log \
	$(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds)
ECO_FINISH_OUTPUTS := $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_* $(ECO_REPORTS)/6_* \
	$(ECO_REPORTS)/final_* $(ECO_OBJECTS)/klayout_tech.lef $(ECO_OBJECTS)/klayout.lyt

eco-final: eco-route
	@echo "eco: final database, netlist, parasitics and GDS"
	@$(call stamp,begin,eco1-finish) --after eco1-route $(STAMP_ECO) \
		--set "klayout=$$(klayout -v)" --files flow/final_rc.tcl \
		--results $(ECO_FINISH_RESULTS) --outputs $(ECO_FINISH_OUTPUTS)
	@if $(call stamp_changed,eco1-finish); then $(ECO_ORFS) do-finish && $(ECO_ORFS) do-gds; fi
	@$(call stamp,record,eco1-finish)

# The checks and hand-off of a finished layout, run on the ECO's layout
ECO_POST = FLOW_VARIANT=$(ECO_VARIANT) XRESET_DESIGN=$(ECO_SOURCE)/design.json \
	$(MAKE) --no-print-directory POST_NEEDS= CTS_NEEDS= VIEW_CHECK_NEEDS= \
	FLOW_RESULTS=$(ECO_RESULTS) VIEW_DIR=$(ECO_BUILD)/views VIEW_CHECK_BUILD=$(ECO_BUILD)/view_checks \
	FLOW_STAGES="1_2_yosys.v 5_1_patch.odb 5_route.odb 6_final.odb 6_final.v" \
	CLOCK_BAD_DB=$(FLOW_RESULTS)/4_cts.odb

.PHONY: eco-own-checks eco-views eco-view-checks eco-picture eco-signoff

eco-own-checks:
	@$(ECO_POST) own-checks

eco-views:
	@$(ECO_POST) views

eco-view-checks:
	@status=0; \
	$(ECO_POST) view-checks || status=1; \
	$(ECO_POST) view-checks-bad || status=1; \
	exit $$status

# Pictures of the ECO's layout and of the area it changed
eco-picture:
	@$(ECO_POST) picture-final
	@echo "eco: picture of the changed area"
	@$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/area_image.tcl RUN_LOG_NAME_STEM=eco_4_area_image \
		FLOW_IMAGE=$(CURDIR)/$(ECO_BUILD)/eco1_area.png
	@convert $(ECO_BUILD)/eco1_area.png -resize 900x -colors 64 PNG8:runs/eco1_area.png

# Sign-off of the ECO's layout with its figures recorded, then its own
# checks, views, view checks and pictures. Each runs even when an earlier
# one fails.
eco-signoff: eco1
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(FLOW_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-view-checks || status=1; \
	$(MAKE) --no-print-directory eco-picture || status=1; \
	exit $$status

# DRC of the ECO's layout on further draws of windows, one seed a run, until
# every window of the die has been drawn or DRC_SEEDS_MAX is reached. The
# whole sign-off run's own draw counts first. Each draw's windows and the
# running total go to build/eco1/drc_windows.txt.
DRC_SEEDS_MAX ?= 40
ECO_SIGNOFF_OUT := build/signoff/mca-eco1

.PHONY: eco-drc-seeds

eco-drc-seeds:
	@status=0; folders="$(ECO_SIGNOFF_OUT)/drc"; \
	for seed in $$(seq 2 $(DRC_SEEDS_MAX)); do \
		echo "eco: drc, seed $$seed"; \
		signoff run $(ECO_CONFIG) --only drc --seed $$seed -j $(FLOW_THREADS) \
			--out build/signoff/eco1_drc_seed$$seed > build/signoff/eco1_drc_seed$$seed.log 2>&1; \
		grep -E "^(PASS|FAIL|N/A) +drc|violations" build/signoff/eco1_drc_seed$$seed.log | head -3; \
		grep -q "^PASS  drc" build/signoff/eco1_drc_seed$$seed.log || status=1; \
		folders="$$folders build/signoff/eco1_drc_seed$$seed/drc"; \
		$${PYTHON_EXE:-python3} scripts/drc_windows.py $$folders > $(ECO_BUILD)/drc_windows.txt || { status=1; break; }; \
		tail -2 $(ECO_BUILD)/drc_windows.txt | head -1; \
		if grep -q "windows drawn, 0 never" $(ECO_BUILD)/drc_windows.txt; then break; fi; \
	done; \
	exit $$status
