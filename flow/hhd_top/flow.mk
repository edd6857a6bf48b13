# hhd_top layout stages

HHD_ROOT           := $(or $(HHD_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
HHD_TOP_CONFIG     := $(HHD_ROOT)/flow/hhd_top/config.mk
HHD_TOP_SCRIPTS    := $(HHD_ROOT)/flow/hhd_top
HHD_TOP_WORK       ?= $(HHD_ROOT)/build/hhd_top
HHD_TOP_RESULTS     = $(HHD_TOP_WORK)/results/asap7/hhd_top/base
HHD_TOP_NETLIST    ?= $(HHD_ROOT)/build/hhd_top/synth/hhd_top.v
HHD_TOP_SDC        ?= $(HHD_ROOT)/constraints/hhd_top.flow.sdc
HHD_TOP_VIEWS      ?= $(HHD_ROOT)/build/hhd_part/views
# The layout repeats exactly only at a fixed thread count, and the runs of
# record were laid out at 8, which the routed ECO's named pins depend on.
HHD_TOP_CORES      ?= 8

include $(HHD_ROOT)/tools/pnr.mk
include $(HHD_ROOT)/tools/top_pnr.mk

# Flops without a scan twin and the kit's slow clock gates stay barred
HHD_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*

# Run the flow's make on the top, never redoing synthesis
HHD_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HHD_TOP_CONFIG) WORK_HOME=$(HHD_TOP_WORK) NUM_CORES=$(HHD_TOP_CORES) \
  SYNTH_NETLIST_FILES=$(HHD_TOP_NETLIST) PARTITION_VIEWS=$(HHD_TOP_VIEWS) PARTITION_LEF=$(HHD_TOP_PARTITION_LEF) \
  DONT_USE_CELLS="$(HHD_TOP_DONT_USE)" $(PNR_FLOW_ARGS) $(HHD_TOP_PNR_ARGS) \
  -o $(HHD_TOP_RESULTS)/1_2_yosys.v -o $(HHD_TOP_RESULTS)/1_2_yosys.sdc

HHD_TOP_FINAL      = $(HHD_TOP_WORK)/final

.PHONY: hhd_top-import hhd_top-floorplan hhd_top-place hhd_top-place-image \
        hhd_top-cts hhd_top-grt hhd_top-route hhd_top-final hhd_top-trunks hhd_top-image

# Import the netlist and the constraints
# A stamp over the netlist, constraints, partition views and layout scripts
# reruns every stage when their content changes, and never on a date alone.
# The routed ECO's scripts are prerequisites of the ECO rule alone.
HHD_TOP_LAYOUT_INPUTS = $(HHD_TOP_NETLIST) $(sort $(wildcard $(HHD_ROOT)/constraints/hhd_top*.sdc)) \
  $(HHD_ROOT)/constraints/derates.sdc $(HHD_TOP_VIEWS)/hhd_part.lef $(HHD_TOP_VIEWS)/hhd_part_slow.lib \
  $(HHD_TOP_VIEWS)/hhd_part_fast.lib $(HHD_TOP_VIEWS)/hhd_part_latency.txt \
  $(sort $(filter-out $(addprefix $(HHD_TOP_SCRIPTS)/,eco_clock.tcl eco.tcl eco_port_hold.tcl eco_repair.tcl eco_final.tcl eco_flat.tcl eco_named_pads.tcl),$(wildcard $(HHD_TOP_SCRIPTS)/*.tcl $(HHD_TOP_SCRIPTS)/*.mk))) \
  $(sort $(wildcard $(HHD_ROOT)/tools/pnr.mk $(HHD_ROOT)/tools/top_pnr.mk $(HHD_ROOT)/tools/hhd_top_*.tcl))
$(eval $(call stamp_rule,hhd_top-layout,$(HHD_TOP_LAYOUT_INPUTS)))

$(HHD_TOP_RESULTS)/1_2_yosys.v: $(HHD_TOP_NETLIST) $(call stamp_of,hhd_top-layout)
	mkdir -p $(HHD_TOP_RESULTS)
	cp $< $@

$(HHD_TOP_RESULTS)/1_2_yosys.sdc: $(HHD_TOP_SDC) $(call stamp_of,hhd_top-layout)
	mkdir -p $(HHD_TOP_RESULTS)
	echo "source $(HHD_TOP_SDC)" > $@

# Copy the partition's abstract with its pins open to the router
HHD_TOP_PARTITION_LEF = $(HHD_TOP_WORK)/views/hhd_part.lef
$(HHD_TOP_PARTITION_LEF): $(HHD_TOP_VIEWS)/hhd_part.lef $(HHD_TOP_SCRIPTS)/partition_lef.tcl
	mkdir -p $(dir $@)
	tclsh $(HHD_TOP_SCRIPTS)/partition_lef.tcl $< $@ 0.2 0.096

$(HHD_TOP_RESULTS)/1_synth.odb: $(HHD_TOP_RESULTS)/1_2_yosys.v $(HHD_TOP_RESULTS)/1_2_yosys.sdc $(HHD_TOP_PARTITION_LEF)
	$(HHD_TOP_FLOW) do-1_synth

# Floorplan: outline, macros, taps and grid
$(HHD_TOP_RESULTS)/2_floorplan.odb: $(HHD_TOP_RESULTS)/1_synth.odb $(HHD_TOP_PARTITION_LEF) $(HHD_TOP_CONFIG) \
    $(addprefix $(HHD_TOP_SCRIPTS)/,outline.tcl scan_swap.tcl macro_place.tcl tapcell.tcl pdn.tcl bumps.tcl) \
    $(HHD_TOP_FLOORPLAN_HOOKS)
	$(HHD_TOP_FLOW) do-floorplan

# Placement: pins, timing-driven global placement, repair and detailed placement
$(HHD_TOP_RESULTS)/3_place.odb: $(HHD_TOP_RESULTS)/2_floorplan.odb \
    $(addprefix $(HHD_TOP_SCRIPTS)/,pins.tcl anchors.tcl anchors_release.tcl global_placed.tcl scan_stitch.tcl)
	$(HHD_TOP_FLOW) do-place

# Setup repair at SS on the placement
$(HHD_TOP_RESULTS)/3_6_place_repair_timing.odb: $(HHD_TOP_RESULTS)/3_place.odb $(HHD_TOP_SCRIPTS)/placed.tcl \
    $(HHD_TOP_PLACED_REPORTS)
	$(HHD_TOP_FLOW) do-3_6_place_repair_timing

# Pictures of the placement, its grid and its congestion
$(HHD_TOP_WORK)/hhd_top_placed.png: $(HHD_TOP_RESULTS)/3_6_place_repair_timing.odb $(HHD_TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(HHD_TOP_RESULTS)/3_6_place_repair_timing.def PICTURE_FILE=$@ \
	PICTURE_LEFS=$(HHD_TOP_VIEWS)/hhd_part.lef PICTURE_CONGESTION=$(HHD_TOP_WORK)/hhd_top_congestion.rpt \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(HHD_TOP_CORES) $(HHD_TOP_SCRIPTS)/picture.tcl

# Clock trunk, tree, balance against the partition's measured latency, and
# repair at both corners.
# The flow's clock tree stage reads 3_place.odb, which is the placement before
# its timing repair, so the repaired one takes its place first, with its date.
$(HHD_TOP_RESULTS)/4_cts.odb: $(HHD_TOP_RESULTS)/3_6_place_repair_timing.odb \
    $(addprefix $(HHD_TOP_SCRIPTS)/,clock_trunk.tcl cts_repair.tcl parasitics.tcl) $(HHD_TOP_VIEWS)/hhd_part_slow.lib \
    $(HHD_TOP_VIEWS)/hhd_part_latency.txt
	cp -p $(HHD_TOP_RESULTS)/3_6_place_repair_timing.odb $(HHD_TOP_RESULTS)/3_place.odb
	$(HHD_TOP_FLOW) do-cts

# Global routing and repair on its wires
$(HHD_TOP_RESULTS)/5_1_grt.odb: $(HHD_TOP_RESULTS)/4_cts.odb $(HHD_TOP_ROUTE_HOOKS)
	$(HHD_TOP_FLOW) do-5_1_grt

# Detailed routing and fill cells
$(HHD_TOP_RESULTS)/5_route.odb: $(HHD_TOP_RESULTS)/5_1_grt.odb
	$(HHD_TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp -p $@ $(HHD_TOP_RESULTS)/5_route_before_eco.odb

# Routed ECO: the clock buffers sized up, or added, where their loads pass the
# clock-path transition limit, then twice the M7 width for the nets that cross a partition and
# straight repeater chains into partition inputs, then the hold buffers that
# ports short of setup at SS do not need at FF (every output, and the update,
# scan and rpt_ready inputs), and a hold buffer ahead of each output that
# flat timing would read short of hold, each corner timed in a
# session of its own, then a last repair of setup, hold and slew at SS, and a
# last setup repair on the routed result under the functional constraints.
# The scripts rewrite 5_route.odb in place, and the marker records that they ran.
# Each run starts again from the routed copy kept before the first, so that a
# changed script never works on the result of an earlier one.
HHD_TOP_ECO = $(HHD_TOP_RESULTS)/5_route_eco.done
HHD_TOP_ECO_REPORTS = $(HHD_TOP_WORK)/reports/asap7/hhd_top/base
HHD_TOP_ECO_ENV = HHD_ROOT=$(HHD_ROOT) HHD_ECO_DB=$(HHD_TOP_RESULTS)/5_route.odb HHD_ECO_REPORTS=$(HHD_TOP_ECO_REPORTS) \
  HHD_ECO_VIEWS=$(HHD_TOP_VIEWS) HHD_ECO_SDC=$(HHD_ROOT)/constraints/hhd_top.flow.sdc \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 DONT_USE_CELLS='$(HHD_TOP_DONT_USE)' \
  HHD_ECO_INPUT_PORTS='upd* scan_in* rpt_ready'
# The last step measures both levels flat, from each level's netlist and
# extracted wires, and the top alone, in both modes at SS and FF
HHD_TOP_FLAT = $(HHD_TOP_ECO_REPORTS)/flat
HHD_TOP_FLAT_ENV = FLAT_TOP_NETLIST=$(HHD_TOP_FLAT)/hhd_top.v FLAT_TOP_SPEF=$(HHD_TOP_FLAT)/hhd_top.spef \
  FLAT_PART_NETLIST=$(HHD_TOP_FLAT)/hhd_part.v FLAT_PART_SPEF=$(HHD_TOP_FLAT)/hhd_part.spef \
  HHD_ECO_FLAT_LIST_PS=80 HHD_ECO_FLAT_CELL_HOLD_PS=20 HHD_ECO_FLAT_SETUP_AIM_PS=3 HHD_ECO_FLAT_HOLD_AIM_PS=3 HHD_ECO_FLAT_SWAP_HOLD_PS=5 \
  HHD_ECO_FLAT_PAD_CELL=BUFx2_ASAP7_75t_L HHD_ECO_FLAT_PAD_SS_PS=17 HHD_ECO_FLAT_PAD_FF_PS=8 HHD_ECO_FLAT_PAD_COST_PS=27 \
  HHD_ECO_FLAT_THIN_HOLD_PS=40 HHD_ECO_FLAT_REPEATER_SPAN_UM=60 HHD_ECO_FLAT_FORK_HOLD_PS=10
HHD_TOP_FLAT_PASSES ?= 1 2 3 4 5
define hhd_top_flat_stage
	cp -p $(2) $(HHD_TOP_FLAT)/$(1).odb
	STAGE_DB=$(HHD_TOP_FLAT)/$(1).odb STAGE_NETLIST=$(HHD_TOP_FLAT)/$(1).v $(LEVELS_STAGE_NETLIST) > $(HHD_TOP_FLAT)/$(1).log 2>&1
	STAGE_DB=$(HHD_TOP_FLAT)/$(1).odb STAGE_SPEF=$(HHD_TOP_FLAT)/$(1).spef PLATFORM_DIR=$(LEVELS_KIT) \
	  $(LEVELS_STAGE_PARASITICS) >> $(HHD_TOP_FLAT)/$(1).log 2>&1
	grep -q "^stage-parasitics: wrote .* from the routed wires" $(HHD_TOP_FLAT)/$(1).log
endef
$(HHD_TOP_ECO): $(HHD_TOP_RESULTS)/5_route.odb $(HHD_TOP_SCRIPTS)/eco_clock.tcl $(HHD_TOP_SCRIPTS)/eco.tcl \
    $(HHD_TOP_SCRIPTS)/eco_port_hold.tcl $(HHD_TOP_SCRIPTS)/eco_repair.tcl $(HHD_TOP_SCRIPTS)/eco_final.tcl \
    $(HHD_TOP_SCRIPTS)/eco_flat.tcl $(HHD_ROOT)/scripts/flat_design.tcl
	cp -p $(HHD_TOP_RESULTS)/5_route_before_eco.odb $(HHD_TOP_RESULTS)/5_route.odb
	$(HHD_TOP_ECO_ENV) HHD_ECO_DRC=$(HHD_TOP_ECO_REPORTS)/5_eco_clock_drc.rpt HHD_ECO_CLOCK_SLEW_AIM_PS=31 \
	HHD_PARTITION_LATENCY=$(HHD_TOP_VIEWS)/hhd_part_latency.txt \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_clock.tcl
	$(HHD_TOP_ECO_ENV) HHD_ECO_DRC=$(HHD_TOP_ECO_REPORTS)/5_eco_drc.rpt HHD_ECO_SPAN_UM=140 \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco.tcl
	$(HHD_TOP_ECO_ENV) HHD_ECO_STEP=measure HHD_ECO_CORNER=slow \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_port_hold.tcl
	$(HHD_TOP_ECO_ENV) HHD_ECO_STEP=measure HHD_ECO_CORNER=fast \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_port_hold.tcl
	$(HHD_TOP_ECO_ENV) HHD_ECO_STEP=edit HHD_ECO_DRC=$(HHD_TOP_ECO_REPORTS)/5_eco_port_hold_drc.rpt \
	HHD_ECO_SETUP_TARGET_PS=20 HHD_ECO_HOLD_KEEP_PS=10 HHD_ECO_HOLD_FLOOR_PS=22 HHD_ECO_PAD_SETUP_PS=40 \
	HHD_ECO_INPUT_SETUP_TARGET_PS=45 HHD_ECO_INPUT_HOLD_KEEP_PS=0 \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_port_hold.tcl
	$(HHD_TOP_ECO_ENV) HHD_ECO_DRC=$(HHD_TOP_ECO_REPORTS)/5_eco_repair_drc.rpt \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_repair.tcl
	$(HHD_TOP_ECO_ENV) HHD_ECO_DRC=$(HHD_TOP_ECO_REPORTS)/5_eco_final_drc.rpt \
	HHD_ECO_FUNC_SDC=$(HHD_ROOT)/constraints/hhd_top.func.sdc HHD_ECO_FINAL_SETUP_PS=10 HHD_ECO_FINAL_HOLD_PS=3 \
	HHD_ECO_FINAL_SKEW_LEAD_PS=20 HHD_ECO_FINAL_SKEW_BUFFER=BUFx4_ASAP7_75t_L \
	$(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_final.tcl
	$(MAKE) --no-print-directory $(LEVELS_SEQ_LIBS)
	rm -rf $(HHD_TOP_FLAT) $(HHD_TOP_ECO_REPORTS)/eco_flat*
	mkdir -p $(HHD_TOP_FLAT)
	cp $(HHD_TOP_ECO_REPORTS)/5_eco_final_drc.rpt $(HHD_TOP_ECO_REPORTS)/5_eco_flat_drc.rpt
	$(call hhd_top_flat_stage,hhd_part,$(PART_RESULTS)/6_final.odb)
	for pass in $(HHD_TOP_FLAT_PASSES); do \
	  echo "eco_flat: pass $$pass"; \
	  cp -p $(HHD_TOP_RESULTS)/5_route.odb $(HHD_TOP_FLAT)/hhd_top.odb; \
	  STAGE_DB=$(HHD_TOP_FLAT)/hhd_top.odb STAGE_NETLIST=$(HHD_TOP_FLAT)/hhd_top.v $(LEVELS_STAGE_NETLIST) \
	    > $(HHD_TOP_FLAT)/hhd_top.log 2>&1; \
	  STAGE_DB=$(HHD_TOP_FLAT)/hhd_top.odb STAGE_SPEF=$(HHD_TOP_FLAT)/hhd_top.spef PLATFORM_DIR=$(LEVELS_KIT) \
	    $(LEVELS_STAGE_PARASITICS) >> $(HHD_TOP_FLAT)/hhd_top.log 2>&1; \
	  grep -q "^stage-parasitics: wrote .* from the routed wires" $(HHD_TOP_FLAT)/hhd_top.log || \
	    { echo "eco_flat: the top was not extracted (log $(HHD_TOP_FLAT)/hhd_top.log)"; exit 1; }; \
	  pids=""; \
	  for view in flat top; do \
	    for session in func_SS func_FF shift_SS shift_FF; do \
	      case $$session in *_SS) libs="$(call levels_libs,SS)" ;; *) libs="$(call levels_libs,FF)" ;; esac; \
	      $(HHD_TOP_ECO_ENV) $(HHD_TOP_FLAT_ENV) HHD_ECO_STEP=measure HHD_ECO_VIEW=$$view HHD_ECO_SESSION=$$session \
	      FLAT_LIBS="$$libs" $(PNR_EXE) -threads 2 -exit $(HHD_TOP_SCRIPTS)/eco_flat.tcl \
	        > $(HHD_TOP_FLAT)/measure_$${view}_$$session.log 2>&1 & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  grep -h "^eco_flat:" $(HHD_TOP_FLAT)/measure_*.log; \
	  [ $$failed = 0 ] || { echo "eco_flat: a measure session failed (logs in $(HHD_TOP_FLAT))"; exit 1; }; \
	  $(HHD_TOP_ECO_ENV) $(HHD_TOP_FLAT_ENV) HHD_ECO_STEP=edit HHD_ECO_DRC=$(HHD_TOP_ECO_REPORTS)/5_eco_flat_drc.rpt \
	  $(PNR_EXE) -threads $(HHD_TOP_CORES) -exit $(HHD_TOP_SCRIPTS)/eco_flat.tcl > $(HHD_TOP_FLAT)/edit_$$pass.log 2>&1 || \
	    { tail -n 20 $(HHD_TOP_FLAT)/edit_$$pass.log; exit 1; }; \
	  cp $(HHD_TOP_ECO_REPORTS)/eco_flat.edit $(HHD_TOP_FLAT)/edit_$$pass.txt; \
	  grep -h "^eco_flat:" $(HHD_TOP_FLAT)/edit_$$pass.log; \
	  if grep -q "^eco_flat: no change" $(HHD_TOP_FLAT)/edit_$$pass.log; then break; fi; \
	  [ $$pass != $(lastword $(HHD_TOP_FLAT_PASSES)) ] || \
	    echo "eco_flat: the last pass changed the layout, which only the flat timing check measures now"; \
	done
	touch $@

# Density fill, final report, DEF and the GDS merged with the partitions' own
$(HHD_TOP_FINAL)/hhd_top.gds: $(HHD_TOP_ECO) $(HHD_ROOT)/build/hhd_part/final/hhd_part.gds
	$(HHD_TOP_FLOW) do-finish do-gds
	mkdir -p $(HHD_TOP_FINAL)
	cp $(HHD_TOP_RESULTS)/6_final.def $(HHD_TOP_FINAL)/hhd_top.def
	cp $(HHD_TOP_RESULTS)/6_final.v $(HHD_TOP_FINAL)/hhd_top.v
	cp $(HHD_TOP_RESULTS)/6_final.gds $(HHD_TOP_FINAL)/hhd_top.gds

# Trunk wire by layer on the routed top; fails on a trunk below M6
hhd_top-trunks: $(HHD_TOP_FINAL)/hhd_top.gds
	HHD_TRUNK_DB=$(HHD_TOP_RESULTS)/6_final.odb HHD_TRUNK_REPORT=$(HHD_TOP_WORK)/reports/clock_trunks.txt \
	HHD_TRUNK_LOWEST_LAYER=M6 HHD_TRUNK_ACCESS_UM=1.5 \
	$(PNR_EXE) -exit $(HHD_TOP_SCRIPTS)/report_clock_trunks.tcl

# Picture of the routed top
$(HHD_TOP_WORK)/hhd_top_routed.png: $(HHD_TOP_FINAL)/hhd_top.gds $(HHD_TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(HHD_TOP_FINAL)/hhd_top.def PICTURE_FILE=$@ \
	PICTURE_LEFS=$(HHD_TOP_VIEWS)/hhd_part.lef PICTURE_CONGESTION=$(HHD_TOP_WORK)/hhd_top_routed_congestion.rpt \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(HHD_TOP_CORES) $(HHD_TOP_SCRIPTS)/picture.tcl

hhd_top-import: $(HHD_TOP_RESULTS)/1_synth.odb
hhd_top-floorplan: $(HHD_TOP_RESULTS)/2_floorplan.odb
hhd_top-place: $(HHD_TOP_RESULTS)/3_6_place_repair_timing.odb
hhd_top-place-image: $(HHD_TOP_WORK)/hhd_top_placed.png
hhd_top-cts: $(HHD_TOP_RESULTS)/4_cts.odb
hhd_top-grt: $(HHD_TOP_RESULTS)/5_1_grt.odb
hhd_top-route: $(HHD_TOP_RESULTS)/5_route.odb
hhd_top-final: $(HHD_TOP_FINAL)/hhd_top.gds
hhd_top-image: $(HHD_TOP_WORK)/hhd_top_routed.png

# Timing of a saved stage at SS and FF, each under its own derates
# (HHD_TOP_STAGE: 3_6_place_repair_timing, 4_cts, 5_1_grt, 5_route or 6_final)
HHD_TOP_STAGE ?= 5_1_grt
hhd_top-timing:
	echo "source $(HHD_TOP_SCRIPTS)/stage_report.tcl" | \
	HHD_STAGE_REPORT=$(HHD_TOP_WORK)/reports/$(HHD_TOP_STAGE)_timing.txt \
	$(HHD_TOP_FLOW) GUI_TIMING=1 open_$(HHD_TOP_STAGE).odb

.PHONY: hhd_top-timing
