# ============================================================================
# config.mk  ORFS settings of txp_top by stage
# ============================================================================

PROJECT                       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW                      := $(PROJECT)/flow/txp_top
SLICE_ABSTRACT                ?= $(PROJECT)/build/txp_slice_abstract

include $(PROJECT)/flow/common/asap7.mk

export DESIGN_NAME             = txp_top
export DESIGN_NICKNAME         = txp_top

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The slice enters as its abstract, from synthesis on: its RTL is left out
# and its Liberty view stands for it. SLICE_RTL names the slice's files.
SLICE_LEF                      = $(SLICE_ABSTRACT)/txp_slice.lef
SLICE_SLOW_LIB                 = $(SLICE_ABSTRACT)/txp_slice_slow.lib
SLICE_FAST_LIB                 = $(SLICE_ABSTRACT)/txp_slice_fast.lib
MEMORY_LIBS                    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                                 $(wildcard $(SLICE_LEF))
export ADDITIONAL_LIBS         = $(MEMORY_LIBS) $(wildcard $(SLICE_SLOW_LIB))
export WC_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(SLICE_SLOW_LIB))
export BC_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(SLICE_FAST_LIB))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_RTL                     ?=
export VERILOG_FILES           = $(filter-out $(SLICE_RTL),$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SDC_FILE                = $(PROJECT)/constraints/txp_top.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die follows the slice: four slices with 10 um channels and 2 um to the
# core edge, over a strip of 84 um with the 2 um halo under the slices. The
# core is on the site grid and reaches the north edge, where the slices stand.
# The strip was 57.8 um in runs T04 and T05, where the nets of the placed
# design crossed a vertical line at x = 320 um about 2,300 times (fill bus,
# slice 3 drain return, coalescer read data, write data) against about 1,800
# horizontal tracks beside the coalescer banks, and global routing did not
# remove its overflow; see runs/top_t06_strip.rst.
STRIP_HEIGHT                  := 84.0
SLICE_SIZE                    := $(or $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null),83 141)
FLOORPLAN_GEOMETRY            := x0 = 2.052; y0 = 2.16; \
                                 x1 = x0 + 0.054 * int((4 * w + 3 * 10 + 4) / 0.054 + 0.999); \
                                 y1 = y0 + 0.27 * int((s + h) / 0.27 + 0.999);
FLOORPLAN_SIZES               := -v w=$(word 1,$(SLICE_SIZE)) -v h=$(word 2,$(SLICE_SIZE)) -v s=$(STRIP_HEIGHT)
export DIE_AREA               := $(shell awk $(FLOORPLAN_SIZES) 'BEGIN { $(FLOORPLAN_GEOMETRY) \
                                   printf "0 0 %.3f %.3f", x1 + x0, y1 + 0.12 }')
export CORE_AREA              := $(shell awk $(FLOORPLAN_SIZES) 'BEGIN { $(FLOORPLAN_GEOMETRY) \
                                   printf "%.3f %.3f %.3f %.3f", x0, y0, x1, y1 }')

# Pin constraints live in the session only, so the pin placement step reads them again.
export IO_CONSTRAINTS          = $(TOP_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL    = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL                 = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL            = $(TOP_FLOW)/pdn_join.tcl
export MACRO_ROWS_HALO_X       = 2.0
export MACRO_ROWS_HALO_Y       = 2.0
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

export TNS_END_PERCENT         = 100

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PLACE_PINS_ARGS         = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/bands.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's four chains are stitched by scripts/scan_stitch.tcl after
# placement, in the project's own stage; see top.mk.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clock_tree_setup.tcl places the trunk from the southwest corner, the H to
# the four slice clock gates and the register taps, and names the nets that
# the tree builder may touch. clock_tree_repair.tcl pads the register groups
# to a slice register's latency, then repairs timing with the SDC read again
# on the built tree.
export PRE_CTS_TCL             = $(TOP_FLOW)/clock_tree_setup.tcl
export POST_CTS_TCL            = $(TOP_FLOW)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export TOP_SDC_FILE            = $(SDC_FILE)

# Repair margins, from the tree on. Sign-off's extraction of run T06b read
# heavier wires than the global-route estimates that the flow repaired on:
# 617 pins over the slew limit at SS against 231 at global route (long
# broadcast nets such as the fill bus, where the repair's own estimate saw no
# miss), setup 60 to 80 ps worse than the flow's last figure (-59.5 ps in the
# coalescer, -78.4 ps on a scan input), and hold at FF 28 ps worse on the
# drain return (+2.6 ps at global route, -25.7 ps at sign-off).
export SLEW_MARGIN             = 30
export CAP_MARGIN              = 20
export SETUP_SLACK_MARGIN      = 30
export HOLD_SLACK_MARGIN       = 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_FLOW)/connect_supplies.tcl

# The slice output nets are held from repair (floorplan.tcl, bands.tcl). The
# global route stage's repair cloned a clamp on such a net and stopped on
# ODB-0373 (raw_drain_data[168], run T20), so it clones no gate.
export SKIP_GATE_CLONING       = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The slice's layout goes into the top's GDS. The platform gives M8 and M9 no
# resistance, so the flow's own drop analysis would stop there (PSM-0021). The
# drop of every net is judged at sign-off from the bumps instead.
SLICE_GDS                     ?= $(PROJECT)/build/txp_slice/results/asap7/txp_slice/eco/6_final.gds
export ADDITIONAL_GDS          = $(SLICE_GDS)
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =
