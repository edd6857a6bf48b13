# Project check scripts

FLOW_HOME ?= /opt/orfs/flow
KIT_LEF    = $(FLOW_HOME)/platforms/asap7/lef
KIT_TECH   = $(KIT_LEF)/asap7_tech_1x_201209.lef
KIT_CELLS  = $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_MACRO  = $(KIT_LEF)/fakeregfile_128x64.lef
CHECK_WORK = build/checks/scripts
FLOORPLAN  = openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

# Point at each level's placed layout and the views it needs
FLOORPLAN_DEF_hhd_part ?= build/hhd_part/results/asap7/hhd_part/base/3_6_place_repair_timing.def
FLOORPLAN_DEF_hhd_top  ?= build/hhd_top/results/asap7/hhd_top/base/3_6_place_repair_timing.def
FLOORPLAN_LEFS_hhd_part = $(KIT_TECH) $(KIT_CELLS) $(KIT_MACRO)
FLOORPLAN_LEFS_hhd_top  = $(KIT_TECH) $(KIT_CELLS) $(KIT_MACRO) build/hhd_part/views/hhd_part.lef

# Set to 1 while the scan chains are not stitched at a level
FLOORPLAN_EXPECT_UNSTITCHED ?= 0

# Hold a level's placed layout to the floorplan and scan targets
floorplan-%:
	FLOORPLAN_LEVEL=$* FLOORPLAN_DEF=$(FLOORPLAN_DEF_$*) FLOORPLAN_LEFS="$(FLOORPLAN_LEFS_$*)" \
	FLOORPLAN_EXPECT_UNSTITCHED=$(FLOORPLAN_EXPECT_UNSTITCHED) $(FLOORPLAN)

# Count SLVT cells over the placed partition, and over the top with its four partitions
slvt-hhd_part:
	tclsh scripts/slvt_share.tcl $(FLOORPLAN_DEF_hhd_part)

slvt-hhd_top:
	tclsh scripts/slvt_share.tcl $(FLOORPLAN_DEF_hhd_top) $(FLOORPLAN_DEF_hhd_part)

# Run a script on a case and pass only if it ends with the expected line
# (1: case name, 2: command, 3: expected start of the last line)
define expect_case
	@mkdir -p $(CHECK_WORK)
	@echo "check-scripts: $(1)"
	@$(2) > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; \
	last=$$(tail -n 1 $(CHECK_WORK)/$(1).log); \
	case "$$last" in \
	  "$(3)"*) echo "check-scripts:   exit $$status, as expected: $$last" ;; \
	  *) echo "check-scripts:   exit $$status, expected '$(3)', got '$$last' (see $(CHECK_WORK)/$(1).log)"; exit 1 ;; \
	esac; \
	case "$(3)" in \
	  PASS*) [ $$status -eq 0 ] || { echo "check-scripts:   a passing case must exit 0"; exit 1; } ;; \
	  *) [ $$status -ne 0 ] || { echo "check-scripts:   a failing case must exit non-zero"; exit 1; } ;; \
	esac
endef

CASE_PART = FLOORPLAN_EXPECT_UNSTITCHED=0 FLOORPLAN_LEVEL=hhd_part FLOORPLAN_LEFS="$(KIT_TECH) $(KIT_CELLS) $(KIT_MACRO)" \
  FLOORPLAN_CONFIG=tests/cases/floorplan_part.mk
CASE_TOP = FLOORPLAN_EXPECT_UNSTITCHED=0 FLOORPLAN_LEVEL=hhd_top FLOORPLAN_LEFS="$(KIT_TECH) $(KIT_CELLS) $(KIT_MACRO) tests/cases/floorplan_partition.lef" \
  FLOORPLAN_CONFIG=tests/cases/floorplan_top.mk
UNSTITCHED_ACCEPTED := PASS check_floorplan hhd_part (chains not judged

# Show each script passing a sound case and failing its bad ones
check-scripts:
	$(call expect_case,floorplan_part,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part.def $(FLOORPLAN),PASS check_floorplan hhd_part)
	$(call expect_case,floorplan_part_pin_side,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part_pin_side.def $(FLOORPLAN),FAIL check_floorplan hhd_part: pins)
	$(call expect_case,floorplan_part_turned,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part_turned.def $(FLOORPLAN),FAIL check_floorplan hhd_part: orientation)
	$(call expect_case,floorplan_part_keep_out,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part_keep_out.def $(FLOORPLAN),FAIL check_floorplan hhd_part: keep-outs)
	$(call expect_case,floorplan_part_wire_high,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part_wire_high.def $(FLOORPLAN),FAIL check_floorplan hhd_part: layers)
	$(call expect_case,floorplan_part_layers,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part.def FLOORPLAN_CONFIG=tests/cases/floorplan_part_layers.mk $(FLOORPLAN),FAIL check_floorplan hhd_part: layers)
	$(call expect_case,floorplan_part_unstitched,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part_unstitched.def $(FLOORPLAN),FAIL check_floorplan hhd_part: chains)
	$(call expect_case,floorplan_part_unstitched_expected,$(CASE_PART) FLOORPLAN_DEF=tests/cases/floorplan_part_unstitched.def FLOORPLAN_EXPECT_UNSTITCHED=1 $(FLOORPLAN),$(UNSTITCHED_ACCEPTED))
	$(call expect_case,floorplan_top,$(CASE_TOP) FLOORPLAN_DEF=tests/cases/floorplan_top.def $(FLOORPLAN),PASS check_floorplan hhd_top)
	$(call expect_case,floorplan_top_turned,$(CASE_TOP) FLOORPLAN_DEF=tests/cases/floorplan_top_turned.def $(FLOORPLAN),FAIL check_floorplan hhd_top: orientation)
	$(call expect_case,floorplan_top_channel,$(CASE_TOP) FLOORPLAN_DEF=tests/cases/floorplan_top_channel.def $(FLOORPLAN),FAIL check_floorplan hhd_top: channels)
	$(call expect_case,slvt_share_over,tclsh scripts/slvt_share.tcl tests/cases/slvt_share_over.v,FAIL slvt_share: 40.0% SLVT)
	$(call expect_case,four_state_floating_reset,FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_WORK=$(CHECK_WORK)/four_state scripts/four_state.sh rtl +define+FLOAT_AXI_RESET,FAIL four_state rtl: control outputs unknown)
	@grep -q '^four_state: s_axi_awready is x' $(CHECK_WORK)/four_state/simulation.log || \
	  { echo "check-scripts:   the floating AXI reset did not show as an unknown s_axi_awready"; exit 1; }
	@echo "check-scripts: PASS, every script failed its bad cases and passed its sound ones"

.PHONY: check-scripts slvt-hhd_part slvt-hhd_top cell-area-hhd_part

# Standard-cell area of the routed partition by kind of cell and by the step
# that added it, with the way's bucket vectors apart (a report, not a check)
CELL_AREA_GROUPS_hhd_part = "carried\ vectors *.bucket_carried* epoch\ vectors *.bucket_epoch*"
cell-area-hhd_part:
	@mkdir -p build/checks
	CELL_AREA_DEF=build/hhd_part/final/hhd_part.def CELL_AREA_LEFS="$(FLOORPLAN_LEFS_hhd_part)" \
	CELL_AREA_GROUPS=$(CELL_AREA_GROUPS_hhd_part) \
	openroad -no_init -no_splash -exit -threads 2 scripts/cell_area.tcl > build/checks/cell_area_hhd_part.txt; \
	status=$$?; grep '^cell_area:' build/checks/cell_area_hhd_part.txt; \
	[ $$status -eq 0 ] || tail -n 1 build/checks/cell_area_hhd_part.txt; exit $$status
