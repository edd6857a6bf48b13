# wukari-hhd build

SHELL := /bin/bash
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Content stamps
# A stage depends on the stamp of its inputs. The stamp is rewritten only when
# the inputs' hashes change, so a stage reruns on new content, never on a date.
STAMPS := build/stamps
stamp_of = $(STAMPS)/$(1).sha256

define stamp_rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv $$@.next $$@; echo "stamp: $(1) inputs changed"; fi
endef

FORCE:
.PHONY: FORCE

# Synthesis, equivalence, layout and the project's own checks
include tools/tools.mk
include tools/checks.mk
include flow/hhd_part/flow.mk
include flow/hhd_top/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/levels.mk
include scripts/m4_spacing.mk
include scripts/probes.mk
include scripts/handoff.mk

SIGNOFF ?= signoff

# The layout names each netlist by its full path, synthesis by the relative one
$(PART_NETLIST): build/hhd_part/synth/hhd_part.v
$(HHD_TOP_NETLIST): build/hhd_top/synth/hhd_top.v

# Function checks of each level: lock, design and bench (mutants from the first passing bench)
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out build/signoff/$*.function

# Constraints and taps of a placed level, before routing
early-hhd_part:
	$(SIGNOFF) run signoff/hhd_part.toml --early $(PART_RESULTS)/3_6_place_repair_timing.def --out build/signoff/hhd_part.early

early-hhd_top:
	$(SIGNOFF) run signoff/hhd_top.toml --early $(HHD_TOP_RESULTS)/3_6_place_repair_timing.def --out build/signoff/hhd_top.early

# Whole sign-off of a level, partition first
signoff-%: all
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* $(SIGNOFF_FLAGS)

# The project's own checks that sign-off does not make, on the same builds
signoff: signoff-hhd_part signoff-hhd_top
	$(MAKE) -k levels-flat-timing levels-skew levels-ir levels-ir-flat scan-shift four-state four-state-netlist slvt-hhd_part slvt-hhd_top \
	  m4-spacing-hhd_part m4-spacing-hhd_top transitions-hhd_part transitions-hhd_top probes probes-way probes-cases

# Every result from a clean checkout
all: synth part-place part-cts part-route part-final part-views hhd_top-final

# Continuous integration
ci:
	bash scripts/ci.sh

.PHONY: all ci signoff early-hhd_part early-hhd_top

# Flow gate: what CI refuses in a level's last layout unless signoff/pending lists it
KIT_DIR     = $(FLOW_HOME)/platforms/asap7
KIT_LEFS    = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_SS_LIBS = $(foreach vt,LVT SLVT,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
GATE_STAGE_hhd_part ?= route
GATE_STAGE_hhd_top  ?= route
GATE_DEF_hhd_part   ?= $(PART_FINAL)/hhd_part.def
GATE_DRC_hhd_part    = $(PART_WORK)/reports/asap7/hhd_part/base/5_route_drc.rpt
GATE_DEF_hhd_top    ?= $(HHD_TOP_FINAL)/hhd_top.def
# The top's routing ends in its routed ECO, whose flat step reports the markers left
GATE_DRC_hhd_top     = $(HHD_TOP_WORK)/reports/asap7/hhd_top/base/5_eco_flat_drc.rpt
GATE_LEFS_hhd_part   = $(KIT_LEFS)
GATE_LEFS_hhd_top    = $(KIT_LEFS) build/hhd_top/views/hhd_part.lef
GATE_LIBS_hhd_part   = $(KIT_SS_LIBS)
GATE_LIBS_hhd_top    = $(KIT_SS_LIBS) build/hhd_part/views/hhd_part_slow.lib

# Slack is judged in each sign-off mode, at the slow corner
flow-gate-%:
	for mode in func shift; do \
	  GATE_LEVEL=$* GATE_MODE=$$mode GATE_STAGE=$(GATE_STAGE_$*) GATE_DEF=$(GATE_DEF_$*) GATE_LEFS="$(GATE_LEFS_$*)" \
	  GATE_LIBS="$(GATE_LIBS_$*)" GATE_SDC=constraints/$*.$$mode.sdc GATE_PENDING=signoff/pending \
	  $(if $(GATE_DRC_$*),GATE_DRC=$(GATE_DRC_$*)) GATE_LOG=build/flow_gate_$*_$$mode.log \
	  PLATFORM_DIR=$(KIT_DIR) scripts/flow_gate.sh || exit 1; \
	done

# Transition and load limits of a level's last layout, in each sign-off mode at
# each corner: Liberty's limits and the SDC's, the clock-path limit included
kit_libs = $(foreach vt,LVT SLVT,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
           $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
TR_VIEW_SS = slow
TR_VIEW_TT = typical
TR_VIEW_FF = fast
TR_LIBS_hhd_part = $(call kit_libs,$(1))
TR_LIBS_hhd_top  = $(call kit_libs,$(1)) build/hhd_part/views/hhd_part_$(TR_VIEW_$(1)).lib
TR_CORNERS ?= SS TT FF
TR_MODES   ?= func shift
TR_WORK     = build/transitions
TR_SDC_DIR ?= constraints
TR_RUN      = openroad -no_init -no_splash -exit -threads 2 scripts/transitions.tcl

# Runs the corners and modes side by side, and fails if any of them fails
transitions-%:
	@mkdir -p $(TR_WORK)
	@failed=0; pids=""; \
	$(foreach mode,$(TR_MODES),$(foreach corner,$(TR_CORNERS), \
	  TR_LEVEL=$* TR_CORNER=$(corner) TR_MODE=$(mode) TR_DEF=$(GATE_DEF_$*) TR_LEFS="$(GATE_LEFS_$*)" \
	  TR_LIBS="$(call TR_LIBS_$*,$(corner))" TR_SDC=$(TR_SDC_DIR)/$*.$(mode).sdc \
	  TR_SPEF=$(TR_WORK)/$*_$(mode)_$(corner).spef PLATFORM_DIR=$(KIT_DIR) \
	  $(TR_RUN) > $(TR_WORK)/$*_$(mode)_$(corner).log 2>&1 & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $(foreach mode,$(TR_MODES),$(foreach corner,$(TR_CORNERS),$(TR_WORK)/$*_$(mode)_$(corner).log)); do \
	  grep -E '^transitions: (OVER|FAIL|PASS|$* )' $$log || { echo "transitions: FAIL, no verdict in $$log"; failed=1; }; \
	  tail -n 1 $$log | grep -q '^transitions: PASS$$' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "transitions-$*: FAIL"; exit 1; fi; \
	echo "transitions-$*: PASS"

# Show the transition check failing where the clock-path limit is far too tight
transitions-case:
	@echo "transitions-case: expecting clock-path violators from tests/cases/hhd_part.func.sdc"
	@if $(MAKE) --no-print-directory transitions-hhd_part TR_CORNERS=SS TR_MODES=func TR_SDC_DIR=tests/cases \
	  TR_WORK=build/transitions_case; then \
	  echo "transitions-case: the check passed a bad input"; exit 1; \
	elif grep -q '^transitions: OVER .*clock-path limit' build/transitions_case/hhd_part_func_SS.log; then \
	  echo "transitions-case: failed as expected"; \
	else \
	  echo "transitions-case: failed without a clock-path violator"; exit 1; \
	fi

.PHONY: transitions-case

# Show the flow gate failing on constraints that name a missing port
flow-gate-case: 
	@echo "flow-gate-case: expecting a fault from tests/cases/flow_gate_unmatched.sdc"
	@if GATE_LEVEL=hhd_part GATE_STAGE=place GATE_DEF=$(PART_RESULTS)/3_6_place_repair_timing.def GATE_LEFS="$(GATE_LEFS_hhd_part)" \
	  GATE_LIBS="$(GATE_LIBS_hhd_part)" GATE_SDC=tests/cases/flow_gate_unmatched.sdc GATE_PENDING=signoff/pending \
	  PLATFORM_DIR=$(KIT_DIR) GATE_LOG=build/flow_gate_case.log scripts/flow_gate.sh; then \
	  echo "flow-gate-case: the gate passed a bad input"; exit 1; \
	else \
	  grep 'FAULT' build/flow_gate_case.log; echo "flow-gate-case: failed as expected"; \
	fi

.PHONY: flow-gate-case

# README picture: metals M2 to M7 of the routed top's merged GDS
doc/images/hhd_top_routed.png: $(HHD_TOP_FINAL)/hhd_top.gds scripts/gds_picture.py
	mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) scripts/gds_picture.py $< $@ --width 1600

# Picture of the routed partition's GDS, metals M2 to M7
doc/images/hhd_part_routed.png: $(PART_FINAL)/hhd_part.gds scripts/gds_picture.py
	mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) scripts/gds_picture.py $< $@ --width 1200
