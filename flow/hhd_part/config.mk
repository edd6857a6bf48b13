# hhd_part layout settings

export HHD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME     = hhd_part
export PLATFORM        = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(HHD_ROOT)/build/hhd_part/synth/hhd_part.v
export SDC_FILE            = $(HHD_ROOT)/constraints/hhd_part.flow.sdc

# Libraries: LVT first, so flops and clock gates stay LVT
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners: SS and FF, each with the SRAM's typical view
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Session settings of every stage: wire values, derates and barred cells
export LAYER_PARASITICS_FILE = $(HHD_ROOT)/flow/hhd_part/stage_setup.tcl
export SKIP_REPORT_METRICS   = 1

# Floorplan: outline from the netlist's area and the strip
# Placement grows the scan netlist's cells by about a third, most of it
# buffers and larger drivers for the 60 ps transition limit. A growth of 1.25
# in the outline step gives 202.176 x 146.340 um at six ways, where the placed
# partition sits at 64.4%, within the plan's 62% +- 3 points. One slice step
# wider (1.255) gave 204.768 um and 63.5%. The strip holds four partitions
# beside 156 um of the top's own width (center banks and end channels) and
# four 8.64 um channels at the inner partitions' east-edge pins, and 20 um of
# channels over their height.
export HHD_UTILIZATION      = 0.62
export HHD_CELL_GROWTH      = 1.25
export HHD_STRIP_ASPECT     = 6
export HHD_STRIP_PARTITIONS = 4
export HHD_STRIP_CHANNELS   = 20
export HHD_STRIP_OTHER      = 190.56
export HHD_MIDDLE_BAND_MIN  = 40
export PRE_FLOORPLAN_TCL    = $(HHD_ROOT)/flow/hhd_part/outline.tcl
export POST_FLOORPLAN_TCL   = $(HHD_ROOT)/flow/hhd_part/scan_swap.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# Clock nets that reach no register or macro pin are trunks, kept on M5 and M6
export MIN_CLK_ROUTING_LAYER = M5

# Pins: updates four M5 tracks apart on the north edge, the center-bound
# ports three M4 tracks apart on the east edge, 2 um above the south macros
export FOOTPRINT_TCL        = $(HHD_ROOT)/flow/hhd_part/pins.tcl
export HHD_PIN_LAYER        = M5
export HHD_PIN_PITCH        = 0.192
export HHD_SIDE_PIN_LAYER   = M4
export HHD_SIDE_PIN_PITCH   = 0.144
export HHD_SIDE_PIN_MARGIN  = 2.0

# Macros
export MACRO_PLACEMENT_TCL  = $(HHD_ROOT)/flow/hhd_part/macros.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

# Taps
export TAPCELL_TCL          = $(HHD_ROOT)/flow/hhd_part/tapcell.tcl
export HHD_TAP_DISTANCE     = 25
export HHD_ROW_MIN_WIDTH    = 2.0

# Power grid
export PDN_TCL              = $(HHD_ROOT)/flow/hhd_part/pdn.tcl
export HHD_STRAP_PITCH      = 5.4
export HHD_STRAP_OFFSET     = 2.7

# Placement
# Timing weights the nets, but the buffers of the timing-driven repair passes
# are not kept: repair_design after placement buffers only the nets that break
# a limit. A target density of about 0.60 keeps the nets shorter than the
# lowest density would.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW      = 0
export PLACE_DENSITY_LB_ADDON = 0.30
export POST_GLOBAL_PLACE_TCL  = $(HHD_ROOT)/flow/hhd_part/scan_stitch.tcl
export HHD_SCAN_CHAINS        = 8
export HHD_SCAN_CHAIN_MAX     = 1800

# Timing repair after placement
export TNS_END_PERCENT        = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(HHD_ROOT)/flow/hhd_part/mask_trees.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HHD_ROOT)/flow/hhd_part/report_placement.tcl

# Clock tree: own trunk from the pin to the spine driver in the middle band,
# the tree builder's tree below it, then repair at both corners with the
# constraints read again
export HHD_SDC                = $(SDC_FILE)
export HHD_TRUNK_BUFFER       = BUFx24_ASAP7_75t_L
# The trunk's row keeps its M6 track this far from the supply straps
export HHD_TRUNK_STRAP_CLEARANCE_UM = 0.4
export HHD_MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL            = $(HHD_ROOT)/flow/hhd_part/clock_trunk.tcl
export CTS_ARGS               = -max_skew 40 -no_inverters
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HHD_ROOT)/flow/hhd_part/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10

# Routing: no antenna rules in the kit, fill cells after detailed routing
export SKIP_ANTENNA_REPAIR    = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export GDS_ALLOW_EMPTY        = fake.*
