# mca flow settings

MCA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mca
export DESIGN_NICKNAME = mca
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(MCA_ROOT)/rtl/*.sv))
export SDC_FILE = $(MCA_ROOT)/constraints/mca_func.sdc
export MCA_SDC = $(SDC_FILE)

# SRAM macros, black boxes in synthesis
MCA_MACROS = fakeram_256x64 fakeram7_256x34 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MCA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MCA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners: slow for synthesis, slow and fast from the floorplan on
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages. The first one named gives the flops, clock buffers, ties
# and taps, so LVT comes first. SLVT, at most 28% of the cells, is left to
# synthesis and repair for the popcount and compare trees.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis. The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass lose
# timing at this size, so adders go through ABC's delay script with the rest.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Outline. With NUM_DEST at 48, the placed design holds 7,835 um2 of cells
# (69,292 cells), about 157 um2 of taps and 9,341 um2 of macros, 17,333 um2 in
# all. At 52% that needs 33,330 um2 of core, or 216.0 x 154.3 um at 1.4:1. The
# height is rounded to 71 x 2.16 = 153.36 um, so that the rows are whole and a
# macro flush with the top edge sits on the M4 tracks, and the width to 1.4
# times that, 214.704 um (3976 sites). The cells then fill 52.6% of the core.
export CORE_WIDTH = 214.704
export CORE_HEIGHT = 153.36
export CORE_MARGIN = 2.16
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{print $$1 + 2 * $$3, $$2 + 2 * $$3}')
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{print $$1 + $$3, $$2 + $$3}')

# Floorplan
export PRE_FLOORPLAN_TCL = $(MCA_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(MCA_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCA_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(MCA_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MCA_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(MCA_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement. Port buffers are plain BUFx2: left to choose, the resizer takes the
# HB3xp67 delay cell, which costs 80 ps at every port.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(MCA_ROOT)/flow/connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT = 100

# Clock tree and repair, for the stages after placement. Port budgets follow the
# tree, so the SDC is read again after it and repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCA_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
