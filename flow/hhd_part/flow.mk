# hhd_part layout stages

PART_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HHD_ROOT        ?= $(abspath $(PART_DIR)/../..)
PART_CONFIG     := $(HHD_ROOT)/flow/hhd_part/config.mk
PART_WORK       := $(HHD_ROOT)/build/hhd_part
PART_RESULTS    := $(PART_WORK)/results/asap7/hhd_part/base
PART_NETLIST    := $(PART_WORK)/synth/hhd_part.v
PART_SDC        := $(HHD_ROOT)/constraints/hhd_part.flow.sdc
PART_CORES      ?= 8

include $(HHD_ROOT)/tools/pnr.mk

# Bar flops without a scan twin, new clock gates and SLVT flops, as synthesis does
PART_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* \
                   DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# Run the flow's make on the partition, never redoing synthesis
PART_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=$(PART_CORES) \
  DONT_USE_CELLS="$(PART_DONT_USE)" $(PNR_FLOW_ARGS) \
  -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

PART_FINAL      := $(PART_WORK)/final
PART_VIEWS      := $(PART_WORK)/views

.PHONY: part-import part-floorplan part-place part-place-image part-floorplan-again part-place-again \
        part-cts part-route part-eco part-final part-views part-latency part-image part-trunks

# Import the netlist and the constraints.
# The flow's make takes both files as old (-o), so that it never runs synthesis;
# remove the imported database instead, which makes every later stage run again.
# The flow's own make judges stages by date and never sees a changed hook, so
# a stamp over the netlist, constraints and layout scripts decides instead: new
# content removes the imported database and every stage runs again.
# The latency and view scripts read the finished layout and are left out.
PART_LAYOUT_INPUTS = $(PART_NETLIST) $(sort $(wildcard $(HHD_ROOT)/constraints/hhd_part*.sdc)) $(HHD_ROOT)/constraints/derates.sdc \
  $(sort $(filter-out $(PART_DIR)/latency.tcl $(PART_DIR)/views.tcl,$(wildcard $(PART_DIR)/*.tcl $(PART_DIR)/*.mk))) $(HHD_ROOT)/tools/pnr.mk
$(eval $(call stamp_rule,hhd_part-layout,$(PART_LAYOUT_INPUTS)))

$(PART_RESULTS)/1_2_yosys.v: $(PART_NETLIST) $(call stamp_of,hhd_part-layout)
	mkdir -p $(PART_RESULTS)
	cp $< $@
	rm -f $(PART_RESULTS)/1_synth.odb

$(PART_RESULTS)/1_2_yosys.sdc: $(PART_SDC) $(call stamp_of,hhd_part-layout)
	mkdir -p $(PART_RESULTS)
	echo "source $(PART_SDC)" > $@
	rm -f $(PART_RESULTS)/1_synth.odb

part-import: $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_2_yosys.sdc

# Floorplan: outline, pins, scan swap, macros, taps, grid
part-floorplan: part-import
	$(PART_FLOW) floorplan

# Placement: global, scan stitch, repair, detailed, timing repair
part-place: part-floorplan
	$(PART_FLOW) place place_repair_timing

# Redo a stage whose scripts changed, from the saved database before it
part-floorplan-again: part-import
	$(PART_FLOW) do-floorplan

part-place-again:
	$(PART_FLOW) do-place do-3_6_place_repair_timing

# Picture of the placed partition
part-place-image: part-place
	PART_DEF=$(PART_RESULTS)/3_6_place_repair_timing.def PART_IMAGE=$(PART_WORK)/hhd_part_placed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(HHD_ROOT)/flow/hhd_part/layout_image.tcl

# Clock tree and repair at both corners, from the repaired placement.
# The flow's clock tree stage reads 3_place.odb, which is the placement before
# its timing repair, so the repaired one takes its place first.
part-cts: $(PART_RESULTS)/3_6_place_repair_timing.odb
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART_RESULTS)/3_place.odb
	$(PART_FLOW) do-cts

# Global and detailed routing, fill cells, and a copy of the routed database
# that the ECO starts from each time
part-route:
	$(PART_FLOW) do-route
	cp -p $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route_before_eco.odb

# Routed ECO: the hold buffers that update and scan inputs short of setup at
# SS do not need at FF. The flow repairs hold with both corners in one
# session and pads these inputs beyond what the fast corner alone needs. Each corner is timed in
# a session of its own. The top's script serves, with no partition views and
# with outputs left as they are (targets far below any slack).
# The inputs' setup target is 40 ps because flat timing across the levels
# reads the scan inputs of the west end partition about 30 ps tighter than
# the partition alone: their wire from the top's port runs a third of the
# strip, and their reference register lies in another partition.
PART_ECO_REPORTS = $(PART_WORK)/reports/asap7/hhd_part/base
PART_ECO_ENV = HHD_ROOT=$(HHD_ROOT) HHD_ECO_DB=$(PART_RESULTS)/5_route.odb HHD_ECO_REPORTS=$(PART_ECO_REPORTS) \
  HHD_ECO_VIEWS= HHD_ECO_SDC=$(PART_SDC) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M5 \
  HHD_ECO_INPUT_PORTS='upd_valid upd_key* scan_in*'
PART_ECO_SCRIPT = $(HHD_ROOT)/flow/hhd_top/eco_port_hold.tcl
part-eco:
	cp -p $(PART_RESULTS)/5_route_before_eco.odb $(PART_RESULTS)/5_route.odb
	$(PART_ECO_ENV) HHD_ECO_STEP=measure HHD_ECO_CORNER=slow $(PNR_EXE) -threads $(PART_CORES) -exit $(PART_ECO_SCRIPT)
	$(PART_ECO_ENV) HHD_ECO_STEP=measure HHD_ECO_CORNER=fast $(PNR_EXE) -threads $(PART_CORES) -exit $(PART_ECO_SCRIPT)
	$(PART_ECO_ENV) HHD_ECO_STEP=edit HHD_ECO_DRC=$(PART_ECO_REPORTS)/5_eco_port_hold_drc.rpt \
	HHD_ECO_SETUP_TARGET_PS=-1000 HHD_ECO_HOLD_KEEP_PS=0 HHD_ECO_HOLD_FLOOR_PS=-1000 HHD_ECO_PAD_SETUP_PS=0 \
	HHD_ECO_INPUT_SETUP_TARGET_PS=40 HHD_ECO_INPUT_HOLD_KEEP_PS=5 \
	$(PNR_EXE) -threads $(PART_CORES) -exit $(PART_ECO_SCRIPT)

# Supply vias off the SRAM pin wires' line ends, then density fill, final
# report, DEF and the GDS merged by KLayout. The via script edits the routed
# database in place and finds nothing left to do when run again.
part-final: part-eco
	HHD_VIA_DB=$(PART_RESULTS)/5_route.odb HHD_VIA_MIN_SPACE_UM=0.040 \
	$(PNR_EXE) -exit $(HHD_ROOT)/flow/hhd_part/supply_via_spacing.tcl
	$(PART_FLOW) do-finish do-gds
	mkdir -p $(PART_FINAL)
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/hhd_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_FINAL)/hhd_part.gds
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/hhd_part.v

# Hand-off views for the top: LEF, Liberty written one corner a session, and
# the clock latency that the top balances against.
# PART_VIEW_SOURCE picks the database (4_cts for the first views).
PART_VIEW_SOURCE ?= 6_final
part-views: part-latency
	mkdir -p $(PART_VIEWS)
	for corner in slow typical fast; do \
	  PART_VIEW_DB=$(PART_RESULTS)/$(PART_VIEW_SOURCE).odb PART_VIEWS=$(PART_VIEWS) PART_CORNER=$$corner \
	  HHD_ROOT=$(HHD_ROOT) $(PNR_EXE) -exit $(HHD_ROOT)/flow/hhd_part/views.tcl || exit 1; \
	done

# Mean clock arrival of the registers from the clk pin at SS, under the slow
# corner's derates and at the clock slew that the top's balance assumes
PART_LATENCY            := $(PART_VIEWS)/hhd_part_latency.txt
PART_LATENCY_CLOCK_SLEW ?= 20
part-latency:
	mkdir -p $(PART_VIEWS) $(PART_WORK)/reports
	PART_VIEW_DB=$(PART_RESULTS)/$(PART_VIEW_SOURCE).odb PART_LATENCY=$(PART_LATENCY) \
	PART_LATENCY_SPEF=$(PART_WORK)/reports/hhd_part_latency_SS.spef \
	PART_LATENCY_CLOCK_SLEW=$(PART_LATENCY_CLOCK_SLEW) HHD_ROOT=$(HHD_ROOT) \
	$(PNR_EXE) -exit $(HHD_ROOT)/flow/hhd_part/latency.tcl

# Picture of the routed partition
part-image:
	PART_DEF=$(PART_FINAL)/hhd_part.def PART_IMAGE=$(PART_WORK)/hhd_part_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(HHD_ROOT)/flow/hhd_part/layout_image.tcl

# Trunk wire by layer on the routed partition; fails on a trunk below M5
part-trunks:
	PART_DB=$(PART_RESULTS)/6_final.odb PART_TRUNK_REPORT=$(PART_WORK)/reports/clock_trunks.txt \
	HHD_TRUNK_LOWEST_LAYER=M5 HHD_TRUNK_ACCESS_UM=1.5 \
	$(PNR_EXE) -exit $(HHD_ROOT)/flow/hhd_part/report_clock_trunks.tcl
