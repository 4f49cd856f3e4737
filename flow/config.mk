# mca flow settings

MCA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mca
export DESIGN_NICKNAME = mca
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(MCA_ROOT)/rtl/*.sv))
export SDC_FILE = $(MCA_ROOT)/constraints/mca_func.sdc
export MCA_SDC = $(SDC_FILE)

# Leave scan_en free in the flow's timing, so that it is buffered and the shift
# paths get hold repair. Sign-off holds it by case analysis in each mode.
export MCA_SCAN_FREE = 1

# SRAM macros, black boxes in synthesis
MCA_MACROS = fakeram_256x64 fakeram7_256x34 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MCA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MCA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners: slow for synthesis, slow and fast from the floorplan on
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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

# Outline. At placement (run ci_2cbb8a1) the cells, taps and SRAMs filled 53.2%
# of a 214.704 x 153.36 um core. For 52% the core grows by 2.3% in area, or
# 1.15% on each side. The height is rounded up to whole groups of eight rows,
# 72 x 2.16 = 155.52 um, so that a macro flush with the top edge sits on the M4
# tracks, and the width is 1.4 times that, 217.728 um (4032 sites).
export CORE_WIDTH = 217.728
export CORE_HEIGHT = 155.52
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

# Repair cell choice. The HB delay cells are left to hold repair: slew, load
# and setup repair see them as don't-use (flow/repair_cells.tcl, read by the
# resizer's stages). In run full_60325d1 the slew repair put HB1xp67 on two
# long signal wires, 100 ps on the last setup path, where a buffer of the
# same drive takes a third of that.
export PRE_RESIZE_TCL = $(MCA_ROOT)/flow/repair_cells.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MCA_ROOT)/flow/repair_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(MCA_ROOT)/flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT = 100

# Clock tree and repair, for the stages after placement. Port budgets follow the
# tree, so the SDC is read again after it and repair runs in the hook. The tree
# is built of BUFx12, and the SRAMs are hung on its leaves afterwards.
export PRE_CTS_TCL = $(MCA_ROOT)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Cluster the clock gates within 40 um, not the builder's 84 um. The long
# top-tree leaf nets near the keep-out are the ones that routing slows down.
# With the cap, setup after global route started repair at -66 ps instead of
# -114 ps in a trial of this flow. CTS_ARGS replaces the flow's arguments, so
# they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -macro_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCA_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 30

# Repair slew and load with a margin. Checked on the extracted wires, run
# full_aac10d4 had 15 pins over the 320 ps slew limit at the slow corner.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(MCA_ROOT)/flow/post_grt.tcl

# Final report. M8 and M9 carry the mesh but have no resistance in the
# platform, which stops the flow's own IR analysis.
export PRE_FINAL_REPORT_TCL = $(MCA_ROOT)/flow/final_rc.tcl

# Layout. The kit's SRAMs have abstracts only, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
