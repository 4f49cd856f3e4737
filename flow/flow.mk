# mca implementation flow, synthesis through placement

FLOW_HOME ?= /opt/orfs/flow
# The flow builds the patched copy of the RTL (flow/source.mk)
RTL_FILES ?= $(addprefix build/src/,$(sort $(wildcard rtl/*.sv)))
FLOW_BUILD := build/flow
# The released layout is built at 12 threads. Detailed routing and the
# repair stages give another layout at another count.
FLOW_THREADS := 12
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/mca/base
CELL_LISTS := $(FLOW_BUILD)/cells
FLOW_MACROS := fakeram_256x64 fakeram7_256x34 fakeram7_128x64

# Approved cells that the implementation leaves out. DFFHQx4 has no scan
# twin. The Y pin of NAND5xp2 has its M1 bar 9 nm from the cell edge, half
# the M1 spacing, so a via pad on it reaches the edge and clashes with any
# abutting pin 17 nm from its own edge (MAJIxp5, NOR5xp2, the flops' outputs).
# Detailed routing of run clean_708df7c ended with that marker.
FLOW_DONT_USE = $(shell cat $(CELL_LISTS)/dont_use.txt) DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L \
	NAND5xp2_ASAP7_75t_L NAND5xp2_ASAP7_75t_R NAND5xp2_ASAP7_75t_SL

# ORFS, with the platform's don't-use list replaced on the command line
ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(MAKE) $(ORFS_ARGS)

# Stage stamps. A stage runs when the hash of its inputs differs from the one
# recorded at its last run, and its results are kept otherwise, whatever their
# dates. A stage that runs drops the stamps of the stages after it. A build
# without stamps is built again from synthesis, since nothing in it records
# what its results were made from.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/mca/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/mca/base
FLOW_OBJECTS := $(FLOW_BUILD)/objects/asap7/mca/base
stamp = scripts/stamp.sh $(1) $(FLOW_STAMPS) $(2)
stamp_changed = test -f $(FLOW_STAMPS)/$(1).new

# Inputs of every ORFS stage: the flow settings and the ORFS command line.
# The checkout's own path is left out of the command line, so that a
# checkout elsewhere beside the same build keeps its stages.
STAMP_ORFS = --set 'ORFS_ARGS=$(subst $(CURDIR)/,,$(ORFS_ARGS))' --files flow/config.mk

# ORFS and the platform, read by every stage through the synthesis stamp
FLOW_KIT := $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util $(FLOW_HOME)/platforms/asap7

# A recipe that fails leaves no target behind, so that a half-done ECO is
# never taken as up to date
.DELETE_ON_ERROR:

.PHONY: cells synth floorplan place check-floorplan check-scan check-gating scan-shift route-repair-bad stamp-bad audit early flow-ci cts route eco final audit-final clock-report clock-report-bad stage-paths-final views

cells: $(CELL_LISTS)/approved.txt

$(CELL_LISTS)/approved.txt: scripts/cell_list.tcl $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*.lib*)
	@echo "flow: approved cell list"
	@tclsh scripts/cell_list.tcl $(FLOW_HOME)/platforms/asap7 $(CELL_LISTS) $(FLOW_MACROS)

# Results of each stage in the order of ORFS's rules, then its other outputs
FLOW_SYNTH_RESULTS := $(addprefix $(FLOW_RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil \
	1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)
FLOW_SYNTH_OUTPUTS := $(FLOW_RESULTS)/mem*.json $(FLOW_LOGS)/1_* $(FLOW_REPORTS)/synth_* $(FLOW_OBJECTS)/abc.constr

synth: cells source
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	@$(call stamp,begin,synth) $(STAMP_ORFS) \
		--set "openroad=$$(openroad -version)" "yosys=$$(yosys -V)" \
		--files $(RTL_FILES) constraints/mca_func.sdc $(CELL_LISTS)/dont_use.txt $(FLOW_KIT) \
		--results $(FLOW_SYNTH_RESULTS) --outputs $(FLOW_SYNTH_OUTPUTS)
	@if $(call stamp_changed,synth); then $(ORFS) synth; fi
	@$(call stamp,record,synth)

FLOW_FLOORPLAN_RESULTS := $(addprefix $(FLOW_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc \
	2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)
FLOW_FLOORPLAN_OUTPUTS := $(FLOW_RESULTS)/2_* $(FLOW_LOGS)/2_* $(FLOW_REPORTS)/2_* $(FLOW_OBJECTS)/rtlmp

floorplan: synth
	@echo "flow: floorplan"
	@$(call stamp,begin,floorplan) --after synth $(STAMP_ORFS) \
		--files flow/dont_use.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl \
		--results $(FLOW_FLOORPLAN_RESULTS) --outputs $(FLOW_FLOORPLAN_OUTPUTS)
	@if $(call stamp_changed,floorplan); then $(ORFS) floorplan; fi
	@$(call stamp,record,floorplan)

FLOW_PLACE_RESULTS := $(addprefix $(FLOW_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb \
	3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
FLOW_PLACE_OUTPUTS := $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/3_* $(FLOW_REPORTS)/3_* $(FLOW_REPORTS)/scan_chains.txt

# The placement check is a stage of its own after placement, so that a
# kept placement is not reported again
PLACE_CHECK_INPUTS := $(wildcard constraints/*.sdc) \
	flow/place_report.tcl flow/stage_paths.tcl flow/place_image.tcl flow/check_placed.tcl
PLACE_CHECK_OUTPUTS := $(FLOW_BUILD)/mca_place.png $(FLOW_REPORTS)/3_mca_* \
	$(addprefix $(FLOW_LOGS)/,3_report.log 3_stage_paths.log 3_image.log 3_check_func.log 3_check_shift.log)

place: floorplan
	@echo "flow: placement"
	@$(call stamp,begin,place) --after floorplan $(STAMP_ORFS) \
		--files flow/pins.tcl flow/scan_stitch.tcl flow/repair_cells.tcl flow/connect.tcl \
		--results $(FLOW_PLACE_RESULTS) --outputs $(FLOW_PLACE_OUTPUTS)
	@if $(call stamp_changed,place); then $(ORFS) place; fi
	@$(call stamp,record,place)
	@$(call stamp,begin,place-check) --after place $(STAMP_ORFS) \
		--files flow/flow.mk $(PLACE_CHECK_INPUTS) \
		--results $(FLOW_BUILD)/place.checked --outputs $(PLACE_CHECK_OUTPUTS)
	@if $(call stamp_changed,place-check); then $(MAKE) --no-print-directory $(FLOW_BUILD)/place.checked; fi
	@$(call stamp,record,place-check)

# Report and check a placement once, and again when it or its constraints change
$(FLOW_BUILD)/place.checked: $(FLOW_RESULTS)/3_place.odb $(PLACE_CHECK_INPUTS)
	@echo "flow: placement report"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report
	@echo "flow: worst path of each critical stage"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_paths.tcl RUN_LOG_NAME_STEM=3_stage_paths
	@echo "flow: layout picture"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_image.tcl RUN_LOG_NAME_STEM=3_image \
		FLOW_IMAGE=$(CURDIR)/$(FLOW_BUILD)/mca_place.png
	@echo "flow: placed design check, functional mode"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_func
	@echo "flow: constraint check, shift mode"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_shift \
		CHECK_SDC=$(CURDIR)/constraints/mca_shift.sdc CHECK_MATCHING_ONLY=1
	@touch $@

check-floorplan: place
	@echo "flow: floorplan check"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan
	@echo "flow: floorplan check with the keep-out measured from the core, must fail"
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan_bad \
			CHECK_EDIT=$(CURDIR)/tests/cases/keepout_core_reference.tcl > $(FLOW_BUILD)/floorplan_bad.log 2>&1; then \
		cat $(FLOW_BUILD)/floorplan_bad.log; echo "flow: FAIL: the floorplan check passed a keep-out measured from the core"; exit 1; \
	elif grep -q "check_floorplan: FAIL: no hard placement blockage covers the keep-out" $(FLOW_BUILD)/floorplan_bad.log; then \
		echo "flow: the floorplan check failed on the keep-out measured from the core, as it must"; \
	else \
		cat $(FLOW_BUILD)/floorplan_bad.log; echo "flow: FAIL: the floorplan check stopped for another reason"; exit 1; \
	fi

# Audit every netlist and database that exists, synthesis and placement at least
audit: place
	@echo "flow: cell audit"
	@AUDIT_LIST=$(CELL_LISTS)/approved.txt \
	AUDIT_FILES="$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/3_place.odb \
		$(wildcard $(addprefix $(FLOW_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb 6_final.v))" \
		openroad -exit -no_init -threads $(FLOW_THREADS) scripts/audit_cells.tcl

early: place
	@echo "flow: early sign-off run on the placed design"
	@signoff run signoff/mca.toml --early $(FLOW_RESULTS)/3_place.odb

flow-ci: place check-floorplan check-scan check-gating route-repair-bad stamp-bad audit early

# Clock tree, routing, fill and the final database with its GDS
FLOW_CTS_RESULTS := $(addprefix $(FLOW_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
FLOW_CTS_OUTPUTS := $(FLOW_RESULTS)/4_* $(FLOW_LOGS)/4_* $(FLOW_REPORTS)/4_*

cts: place
	@echo "flow: clock tree and repair"
	@$(call stamp,begin,cts) --after place $(STAMP_ORFS) \
		--files constraints/mca_func.sdc flow/pre_cts.tcl flow/repair_cells.tcl flow/post_cts.tcl flow/port_registers.tcl \
		--results $(FLOW_CTS_RESULTS) --outputs $(FLOW_CTS_OUTPUTS)
	@if $(call stamp_changed,cts); then $(ORFS) cts; fi
	@$(call stamp,record,cts)

FLOW_ROUTE_RESULTS := $(addprefix $(FLOW_RESULTS)/,5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb \
	5_route.odb 5_route.sdc)
FLOW_ROUTE_OUTPUTS := $(addprefix $(FLOW_RESULTS)/,route.guide output_guide.mod updated_clks.sdc) \
	$(FLOW_LOGS)/5_1_* $(FLOW_LOGS)/5_2_* $(FLOW_LOGS)/5_3_* $(FLOW_REPORTS)/5_* \
	$(addprefix $(FLOW_REPORTS)/,grt_antennas.log drt_antennas.log congestion*.rpt)

# Give global routing up to 100 rounds to clear its overflow. With the
# keep-out's east edge at 98.82 um, the routing cell column from 98.61 to
# 99.18 um keeps 63% of its tracks beside the keep-out and bank 6, and 19
# nets turn round the keep-out's north-east corner there. The flow's 30
# rounds ended with an overflow of 6 in one cell; from the same clock tree
# database the overflow reached 0 in round 35.
FLOW_GRT_ARGS := -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

route: cts
	@echo "flow: global and detailed routing, fill"
	@$(call stamp,begin,route) --after cts $(STAMP_ORFS) --set 'GLOBAL_ROUTE_ARGS=$(FLOW_GRT_ARGS)' \
		--files flow/repair_cells.tcl flow/post_grt.tcl \
		--results $(FLOW_ROUTE_RESULTS) --outputs $(FLOW_ROUTE_OUTPUTS)
	@if $(call stamp_changed,route); then $(ORFS) GLOBAL_ROUTE_ARGS="$(FLOW_GRT_ARGS)" route; fi
	@$(call stamp,record,route)

# Timing ECO on the routed database by threshold-voltage swaps alone, which
# keep every wire, then the routing repair at the detailed router's
# markers. The ECO starts from the filled routing each time. The repair
# (flow/route_repair.tcl) moves a cell at each marker two sites aside where
# filler stands, holds every other net as fixed wiring, and routes the nets
# at and near the marker again; it keeps the result only if the router's
# markers fall. Its database, copied to 5_route.odb, is what the final
# stage reads. It runs only with ROUTE_REPAIR=1: in run full_37ae554 it
# took the router's one M1 marker to none, but sign-off's fresh check then
# found 21 corner-spacing and end-of-line markers on M2 to M4 between the
# rerouted nets and held ones, which the router had not flagged against the
# held nets' fixed wiring. By default the ECO's database passes on unchanged.
ROUTE_REPAIR ?= 0
ECO_SETUP_MARGIN := 20
ECO_CLOSE := ECO_CLOSE_HOLD_MARGIN=5 ECO_CLOSE_SETUP_TARGET=3 ECO_CLOSE_CLOCK_SLEW=58 \
	ECO_CLOSE_HOLD_TARGET=10 ECO_CLOSE_SETUP_MARGIN=10
REPAIR := REPAIR_WINDOW=0.5 REPAIR_HOLD=2 REPAIR_MOVE_SITES=2 REPAIR_DRT_ARGS=-no_pin_access

FLOW_ECO_SCRIPTS := flow/eco.tcl flow/eco_apply.tcl flow/eco_close.tcl

# The ECO's own 5_route.odb is left in place when the ECO runs again. The
# route stage's results must stay whole, or a failed ECO would send the
# next run back through routing.
FLOW_ECO_RESULTS := $(addprefix $(FLOW_RESULTS)/,5_4_eco.odb 5_5_repair.odb)
FLOW_ECO_OUTPUTS := $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/maze_repair.log \
	$(FLOW_LOGS)/5_4_* $(FLOW_LOGS)/5_5_* $(FLOW_REPORTS)/5_5_*

eco: route
	@$(call stamp,begin,eco) --after route $(STAMP_ORFS) \
		--set ROUTE_REPAIR=$(ROUTE_REPAIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) 'ECO_CLOSE=$(ECO_CLOSE)' 'REPAIR=$(REPAIR)' \
		--files flow/flow.mk constraints/mca_func.sdc $(FLOW_ECO_SCRIPTS) flow/route_repair.tcl \
		--results $(FLOW_ECO_RESULTS) --outputs $(FLOW_ECO_OUTPUTS)
	@if $(call stamp_changed,eco); then $(MAKE) --no-print-directory $(FLOW_RESULTS)/5_5_repair.odb; fi
	@$(call stamp,record,eco)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_ECO_SCRIPTS)
	@echo "flow: timing ECO on the routed database, repair"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	@echo "flow: timing ECO on the routed database, swaps"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	@echo "flow: timing ECO, clock slew at the typical corner"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=5_4_eco_typical \
		ECO_CLOSE_CORNERS=typical $(ECO_CLOSE)
	@echo "flow: timing ECO, slew and setup at the slow corner, hold at the fast"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=5_4_eco_slow \
		ECO_CLOSE_CORNERS="slow fast" $(ECO_CLOSE)
	@touch $@

$(FLOW_RESULTS)/5_5_repair.odb: $(FLOW_RESULTS)/5_4_eco.odb flow/route_repair.tcl
ifeq ($(ROUTE_REPAIR),1)
	@echo "flow: routing repair at the router's markers"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_repair \
		REPAIR_IN=5_4_eco.odb REPAIR_IN_RPT=5_route_drc.rpt $(REPAIR) \
		REPAIR_OUT=5_5_repair.odb REPAIR_OUT_RPT=5_5_repair_drc.rpt
else
	@echo "flow: routing repair left out (ROUTE_REPAIR=0), the ECO's database passed on unchanged"
	@cp $< $@
endif
	@cp $@ $(FLOW_RESULTS)/5_route.odb
	@touch $@

# The GDS merge has a phony prerequisite in ORFS and runs at every call of
# finish, so a kept finish stage does not call ORFS at all.
FLOW_FINISH_RESULTS := $(addprefix $(FLOW_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) \
	$(FLOW_LOGS)/6_report.log \
	$(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds)
FLOW_FINISH_OUTPUTS := $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_* $(FLOW_REPORTS)/6_* \
	$(FLOW_REPORTS)/final_* $(FLOW_REPORTS)/cts_* $(FLOW_OBJECTS)/klayout_tech.lef $(FLOW_OBJECTS)/klayout.lyt

final: eco
	@echo "flow: final database, netlist and GDS"
	@$(call stamp,begin,finish) --after eco $(STAMP_ORFS) \
		--set "klayout=$$(klayout -v)" --files flow/final_rc.tcl \
		--results $(FLOW_FINISH_RESULTS) --outputs $(FLOW_FINISH_OUTPUTS)
	@if $(call stamp_changed,finish); then $(ORFS) finish; fi
	@$(call stamp,record,finish)

# The targets that read a finished layout make it first. Set POST_NEEDS and
# CTS_NEEDS empty, with FLOW_RESULTS and FLOW_VARIANT naming another layout,
# to run them on a layout built elsewhere, such as an ECO's.
POST_NEEDS ?= final
CTS_NEEDS ?= cts

# Audit every stage of a finished layout, fillers and taps included
FLOW_STAGES ?= 1_2_yosys.v 3_place.odb 4_cts.odb 5_1_grt.odb 5_4_eco.odb 5_5_repair.odb 5_route.odb 6_final.odb 6_final.v

audit-final: $(POST_NEEDS)
	@echo "flow: cell audit of every stage"
	@AUDIT_LIST=$(CELL_LISTS)/approved.txt \
	AUDIT_FILES="$(addprefix $(FLOW_RESULTS)/,$(FLOW_STAGES))" \
		openroad -exit -no_init -threads $(FLOW_THREADS) scripts/audit_cells.tcl

# The routing repair must stop on a router report that it can't read
route-repair-bad:
	@echo "flow: routing repair on a malformed router report, must fail"
	@mkdir -p $(FLOW_BUILD)
	@RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD) \
		REPAIR_IN=none.odb REPAIR_OUT=none_out.odb REPAIR_OUT_RPT=none_out.rpt REPAIR_WINDOW=0.5 \
		REPAIR_IN_RPT=$(CURDIR)/tests/cases/router_report_bad.rpt \
		openroad -exit -no_init -threads 1 flow/route_repair.tcl > $(FLOW_BUILD)/route_repair_bad.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/route_repair_bad.log; \
	if [ $$status -ne 0 ] && grep -q "ERROR FLW-0962" $(FLOW_BUILD)/route_repair_bad.log; then \
		echo "flow: the routing repair stopped on the malformed report, as it must"; \
	else \
		echo "flow: FAIL: the routing repair did not stop on the malformed report"; exit 1; \
	fi

# The stamp script must stop on an input that is missing, and leave no stamp
STAMP_BAD := $(FLOW_BUILD)/stamp_bad

stamp-bad:
	@echo "flow: stage stamp with a missing input, must fail"
	@rm -rf $(STAMP_BAD) && mkdir -p $(STAMP_BAD)
	@if scripts/stamp.sh begin $(STAMP_BAD)/stamps missing --files flow/config.mk $(STAMP_BAD)/missing.tcl \
			> $(STAMP_BAD)/stamp.log 2>&1; then \
		cat $(STAMP_BAD)/stamp.log; echo "flow: FAIL: the stamp script hashed a missing input"; exit 1; \
	elif grep -q "input $(STAMP_BAD)/missing.tcl is missing" $(STAMP_BAD)/stamp.log \
			&& [ -z "$$(ls -A $(STAMP_BAD)/stamps)" ]; then \
		cat $(STAMP_BAD)/stamp.log; echo "flow: the stamp script stopped on the missing input, as it must"; \
	else \
		cat $(STAMP_BAD)/stamp.log; ls -l $(STAMP_BAD)/stamps; \
		echo "flow: FAIL: the stamp script stopped for another reason or left a stamp"; exit 1; \
	fi

# Scan chain check of the placed database
check-scan: place
	@echo "flow: scan chain check"
	@SCAN_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 scripts/check_scan.tcl

# Clock gating check of the placed database, and of a damaged copy, which must fail
check-gating: place
	@echo "flow: clock gating check"
	@GATING_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 scripts/check_gating.tcl
	@echo "flow: clock gating check on a damaged database, must fail"
	@if GATING_DB=$(FLOW_RESULTS)/3_place.odb GATING_DAMAGE=tests/cases/gating_damage.tcl \
			openroad -exit -no_init -threads 4 scripts/check_gating.tcl > $(FLOW_BUILD)/gating_bad.log 2>&1; then \
		cat $(FLOW_BUILD)/gating_bad.log; echo "flow: FAIL: the clock gating check passed a damaged database"; exit 1; \
	elif grep -q "g_dest\[5\].g_slice.u_dest.credit: 16 bits on the free clock" $(FLOW_BUILD)/gating_bad.log; then \
		echo "flow: the clock gating check failed on the damaged database, as it must"; \
	else \
		cat $(FLOW_BUILD)/gating_bad.log; echo "flow: FAIL: the clock gating check stopped for another reason"; exit 1; \
	fi

# Scan shift simulation of the final netlist, in Verilator
scan-shift: $(POST_NEEDS)
	@echo "flow: scan shift simulation"
	@tests/scan_shift.sh $(FLOW_RESULTS)/6_final.v

# Skew, latency and port-register spread of the clock tree, one corner a run.
# CLOCK_DB and CLOCK_SPEF choose a later database and its parasitics.
CLOCK_CORNERS := slow fast typical
CLOCK_DB ?= 4_cts.odb
CLOCK_SPEF ?=

clock-report: $(CTS_NEEDS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		echo "flow: clock report, $$corner corner, $(CLOCK_DB)"; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$(basename $(CLOCK_DB)) \
			CLOCK_CORNER=$$corner CLOCK_ODB=$(CURDIR)/$(FLOW_RESULTS)/$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) || status=1; \
	done; \
	exit $$status

# Worst path of each critical stage on the final layout, with its parasitics
stage-paths-final: $(POST_NEEDS)
	@echo "flow: worst path of each critical stage, final layout"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_paths.tcl RUN_LOG_NAME_STEM=6_stage_paths \
		STAGE_ODB=6_final.odb STAGE_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef

# The clock report must fail on a port register with a late clock
# The bad input is a clock tree database with one port register's clock
# delayed. An ECO keeps the tree of the layout it started from, so give it
# that layout's database in CLOCK_BAD_DB.
CLOCK_BAD_DB ?= $(FLOW_RESULTS)/4_cts.odb

clock-report-bad: $(CTS_NEEDS)
	@echo "flow: clock report on a bad input, must fail"
	@mkdir -p $(FLOW_BUILD)
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_bad \
			CLOCK_CORNER=slow CLOCK_ODB=$(CURDIR)/$(CLOCK_BAD_DB) \
			CLOCK_EDIT=$(CURDIR)/tests/cases/clock_port_delay.tcl > $(FLOW_BUILD)/clock_bad.log 2>&1; then \
		cat $(FLOW_BUILD)/clock_bad.log; echo "flow: FAIL: the clock report passed a late port register"; exit 1; \
	elif grep -q "FAIL: core_clk: port register clock pin .* from the mean arrival" $(FLOW_BUILD)/clock_bad.log; then \
		grep "FAIL" $(FLOW_BUILD)/clock_bad.log; \
		echo "flow: the clock report failed on the bad input, as it must"; \
	else \
		cat $(FLOW_BUILD)/clock_bad.log; echo "flow: FAIL: the clock report stopped for another reason"; exit 1; \
	fi

# Hand-off views in build/views: GDS, netlist, abstract, parasitics, the
# constraints of each mode, and a timing model for each corner in a session
# of its own, typical first because it extracts the parasitics
VIEW_DIR := build/views

views: $(POST_NEEDS)
	@for corner in typical slow fast; do \
		echo "flow: hand-off views, $$corner corner"; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(VIEW_DIR) || exit 1; \
	done
	@echo "flow: hand-off views, shift mode constraints"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift \
		VIEW_CORNER=typical VIEW_MODE=shift VIEW_DIR=$(CURDIR)/$(VIEW_DIR)
	@cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/mca.gds
	@cp $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/mca.v
	@ls -l $(VIEW_DIR)
