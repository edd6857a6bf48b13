# Checks across the levels: flat timing, clock skew and IR drop

# The recipes read PIPESTATUS, so they need the Makefile's bash.
include tools/levels.mk

LEVELS_WORK  = build/levels
LEVELS_KIT   = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LEVELS_NLDM  = $(LEVELS_KIT)/lib/NLDM
LEVELS_CASES = $(LEVELS_WORK)/cases

# Each level's sign-off output: final netlist, SPEF by corner and report
LEVELS_PART_SIGNOFF ?= build/signoff/hhd_part
LEVELS_TOP_SIGNOFF  ?= build/signoff/hhd_top
LEVELS_PART_NETLIST ?= $(LEVELS_PART_SIGNOFF)/layout/final.v
LEVELS_TOP_NETLIST  ?= $(LEVELS_TOP_SIGNOFF)/layout/final.v
LEVELS_PART_SPEF    ?= $(LEVELS_PART_SIGNOFF)/parasitics/CORNER.spef
LEVELS_TOP_SPEF     ?= $(LEVELS_TOP_SIGNOFF)/parasitics/CORNER.spef
LEVELS_PART_REPORT  ?= $(LEVELS_PART_SIGNOFF)/report.json
LEVELS_TOP_REPORT   ?= $(LEVELS_TOP_SIGNOFF)/report.json
levels_spef = $(subst CORNER,$(2),$(1))

# Kit libraries of a corner, all three flavours as sign-off reads them
levels_libs = $(foreach flavour,RVT LVT SLVT, \
  $(LEVELS_NLDM)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LEVELS_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(LEVELS_NLDM)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LEVELS_NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LEVELS_WORK)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) \
  $(LEVELS_NLDM)/fakeregfile_128x64.lib
LEVELS_SEQ_LIBS = $(foreach corner,SS FF,$(foreach flavour,RVT LVT SLVT, \
  $(LEVELS_WORK)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

# Take the when condition off the kit's clock gate arcs
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1 by
# that condition, which leaves its registers untimed (every gate in shift mode).
ICG_CONDITION = when : "(ENA) + (!ENA \* SE)";
$(LEVELS_WORK)/liberty/%.lib: $(LEVELS_NLDM)/%.lib
	@mkdir -p $(dir $@)
	@grep -q '$(ICG_CONDITION)' $< || { echo "levels: no clock gate condition in $<"; exit 1; }
	sed '/$(ICG_CONDITION)/d' $< > $@

# Run one session of a flat check and show its progress
# (1: script, 2: mode, 3: corner; for a case 4: folder, 5: top SPEF, 6: partition SPEF)
define levels_session
	@echo "$(1): $(2) mode, $(3) corner, log $(or $(4),$(LEVELS_WORK)/$(1))/$(2)_$(3).log"
	@mkdir -p $(or $(4),$(LEVELS_WORK)/$(1))
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(strip $(call levels_libs,$(3)))" \
	  FLAT_TOP_NETLIST=$(LEVELS_TOP_NETLIST) FLAT_TOP_SPEF=$(or $(5),$(call levels_spef,$(LEVELS_TOP_SPEF),$(3))) \
	  FLAT_PART_NETLIST=$(LEVELS_PART_NETLIST) FLAT_PART_SPEF=$(or $(6),$(call levels_spef,$(LEVELS_PART_SPEF),$(3))) \
	  FLAT_REPORTS=$(or $(4),$(LEVELS_WORK)/$(1))/$(2)_$(3) \
	  $(LEVELS_TIMER) scripts/$(1).tcl 2>&1 | tee $(or $(4),$(LEVELS_WORK)/$(1))/$(2)_$(3).log | \
	  grep --line-buffered -E '^(PASS|FAIL|$(1):)' | sed -u 's/^/  /'; \
	  echo "$${PIPESTATUS[0]}" > $(or $(4),$(LEVELS_WORK)/$(1))/$(2)_$(3).status
endef

# Pass only if every session's log ends with PASS and its exit was 0
# (1: check, 2: sessions)
define levels_verdict
	@failed=""; for session in $(2); do \
	  log=$(LEVELS_WORK)/$(1)/$$session; \
	  case "$$(tail -n 1 $$log.log 2>/dev/null) $$(cat $$log.status 2>/dev/null)" in PASS*" 0") ;; *) failed="$$failed $$session" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $(1): failed in$$failed (logs in $(LEVELS_WORK)/$(1))"; exit 1; fi; \
	echo "PASS $(1): $(2)"
endef

# Flat timing of both modes at SS and FF, one session each
levels-flat-timing: $(LEVELS_SEQ_LIBS)
	@rm -rf $(LEVELS_WORK)/flat_timing
	$(call levels_session,flat_timing,func,SS)
	$(call levels_session,flat_timing,func,FF)
	$(call levels_session,flat_timing,shift,SS)
	$(call levels_session,flat_timing,shift,FF)
	$(call levels_verdict,flat_timing,func_SS func_FF shift_SS shift_FF)

# Clock skew of the functional mode at SS and FF
levels-skew: $(LEVELS_SEQ_LIBS)
	@rm -rf $(LEVELS_WORK)/block_skew
	$(call levels_session,block_skew,func,SS)
	$(call levels_session,block_skew,func,FF)
	$(call levels_verdict,block_skew,func_SS func_FF)

# IR-drop shares from each level's sign-off report
levels-ir:
	python3 scripts/ir_split.py $(LEVELS_PART_REPORT) $(LEVELS_TOP_REPORT)

# Static IR drop of the flat block, from each level's sign-off layout and powers
LEVELS_IR_LEFS = $(LEVELS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL SRAM,$(LEVELS_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(LEVELS_KIT)/lef/fakeregfile_128x64.lef build/hhd_top/views/hhd_part.lef
LEVELS_IR_TIMEOUT ?= 1800

# Solve one supply net and show its progress (1: net, 2: folder, 3: case file)
define levels_ir_session
	@echo "ir_flat: $(1), log $(2)/$(1).log"
	@mkdir -p $(2)
	@IR_NET=$(1) IR_REPORTS=$(2) IR_LEFS="$(LEVELS_IR_LEFS)" IR_CASE=$(3) \
	  IR_TOP_DEF=$(LEVELS_TOP_SIGNOFF)/layout/final.def IR_TOP_POWER=$(LEVELS_TOP_SIGNOFF)/ir/$(1).tcl \
	  IR_PART_DEF=$(LEVELS_PART_SIGNOFF)/layout/final.def IR_PART_POWER=$(LEVELS_PART_SIGNOFF)/ir/$(1).tcl \
	  timeout $(LEVELS_IR_TIMEOUT) $(LEVELS_IR_SOLVER) scripts/ir_flat.tcl 2>&1 | tee $(2)/$(1).log | \
	  grep --line-buffered -E '^(PASS|FAIL|ir_flat:)' | sed -u 's/^/  /'; \
	  status=$${PIPESTATUS[0]}; \
	  if [ "$$status" = 124 ]; then echo "FAIL ir_flat: $(1): timed out after $(LEVELS_IR_TIMEOUT) s" | tee -a $(2)/$(1).log; fi; \
	  echo "$$status" > $(2)/$(1).status
endef

# Both supply nets, one session each
levels-ir-flat:
	@rm -rf $(LEVELS_WORK)/ir_flat
	$(call levels_ir_session,VDD,$(LEVELS_WORK)/ir_flat)
	$(call levels_ir_session,VSS,$(LEVELS_WORK)/ir_flat)
	$(call levels_verdict,ir_flat,VDD VSS)

# Show the flat IR failing without the M7 straps over u_part1
levels-ir-flat-case:
	@rm -rf $(LEVELS_CASES)/ir_no_straps
	$(call levels_ir_session,VDD,$(LEVELS_CASES)/ir_no_straps,tests/cases/ir_flat_no_straps.tcl)
	$(call levels_expect,ir_flat no_straps,$(LEVELS_CASES)/ir_no_straps/VDD,FAIL ir_flat: the top's grid does not land on u_part1)

levels: levels-flat-timing levels-skew levels-ir levels-ir-flat

# Netlist and parasitics of the top's last layout stage, to stand in for its
# final netlist and SPEF until its sign-off writes them
LEVELS_TOP_STAGE_DB ?= build/hhd_top/results/asap7/hhd_top/base/6_final.odb
LEVELS_STAGE = $(LEVELS_WORK)/top_stage
levels-top-stage:
	@mkdir -p $(LEVELS_STAGE)
	cp -p $(LEVELS_TOP_STAGE_DB) $(LEVELS_STAGE)/hhd_top.odb
	STAGE_DB=$(LEVELS_STAGE)/hhd_top.odb STAGE_NETLIST=$(LEVELS_STAGE)/hhd_top.v $(LEVELS_STAGE_NETLIST)
	STAGE_DB=$(LEVELS_STAGE)/hhd_top.odb STAGE_SPEF=$(LEVELS_STAGE)/hhd_top.spef PLATFORM_DIR=$(LEVELS_KIT) \
	  $(LEVELS_STAGE_PARASITICS)
	@echo "levels-top-stage: run the checks with LEVELS_TOP_NETLIST=$(LEVELS_STAGE)/hhd_top.v LEVELS_TOP_SPEF=$(LEVELS_STAGE)/hhd_top.spef"

# Flat timing of the layouts that the flow builds, without sign-off: each
# level's last layout netlist and its own extraction stand in for sign-off's
# final netlist and SPEF, and the sessions run in a folder of their own
LEVELS_LAYOUT_WORK     ?= build/levels_layout
LEVELS_LAYOUT_PART_DB  ?= build/hhd_part/results/asap7/hhd_part/base/6_final.odb
LEVELS_LAYOUT_TOP_DB   ?= build/hhd_top/results/asap7/hhd_top/base/6_final.odb
LEVELS_LAYOUT_STAGE     = $(LEVELS_LAYOUT_WORK)/stage

# Write one level's netlist and parasitics from its last layout (1: level, 2: database)
define levels_layout_stage
	@test -f $(2) || { echo "FAIL levels-layout: missing layout $(2)"; exit 1; }
	cp -p $(2) $(LEVELS_LAYOUT_STAGE)/$(1).odb
	STAGE_DB=$(LEVELS_LAYOUT_STAGE)/$(1).odb STAGE_NETLIST=$(LEVELS_LAYOUT_STAGE)/$(1).v $(LEVELS_STAGE_NETLIST)
	STAGE_DB=$(LEVELS_LAYOUT_STAGE)/$(1).odb STAGE_SPEF=$(LEVELS_LAYOUT_STAGE)/$(1).spef PLATFORM_DIR=$(LEVELS_KIT) \
	  $(LEVELS_STAGE_PARASITICS) | tee $(LEVELS_LAYOUT_STAGE)/$(1).spef.log
	@grep -q "^stage-parasitics: wrote .* from the routed wires" $(LEVELS_LAYOUT_STAGE)/$(1).spef.log || \
	  { echo "FAIL levels-layout: $(1) was not extracted from routed wires"; exit 1; }
endef

levels-flat-timing-layout:
	@rm -rf $(LEVELS_LAYOUT_STAGE)
	@mkdir -p $(LEVELS_LAYOUT_STAGE)
	$(call levels_layout_stage,hhd_part,$(LEVELS_LAYOUT_PART_DB))
	$(call levels_layout_stage,hhd_top,$(LEVELS_LAYOUT_TOP_DB))
	$(MAKE) --no-print-directory levels-flat-timing LEVELS_WORK=$(LEVELS_LAYOUT_WORK) \
	  LEVELS_PART_NETLIST=$(LEVELS_LAYOUT_STAGE)/hhd_part.v LEVELS_PART_SPEF=$(LEVELS_LAYOUT_STAGE)/hhd_part.spef \
	  LEVELS_TOP_NETLIST=$(LEVELS_LAYOUT_STAGE)/hhd_top.v LEVELS_TOP_SPEF=$(LEVELS_LAYOUT_STAGE)/hhd_top.spef

# Expect a check to fail with a non-zero exit and a given start of its last line
# (1: case, 2: log without .log, 3: expected start)
define levels_expect
	@last="$$(tail -n 1 $(2).log 2>/dev/null)"; status="$$(cat $(2).status 2>/dev/null)"; \
	case "$$last" in \
	  "$(3)"*) ;; \
	  *) echo "FAIL levels-cases: $(1) ended with '$$last', expected '$(3)' (see $(2).log)"; exit 1 ;; \
	esac; \
	[ -n "$$status" ] && [ "$$status" != 0 ] || { echo "FAIL levels-cases: $(1) exited with '$$status'"; exit 1; }; \
	echo "levels-cases: $(1) failed as expected (exit $$status): $$last"
endef

# Run the IR shares on two reports (1: case, 2: partition report, 3: top report)
define levels_ir_case
	@python3 scripts/ir_split.py $(2) $(3) > $(LEVELS_CASES)/$(1).log 2>&1; echo $$? > $(LEVELS_CASES)/$(1).status
endef

# Scale the capacitances and resistances of every net of a SPEF, or of the
# first net whose name matches a pattern
# (1: source, 2: copy, 3: factor, 4: pattern or empty for every net)
define levels_scale_spef
	@echo "levels-cases: writing $(2), $(if $(4),nets matching $(4),every net) scaled by $(3)"
	@mkdir -p $(dir $(2))
	@awk -v factor=$(3) -v pattern='$(4)' ' \
	  /^\*NAME_MAP/ { mapping = 1 } \
	  /^\*(PORTS|D_NET)/ { mapping = 0 } \
	  mapping && pattern != "" && target == "" && $$2 ~ pattern { target = $$1 } \
	  /^\*D_NET/ { chosen = (pattern == "" || $$2 == target) } \
	  /^\*(CAP|RES)/ { scaling = chosen; print; next } \
	  /^\*(CONN|END)/ { scaling = 0 } \
	  scaling && /^[0-9]/ { $$NF = $$NF * factor } \
	  { print }' $(1) > $(2)
	@cmp -s $(1) $(2) && { echo "FAIL levels-cases: $(2) is unchanged"; exit 1; } || true
endef

# Show each check failing on bad inputs
# The top's wires at 10 times their resistance and capacitance must miss
# setup. A clock leaf of the partition at 50 times its resistance and
# capacitance must spread the registers beyond both skew limits. The IR
# shares must fail on a partition over its 1.0% and on a top report without
# the figure.
levels-cases: $(LEVELS_SEQ_LIBS)
	@rm -rf $(LEVELS_CASES)
	$(call levels_session,flat_timing,func,SS,$(LEVELS_CASES)/no_spef,$(LEVELS_CASES)/missing.spef)
	$(call levels_expect,flat_timing no_spef,$(LEVELS_CASES)/no_spef/func_SS,FAIL flat_timing: missing input)
	$(call levels_scale_spef,$(call levels_spef,$(LEVELS_TOP_SPEF),SS),$(LEVELS_CASES)/top_heavy.spef,10,)
	$(call levels_session,flat_timing,func,SS,$(LEVELS_CASES)/top_heavy,$(LEVELS_CASES)/top_heavy.spef)
	$(call levels_expect,flat_timing top_heavy,$(LEVELS_CASES)/top_heavy/func_SS,FAIL flat_timing func SS: setup -)
	$(call levels_scale_spef,$(call levels_spef,$(LEVELS_PART_SPEF),SS),$(LEVELS_CASES)/slow_leaf.spef,50,^clknet_leaf_[0-9]+_clock_spine_clock$$)
	$(call levels_session,block_skew,func,SS,$(LEVELS_CASES)/slow_leaf,,$(LEVELS_CASES)/slow_leaf.spef)
	$(call levels_expect,block_skew slow_leaf,$(LEVELS_CASES)/slow_leaf/func_SS,FAIL block_skew func SS: block)
	$(call levels_ir_case,ir_sound,tests/cases/ir_split_part.json,tests/cases/ir_split_top.json)
	@case "$$(tail -n 1 $(LEVELS_CASES)/ir_sound.log) $$(cat $(LEVELS_CASES)/ir_sound.status)" in \
	  PASS*" 0") echo "levels-cases: ir_split passed its sound case: $$(tail -n 1 $(LEVELS_CASES)/ir_sound.log)" ;; \
	  *) echo "FAIL levels-cases: ir_split failed its sound case (see $(LEVELS_CASES)/ir_sound.log)"; exit 1 ;; \
	esac
	$(call levels_ir_case,ir_part_over,tests/cases/ir_split_part_over.json,tests/cases/ir_split_top.json)
	$(call levels_expect,ir_split part_over,$(LEVELS_CASES)/ir_part_over,FAIL ir_split: hhd_part VDD 1.12% over 1.0%)
	$(call levels_ir_case,ir_top_missing,tests/cases/ir_split_part.json,tests/cases/ir_split_top_missing.json)
	$(call levels_expect,ir_split top_missing,$(LEVELS_CASES)/ir_top_missing,FAIL ir_split: hhd_top: tests/cases/ir_split_top_missing.json has no figure)
	@$(MAKE) --no-print-directory levels-ir-flat-case
	@echo "PASS levels-cases: every check failed its bad inputs"

.PHONY: levels levels-flat-timing levels-flat-timing-layout levels-skew levels-ir levels-ir-flat levels-ir-flat-case levels-top-stage levels-cases
