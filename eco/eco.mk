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
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco1 eco-synth eco-cones eco-patch eco-route eco-final

# The ECO stage alone, on an existing release 1.0 database
eco1: eco-final

# Synthesize the patched RTL as release 1.0 was synthesized
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

eco-synth: eco-copy cells
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_RTL) flow/config.mk
	@echo "eco: synthesis of the patched RTL"
	@$(ECO_ORFS) synth

# Find the registers whose next state changed, and their fan-in cones in the
# new netlist
eco-cones: eco-synth
	@$(MAKE) --no-print-directory $(ECO_BUILD)/cones.tcl

$(ECO_BUILD)/cones.tcl: $(ECO_RESULTS)/1_2_yosys.v eco/changed_registers.sh eco/cones.tcl
	@echo "eco: registers whose next state changed"
	@eco/changed_registers.sh rtl $(ECO_SOURCE)/rtl $(ECO_BUILD)/changed_wires.txt
	@echo "eco: fan-in cones of the changed registers"
	@$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/cones.tcl RUN_LOG_NAME_STEM=eco_1_cones \
		ECO_CHANGED=$(CURDIR)/$(ECO_BUILD)/changed_wires.txt ECO_CONES=$(CURDIR)/$@

# Carry the cones into the routed release 1.0 database, place the new cells
# and route them globally
ECO_START := $(FLOW_RESULTS)/6_final.odb

eco-patch: eco-cones
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/5_1_patch.odb

$(ECO_RESULTS)/5_1_patch.odb: $(ECO_BUILD)/cones.tcl $(ECO_START) eco/patch.tcl
	@echo "eco: patch of the routed database"
	@$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=eco_2_patch \
		ECO_START=$(CURDIR)/$(ECO_START) ECO_CONES=$(CURDIR)/$(ECO_BUILD)/cones.tcl

# Route the changed nets in detail and fill the rows
eco-route: eco-patch
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_patch.odb eco/route.tcl
	@echo "eco: detailed routing and fill"
	@$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route
	@cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Final database, netlist, parasitics and GDS
eco-final: eco-route
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	@echo "eco: final database, netlist, parasitics and GDS"
	@$(ECO_ORFS) do-finish
	@$(ECO_ORFS) do-gds
