# hhd_top layout settings

export HHD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR    := $(HHD_ROOT)/flow/hhd_top

export PLATFORM        = asap7
export DESIGN_NAME     = hhd_top
export DESIGN_NICKNAME = hhd_top

# Netlist, constraints and partition views
export SYNTH_NETLIST_FILES ?= $(HHD_ROOT)/build/hhd_top/synth/hhd_top.v
export SDC_FILE            ?= $(HHD_ROOT)/constraints/hhd_top.flow.sdc
export PARTITION_VIEWS     ?= $(HHD_ROOT)/build/hhd_part/views

# Libraries at SS: LVT first, so flops and clock gates stay LVT
export CORNER        = WC
export ASAP7_USE_VT  = LVT SLVT
export PARTITION_LEF       ?= $(HHD_ROOT)/build/hhd_top/views/hhd_part.lef
export ADDITIONAL_LEFS = $(PARTITION_LEF) \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/hhd_part_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners: SS and FF, each with the partition's own view and the SRAM's typical one
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/hhd_part_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/hhd_part_fast.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan: strip outline and channels
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/outline.tcl
export STRIP_ASPECT        = 6
export NORTH_CHANNEL_UM    = 8.1
export SOUTH_CHANNEL_UM    = 11.88
export WEST_CHANNEL_UM     = 6.48
export EAST_CHANNEL_UM     = 2.16
export PAIR_CHANNEL_UM     = 8.64
export CENTER_CHANNEL_UM   = 8.64
export BANK_COLUMN_GAP_UM  = 0
export LOGIC_GAP_MIN_UM    = 40

# Floorplan: scan flops in place of the top's own flops
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl

# Floorplan: macros
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl

# Floorplan: halos
# Keep cells 10 um off the partitions' north and south edges and outer ends
# during global placement, so that the channels stay free for wires, and
# 4.32 um off the banks, so that their pin sides stay free and each logic gap
# keeps 44 um. The rows stay, for repeaters. A partition's center-facing end
# (its right side, which turns with the mirrored pair) keeps only the 2.16 um
# that the rows keep anyway, because the center's cells need more than its
# rows, and a 10 um halo there took 20 um of the center's width from them. At
# the outer ends, cells in the west channel crowded the AXI pins' wires
# (GRT-0116). The macro placer's own halo is off, because it applies it only
# on a crowded die.
export MACRO_PLACE_HALO    = 0 0
export PARTITION_HALO_UM   = 10 10 2.16 10
export BANK_HALO_UM        = 4.32 4.32

# Floorplan: rows and taps
# Cut the rows 2.16 um beside each macro and one row under and over it, because
# the partitions' obstructions cover their edges.
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 0.27
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl

# Floorplan: power grid
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/bumps.tcl
export BUMP_PITCH_UM       = 43.2
export BUMP_PAD_UM         = 16

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Clock nets that reach no register or macro pin are trunks, kept on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY         ?= 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Placement: anchors during global placement
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/anchors.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_placed.tcl
export ANCHOR_WIDTH_UM        = 30
export ANCHOR_HEIGHT_UM       = 10
export CHANNEL_ANCHOR_WIDTH_UM = 80
export LINK_ANCHOR_WIDTH_UM   = 40

# Placement: the top's own scan chains, 32 to 42 on clk and 43 on axi_clk,
# stitched by location after global placement
export HHD_SCAN_FIRST_CHAIN   = 32
export HHD_SCAN_CORE_CHAINS   = 11
export HHD_SCAN_CHAIN_MAX     = 1500
export HHD_SCAN_STRIP_UM      = 5.4
export HHD_AXI_SCAN_SPAN_UM   = 80

# Timing: wires and derates at every stage
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl
export SKIP_REPORT_METRICS   = 1

# Timing repair after placement
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/placed.tcl

# Clock tree: own trunk from the pin to the spine driver and to each
# partition's clock pin, the tree builder's tree below the spine driver and on
# axi_clk, the partitions and the AXI tree balanced against the top's registers,
# then repair at both corners with the constraints read again
export HHD_SDC                  = $(SDC_FILE)
export HHD_TRUNK_BUFFER         = BUFx24_ASAP7_75t_L
export HHD_TRUNK_SEGMENT_UM     = 60
export HHD_TRUNK_SPLIT_UM       = 37
export HHD_TRUNK_CHANNEL_Y_UM   = 5.94
export HHD_SPINE_Y_UM           = 14.85
export HHD_TRUNK_PIN_GAP_UM     = 1.2
export HHD_MACRO_CLOCK_BUFFER   = BUFx16f_ASAP7_75t_L
export HHD_BALANCE_BUFFER       = BUFx4_ASAP7_75t_L
export HHD_BALANCE_MAX_BUFFERS  = 24
export HHD_PARTITION_LATENCY    = $(PARTITION_VIEWS)/hhd_part_latency.txt
export PRE_CTS_TCL              = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS                 = -max_skew 40 -no_inverters
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(TOP_FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN       = 5
export HOLD_SLACK_MARGIN        = 10

# Routing: no antenna rules in the kit, fill cells after detailed routing
export SKIP_ANTENNA_REPAIR      = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# GDS: the partitions' own layout merged in, the SRAMs as empty cells
export ADDITIONAL_GDS  = $(HHD_ROOT)/build/hhd_part/final/hhd_part.gds
export GDS_ALLOW_EMPTY = fake.*

# Final report: no drop analysis in the flow, because the kit gives M8 and M9
# no resistance; sign-off analyzes the grid from the bump positions
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
