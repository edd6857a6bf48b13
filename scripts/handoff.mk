# Hand-off views, aged timing reports and the partition spine's layers

include tools/handoff.mk

HANDOFF          = build/handoff
HANDOFF_WORK     = build/handoff_work
HANDOFF_PART     = $(HANDOFF)/hhd_part
HANDOFF_TOP      = $(HANDOFF)/hhd_top
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_KIT_LEF  = $(LEVELS_KIT)/lef

# The targets read what the layout flow and sign-off have built, and never
# build it: a layout file as a prerequisite would rerun its whole flow.
# Stop with a FAIL line when a file is missing (1: target, 2: files)
define handoff_need
	@for file in $(2); do \
	  test -s $$file || { echo "FAIL $(1): no $$file"; exit 1; }; \
	done
endef

# Stop when a file is older than the layout database that it comes from
# (1: target, 2: database, 3: files)
define handoff_fresh
	@for file in $(3); do \
	  if [ $$file -ot $(2) ]; then echo "FAIL $(1): $$file is older than $(2)"; exit 1; fi; \
	done
endef

.PHONY: handoff handoff-hhd_part handoff-hhd_top handoff-constraints handoff-scan handoff-cases \
        aged-reports spine-report

# Partition: abstract, the three corners' views and the measured clock
# latency as the top's flow uses them, the aged slow view, GDS and the final
# netlist
HANDOFF_PART_VIEWS = $(PART_VIEWS)/hhd_part.lef $(foreach corner,slow typical fast,$(PART_VIEWS)/hhd_part_$(corner).lib) \
  $(PART_LATENCY)
handoff-hhd_part:
	$(call handoff_need,handoff-hhd_part,$(PART_RESULTS)/6_final.odb $(PART_FINAL)/hhd_part.gds $(PART_FINAL)/hhd_part.v $(HANDOFF_PART_VIEWS))
	$(call handoff_fresh,handoff-hhd_part,$(PART_RESULTS)/6_final.odb,$(PART_FINAL)/hhd_part.gds $(PART_FINAL)/hhd_part.v $(HANDOFF_PART_VIEWS))
	@mkdir -p $(HANDOFF_PART) $(HANDOFF_WORK)
	cp -p $(PART_FINAL)/hhd_part.gds $(PART_FINAL)/hhd_part.v $(HANDOFF_PART_VIEWS) $(HANDOFF_PART)/
	PART_VIEW_DB=$(PART_RESULTS)/6_final.odb PART_VIEWS=$(HANDOFF_PART) PART_CORNER=slow_aged \
	PART_VIEW_SPEF=$(HANDOFF_WORK)/hhd_part_view_slow_aged.spef HHD_ROOT=$(HHD_ROOT) \
	  $(HANDOFF_PNR) flow/hhd_part/views.tcl > $(HANDOFF_WORK)/hhd_part_view_slow_aged.log 2>&1 || \
	  { tail -n 5 $(HANDOFF_WORK)/hhd_part_view_slow_aged.log; echo "FAIL handoff-hhd_part: aged view"; exit 1; }
	@grep '^views:' $(HANDOFF_WORK)/hhd_part_view_slow_aged.log
	@echo "handoff-hhd_part: $(HANDOFF_PART)"

# Block: merged GDS, final netlist, and sign-off's parasitics of each corner,
# taken only if sign-off ran on this layout
HANDOFF_TOP_SIGNOFF = build/signoff/hhd_top
handoff-hhd_top:
	$(call handoff_need,handoff-hhd_top,$(HHD_TOP_RESULTS)/6_final.odb $(HHD_TOP_FINAL)/hhd_top.def $(HHD_TOP_FINAL)/hhd_top.gds \
	  $(HHD_TOP_FINAL)/hhd_top.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef))
	$(call handoff_fresh,handoff-hhd_top,$(HHD_TOP_RESULTS)/6_final.odb,$(HHD_TOP_FINAL)/hhd_top.def $(HHD_TOP_FINAL)/hhd_top.gds $(HHD_TOP_FINAL)/hhd_top.v)
	python3 scripts/signoff_inputs.py $(HANDOFF_TOP_SIGNOFF)/report.json build/hhd_top/final/hhd_top.def
	@mkdir -p $(HANDOFF_TOP)
	cp -p $(HHD_TOP_FINAL)/hhd_top.gds $(HHD_TOP_FINAL)/hhd_top.v $(HANDOFF_TOP)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp -p $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_TOP)/hhd_top_$$corner.spef || exit 1; \
	done
	@echo "handoff-hhd_top: $(HANDOFF_TOP)"

# Constraints of each mode and the derates of each corner, written to stand
# alone, then read alone against the block's netlist at SS. Both sessions
# time the top with the partition's slow view, as its sign-off does.
HANDOFF_SDC_LIBS = $(call levels_libs,SS) $(HANDOFF_PART)/hhd_part_slow.lib

# Run the stand-alone read of a mode and judge it, log included
# (1: mode, 2: constraint files, 3: reference, 4: log without .log)
define handoff_alone
	@mkdir -p $(dir $(4))
	@ALONE_SDC="$(2)" ALONE_LIBS="$(strip $(HANDOFF_SDC_LIBS))" ALONE_NETLISTS=$(HANDOFF_TOP)/hhd_top.v \
	  ALONE_SPEF=$(HANDOFF_TOP)/hhd_top_SS.spef ALONE_REFERENCE=$(3) ALONE_WORK=$(4).folder \
	  $(HANDOFF_PNR) scripts/sdc_alone.tcl > $(4).log 2>&1; echo $$? > $(4).status
	@faults="$$($(call handoff_log_faults,$(4).log))"; \
	if [ -n "$$faults" ]; then echo "$$faults" | head -n 5; echo "FAIL sdc_alone: the timer warned (see $(4).log)" >> $(4).log; echo 1 > $(4).status; fi
	@grep -E '^(PASS|FAIL|sdc_alone:)' $(4).log | sed 's/^/  /'
endef

handoff-constraints: handoff-hhd_part handoff-hhd_top $(LEVELS_SEQ_LIBS)
	@mkdir -p $(HANDOFF_WORK)/constraints
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff-constraints: $$mode mode"; \
	  SDC_MODE=$$mode SDC_LIBS="$(strip $(HANDOFF_SDC_LIBS))" SDC_NETLISTS=$(HANDOFF_TOP)/hhd_top.v \
	  SDC_SPEF=$(HANDOFF_TOP)/hhd_top_SS.spef SDC_OUT=$(HANDOFF_WORK)/constraints SDC_ROOT=. \
	    $(HANDOFF_PNR) scripts/sdc_flatten.tcl > $(HANDOFF_WORK)/constraints/flatten_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|sdc_flatten:)' $(HANDOFF_WORK)/constraints/flatten_$$mode.log | sed 's/^/  /'; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(call handoff_alone,func,$(HANDOFF_WORK)/constraints/hhd_top.func.sdc $(HANDOFF_WORK)/constraints/hhd_top.derate_slow.sdc,$(HANDOFF_WORK)/constraints/hhd_top.func.reference,$(HANDOFF_WORK)/constraints/alone_func)
	$(call handoff_alone,shift,$(HANDOFF_WORK)/constraints/hhd_top.shift.sdc $(HANDOFF_WORK)/constraints/hhd_top.derate_slow.sdc,$(HANDOFF_WORK)/constraints/hhd_top.shift.reference,$(HANDOFF_WORK)/constraints/alone_shift)
	@for mode in $(HANDOFF_MODES); do \
	  [ "$$(cat $(HANDOFF_WORK)/constraints/alone_$$mode.status)" = 0 ] || { echo "FAIL handoff-constraints: $$mode mode"; exit 1; }; \
	done
	cp -p $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/constraints/hhd_top.$(mode).sdc) \
	  $(foreach role,slow typical fast,$(HANDOFF_WORK)/constraints/hhd_top.derate_$(role).sdc) $(HANDOFF_TOP)/
	@echo "PASS handoff-constraints: both modes stand alone with the project's worst slacks"

# Scan chains of both levels from their routed databases, the partition's first
HANDOFF_CHAINS_PART = $(HANDOFF_PART)/hhd_part_scan_chains.txt
HANDOFF_CHAINS_TOP  = $(HANDOFF_TOP)/hhd_top_scan_chains.txt
handoff-scan:
	$(call handoff_need,handoff-scan,$(PART_RESULTS)/6_final.odb $(HHD_TOP_RESULTS)/6_final.odb)
	@mkdir -p $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF_WORK)
	@CHAINS_DB=$(PART_RESULTS)/6_final.odb CHAINS_LEVEL=hhd_part CHAINS_FILE=$(HANDOFF_CHAINS_PART) \
	  $(HANDOFF_PNR) scripts/scan_chains.tcl > $(HANDOFF_WORK)/scan_chains_hhd_part.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/scan_chains_hhd_part.log; [ $$status -eq 0 ]
	@CHAINS_DB=$(HHD_TOP_RESULTS)/6_final.odb CHAINS_LEVEL=hhd_top CHAINS_FILE=$(HANDOFF_CHAINS_TOP) \
	  CHAINS_BLOCK_FILE=$(HANDOFF_CHAINS_PART) \
	  $(HANDOFF_PNR) scripts/scan_chains.tcl > $(HANDOFF_WORK)/scan_chains_hhd_top.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/scan_chains_hhd_top.log; [ $$status -eq 0 ]

handoff: handoff-hhd_part handoff-hhd_top handoff-constraints handoff-scan
	@echo "handoff: the views in $(HANDOFF)"
	@find $(HANDOFF) -type f -printf '  %P %s\n' | sort

# Aged timing reports, flat across the levels on sign-off's netlists and
# parasitics: SS with the end-of-life derates, SS without them, and FF
AGED_WORK = build/aged_reports
AGED_SESSIONS = ss_aged:SS:slow ss_unaged:SS:typical ff:FF:fast

aged-reports: $(LEVELS_SEQ_LIBS)
	$(call handoff_need,aged-reports,$(LEVELS_PART_NETLIST) $(LEVELS_TOP_NETLIST) \
	  $(call levels_spef,$(LEVELS_PART_SPEF),SS) $(call levels_spef,$(LEVELS_TOP_SPEF),SS) \
	  $(call levels_spef,$(LEVELS_PART_SPEF),FF) $(call levels_spef,$(LEVELS_TOP_SPEF),FF) \
	  $(PART_RESULTS)/6_final.odb $(HHD_TOP_RESULTS)/6_final.odb)
	python3 scripts/signoff_inputs.py $(LEVELS_PART_REPORT) build/hhd_part/final/hhd_part.def
	python3 scripts/signoff_inputs.py $(LEVELS_TOP_REPORT) build/hhd_top/final/hhd_top.def
	@rm -rf $(AGED_WORK)
	@mkdir -p $(AGED_WORK)
	@for session in $(AGED_SESSIONS); do \
	  IFS=: read name corner role <<< "$$session"; \
	  libs="$(strip $(call levels_libs,SS))"; [ $$corner = FF ] && libs="$(strip $(call levels_libs,FF))"; \
	  echo "aged-reports: $$name, $$corner libraries, $$role derates"; \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_ROLE=$$role FLAT_LIBS="$$libs" \
	  FLAT_TOP_NETLIST=$(LEVELS_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(LEVELS_TOP_SPEF)) \
	  FLAT_PART_NETLIST=$(LEVELS_PART_NETLIST) FLAT_PART_SPEF=$(subst CORNER,$$corner,$(LEVELS_PART_SPEF)) \
	  FLAT_REPORTS=$(AGED_WORK)/$$name AGED_EXCERPT=$(AGED_WORK)/aged_$$name.txt \
	    $(HANDOFF_PNR) scripts/aged_reports.tcl > $(AGED_WORK)/$$name.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(AGED_WORK)/$$name.log | sed 's/^/  /'; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	PART_DB=$(PART_RESULTS)/6_final.odb PART_TRUNK_REPORT=$(AGED_WORK)/trunks_hhd_part.txt \
	HHD_TRUNK_LOWEST_LAYER=M5 HHD_TRUNK_ACCESS_UM=1.5 \
	  $(HANDOFF_PNR) flow/hhd_part/report_clock_trunks.tcl > $(AGED_WORK)/trunks_hhd_part.log 2>&1 || \
	  { tail -n 5 $(AGED_WORK)/trunks_hhd_part.log; exit 1; }
	HHD_TRUNK_DB=$(HHD_TOP_RESULTS)/6_final.odb HHD_TRUNK_REPORT=$(AGED_WORK)/trunks_hhd_top.txt \
	HHD_TRUNK_LOWEST_LAYER=M6 HHD_TRUNK_ACCESS_UM=1.5 \
	  $(HANDOFF_PNR) flow/hhd_top/report_clock_trunks.tcl > $(AGED_WORK)/trunks_hhd_top.log 2>&1 || \
	  { tail -n 5 $(AGED_WORK)/trunks_hhd_top.log; exit 1; }
	@for level in hhd_part hhd_top; do \
	  echo "# $$level trunk wire by layer (flow/$$level/report_clock_trunks.tcl)"; \
	  grep '^clock trunks:' $(AGED_WORK)/trunks_$$level.log || { echo "FAIL aged-reports: no trunk figures for $$level" >&2; exit 1; }; \
	done > $(AGED_WORK)/trunks.txt
	@sed 's/^/  /' $(AGED_WORK)/trunks.txt
	@echo "aged-reports: excerpts $(AGED_WORK)/aged_*.txt and trunks.txt, paths in $(AGED_WORK)/*/groups.rpt"

# M5 and M6 along the partition's spine, with the router's own figures
SPINE_WORK = build/spine
# The router writes its congestion markers only when congestion is left at
# the end, so a marker file older than the router's log belongs to an earlier
# run and is not read.
SPINE_GRT_LOG    = $(PART_WORK)/logs/asap7/hhd_part/base/5_1_grt.log
SPINE_CONGESTION = $(PART_WORK)/reports/asap7/hhd_part/base/congestion.rpt
spine-report:
	$(call handoff_need,spine-report,$(PART_FINAL)/hhd_part.def $(SPINE_GRT_LOG))
	@mkdir -p $(SPINE_WORK)
	$(call handoff_router_summary,$(SPINE_GRT_LOG),$(SPINE_WORK)/router_hhd_part.txt)
	@if [ $(SPINE_CONGESTION) -nt $(SPINE_GRT_LOG) ]; then congestion="--congestion $(SPINE_CONGESTION)"; \
	  else congestion=""; echo "spine-report: the router left no congestion markers in this run"; fi; \
	python3 scripts/spine_layers.py --def $(PART_FINAL)/hhd_part.def \
	  --lef $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef --lef $(HANDOFF_KIT_LEF)/fakeregfile_128x64.lef \
	  $$congestion --router-summary $(SPINE_WORK)/router_hhd_part.txt | tee $(SPINE_WORK)/spine_hhd_part.txt; \
	  exit $${PIPESTATUS[0]}

# Show each check failing on a bad input
# The constraints fail alone when they source a file by its path, and when
# one port delay is changed (the update inputs' 290 ps to 250). The chain
# tracer fails on a copy of the partition with one SI pin opened, the
# freshness test on a report whose DEF digest is changed, the spine report
# on the unrouted placement, and the aged reports on a missing SPEF.
HANDOFF_CASES = $(HANDOFF_WORK)/cases

# Expect a FAIL line with the given start (1: case, 2: log, 3: expected start)
define handoff_expect
	@if grep -q '^$(3)' $(2); then \
	  echo "handoff-cases: $(1) failed as expected: $$(grep -m1 '^$(3)' $(2))"; \
	else \
	  echo "FAIL handoff-cases: $(1) did not fail with '$(3)' (see $(2))"; exit 1; \
	fi
endef

handoff-cases: $(LEVELS_SEQ_LIBS)
	$(call handoff_need,handoff-cases,$(HANDOFF_WORK)/constraints/hhd_top.func.sdc $(HANDOFF_WORK)/constraints/hhd_top.func.reference \
	  $(HANDOFF_CHAINS_PART) $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/3_6_place_repair_timing.def)
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_WORK)/constraints/hhd_top.func.sdc; } > $(HANDOFF_CASES)/sourced.sdc
	$(call handoff_alone,func,$(HANDOFF_CASES)/sourced.sdc $(HANDOFF_WORK)/constraints/hhd_top.derate_slow.sdc,$(HANDOFF_WORK)/constraints/hhd_top.func.reference,$(HANDOFF_CASES)/sourced)
	$(call handoff_expect,sourced constraints,$(HANDOFF_CASES)/sourced.log,FAIL sdc_alone: not alone)
	@sed 's/-max 290 \[get_ports {upd0_key/-max 250 [get_ports {upd0_key/' $(HANDOFF_WORK)/constraints/hhd_top.func.sdc > $(HANDOFF_CASES)/changed.sdc
	@cmp -s $(HANDOFF_WORK)/constraints/hhd_top.func.sdc $(HANDOFF_CASES)/changed.sdc && { echo "FAIL handoff-cases: changed.sdc is unchanged"; exit 1; } || true
	$(call handoff_alone,func,$(HANDOFF_CASES)/changed.sdc $(HANDOFF_WORK)/constraints/hhd_top.derate_slow.sdc,$(HANDOFF_WORK)/constraints/hhd_top.func.reference,$(HANDOFF_CASES)/changed)
	$(call handoff_expect,changed port delay,$(HANDOFF_CASES)/changed.log,FAIL sdc_alone: [0-9]* slacks differ)
	@flop=$$(awk '$$1 == "flop" && $$2 == 3 && $$3 == 700 { print $$4 }' $(HANDOFF_CHAINS_PART)); \
	  CUT_DB=$(PART_RESULTS)/6_final.odb CUT_FLOP="$$flop" CUT_COPY=$(HANDOFF_CASES)/cut.odb \
	  $(HANDOFF_PNR) scripts/scan_chains_cut.tcl > $(HANDOFF_CASES)/cut_write.log 2>&1 || { tail -n 3 $(HANDOFF_CASES)/cut_write.log; exit 1; }
	@CHAINS_DB=$(HANDOFF_CASES)/cut.odb CHAINS_LEVEL=hhd_part CHAINS_FILE=$(HANDOFF_CASES)/cut_chains.txt \
	  $(HANDOFF_PNR) scripts/scan_chains.tcl > $(HANDOFF_CASES)/cut.log 2>&1 || true
	$(call handoff_expect,opened chain,$(HANDOFF_CASES)/cut.log,FAIL scan_chains: chain 3: 0 scan elements)
	@sed 's|"build/hhd_top/final/hhd_top.def": *"[0-9a-f]*"|"build/hhd_top/final/hhd_top.def": "0000"|' \
	  $(HANDOFF_TOP_SIGNOFF)/report.json > $(HANDOFF_CASES)/stale_report.json
	@python3 scripts/signoff_inputs.py $(HANDOFF_CASES)/stale_report.json build/hhd_top/final/hhd_top.def \
	  > $(HANDOFF_CASES)/stale.log 2>&1 || true
	$(call handoff_expect,layout not read by sign-off,$(HANDOFF_CASES)/stale.log,FAIL signoff_inputs: .* changed since the run)
	@python3 scripts/spine_layers.py --def $(PART_RESULTS)/3_6_place_repair_timing.def \
	  --lef $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef --lef $(HANDOFF_KIT_LEF)/fakeregfile_128x64.lef \
	  > $(HANDOFF_CASES)/unrouted.log 2>&1 || true
	$(call handoff_expect,unrouted spine,$(HANDOFF_CASES)/unrouted.log,FAIL spine_layers)
	@FLAT_MODE=func FLAT_CORNER=SS FLAT_ROLE=slow FLAT_LIBS="$(strip $(call levels_libs,SS))" \
	  FLAT_TOP_NETLIST=$(LEVELS_TOP_NETLIST) FLAT_TOP_SPEF=$(HANDOFF_CASES)/missing.spef \
	  FLAT_PART_NETLIST=$(LEVELS_PART_NETLIST) FLAT_PART_SPEF=$(call levels_spef,$(LEVELS_PART_SPEF),SS) \
	  FLAT_REPORTS=$(HANDOFF_CASES)/aged AGED_EXCERPT=$(HANDOFF_CASES)/aged.txt \
	  $(HANDOFF_PNR) scripts/aged_reports.tcl > $(HANDOFF_CASES)/aged.log 2>&1 || true
	$(call handoff_expect,aged reports without SPEF,$(HANDOFF_CASES)/aged.log,FAIL aged_reports: missing input)
	@echo "PASS handoff-cases: every check failed its bad input"
