# mca build and test

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/mca.toml

.PHONY: test bench lint function picture picture-final xreset ahb-timing mutant-proof signoff own-checks bumps

# Continuous-integration test: lock, design, bench, coverage and mutants of
# the patched copy, the reset and wait-state simulations, then the flow
# through placement with its own checks and the early sign-off run
test: function xreset ahb-timing flow-ci

# Quick bench run in Verilator, every test, on the patched copy
bench: source
	$(SOURCE)/tb/run.sh $(addprefix --design ,$(sort $(wildcard rtl/*.sv)))

lint: source
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mca \
		$(addprefix $(SOURCE)/,$(sort $(wildcard rtl/*.sv))) build/tb/kit/asap7_cells.v \
		build/tb/kit/fakeram_256x64.v build/tb/kit/fakeram7_256x34.v tb/models/fakeram7_128x64.v

# Four-state reset simulation in Icarus: no control output unknown after reset
xreset: source
	XRESET_DESIGN=$(SOURCE)/design.json tests/xreset.sh

# AHB-Lite wait states against the interface's bounds, at random clock
# phases and synchronizer outcomes; the copy with one more wait state must fail
ahb-timing: source
	tests/ahb_timing.sh
	@echo "ahb-timing: the slave with one more wait state, must fail"
	@if tests/ahb_timing.sh --bad > build/ahb_timing/bad.log 2>&1; then \
		echo "ahb-timing: FAIL: the slave with one more wait state passed"; exit 1; \
	elif grep -q "^FAIL ahb_timing: bad design" build/ahb_timing/bad.log; then \
		echo "ahb-timing: the slave with one more wait state failed, as it must"; \
	else \
		tail -n 20 build/ahb_timing/bad.log; \
		echo "ahb-timing: FAIL: the bad run ended without its verdict"; exit 1; \
	fi

# Formal check of the surviving mutant (u_table.s1_read_q stuck at 1): it
# must match the original wherever mca samples the table's outputs, and the
# stuck-at-0 mutant must give a counterexample
MUTANT_WORK := build/formal/table_read_mutant
mutant-proof:
	tests/formal/table_read_mutant.sh $(MUTANT_WORK)
	@echo "mutant-proof: s1_read_q stuck at 0, must fail"
	@if tests/formal/table_read_mutant.sh --bad $(MUTANT_WORK) > build/formal/table_read_mutant_bad.log 2>&1; then \
		echo "mutant-proof: FAIL: the stuck-at-0 mutant passed"; exit 1; \
	elif grep -q "sby status FAIL" build/formal/table_read_mutant_bad.log; then \
		echo "mutant-proof: the stuck-at-0 mutant gave a counterexample, as it must"; \
	else \
		cat build/formal/table_read_mutant_bad.log; \
		echo "mutant-proof: FAIL: the stuck-at-0 run ended without a counterexample"; exit 1; \
	fi

function: source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

include flow/source.mk
include flow/flow.mk
include flow/view_checks.mk
include flow/checks.mk

# Small copy of the placed layout picture for the README (ImageMagick)
picture: build/flow/place.checked
	convert build/flow/mca_place.png -resize 700x -colors 16 PNG8:runs/mca_place.png

# Small picture of the routed layout for the README
picture-final: $(POST_NEEDS)
	@echo "flow: routed layout picture"
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_image.tcl RUN_LOG_NAME_STEM=6_image \
		FLOW_IMAGE=$(CURDIR)/$(FLOW_BUILD)/mca_final.png FLOW_IMAGE_DB=6_final.odb
	convert $(FLOW_BUILD)/mca_final.png -resize 700x -colors 32 PNG8:runs/mca_final.png

# Bump feed points for the IR-drop analysis, from the floorplan's power grid
bumps: floorplan
	@echo "flow: bump feed points"
	@BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/mca_bumps.toml \
		openroad -exit -no_init -threads 1 scripts/bump_sources.tcl

# Own checks of the finished layout, beside the sign-off run
own-checks: audit-final
	@status=0; \
	$(MAKE) --no-print-directory xreset || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	echo "flow: scan chain check, final database"; \
	SCAN_DB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -threads 4 scripts/check_scan.tcl || status=1; \
	echo "flow: clock gating check, final database"; \
	GATING_DB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -threads 4 scripts/check_gating.tcl || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=6_final.odb \
		CLOCK_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory clock-report-bad || status=1; \
	$(MAKE) --no-print-directory reset-pulse-only || status=1; \
	$(MAKE) --no-print-directory reset-pulse-bad-only || status=1; \
	echo "flow: floorplan check, final database"; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb CHECK_UTILIZATION=0 || status=1; \
	exit $$status

# Whole sign-off run of the layout, figures recorded in runs/signoff.csv,
# then the own checks, the hand-off views with their checks and the layout
# picture. Each runs even when an earlier one fails.
signoff: final bumps
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory view-checks view-checks-bad VIEW_CHECK_NEEDS= || status=1; \
	$(MAKE) --no-print-directory picture-final || status=1; \
	exit $$status
