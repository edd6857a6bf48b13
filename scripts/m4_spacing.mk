# M4 spacing inside SRAM abstracts

M4_SPACING_PYTHON ?= $(or $(PYTHON_EXE),python3)
M4_SPACING_LEF     = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/fakeregfile_128x64.lef
M4_SPACING_CHECK   = $(M4_SPACING_PYTHON) scripts/m4_spacing_macros.py --lef $(M4_SPACING_LEF) \
                     --layer 40/0 --space 0.040 --macro fakeregfile_128x64
M4_SPACING_CASES   = build/checks/m4_spacing

# Point at each level's last layout
M4_SPACING_GDS_hhd_part ?= build/hhd_part/final/hhd_part.gds
M4_SPACING_DEF_hhd_part ?= build/hhd_part/final/hhd_part.def
M4_SPACING_GDS_hhd_top  ?= build/hhd_top/final/hhd_top.gds
M4_SPACING_DEF_hhd_top  ?= build/hhd_top/final/hhd_top.def

# Hold every M4 gap under 40 nm to the SRAM abstracts, through the partitions at the top
m4-spacing-hhd_part:
	$(M4_SPACING_CHECK) --gds $(M4_SPACING_GDS_hhd_part) --def $(M4_SPACING_DEF_hhd_part)

m4-spacing-hhd_top:
	$(M4_SPACING_CHECK) --gds $(M4_SPACING_GDS_hhd_top) --def $(M4_SPACING_DEF_hhd_top) \
	  --partition-def $(M4_SPACING_DEF_hhd_part)

# Show the check failing a gap outside the SRAMs and passing mirrored SRAMs
# expect_case is defined in scripts/checks.mk.
m4-spacing-case:
	@mkdir -p $(M4_SPACING_CASES)
	$(M4_SPACING_PYTHON) tests/cases/m4_spacing_case.py $(M4_SPACING_CASES)
	$(call expect_case,m4_spacing_bad,$(M4_SPACING_CHECK) --gds $(M4_SPACING_CASES)/m4_spacing_bad.gds \
	  --def $(M4_SPACING_CASES)/m4_spacing_bad.def,FAIL m4_spacing_macros m4_spacing_bad: 2 of 3 pairs)
	@grep FAULT $(CHECK_WORK)/m4_spacing_bad.log
	$(call expect_case,m4_spacing_good,$(M4_SPACING_CHECK) --gds $(M4_SPACING_CASES)/m4_spacing_good.gds \
	  --def $(M4_SPACING_CASES)/m4_spacing_good.def --partition-def $(M4_SPACING_CASES)/m4_spacing_part.def \
	  --partition-master m4_spacing_part,PASS m4_spacing_macros m4_spacing_good: 3 pairs)
	@echo "m4-spacing-case: failed the bad case and passed the good one, as expected"

.PHONY: m4-spacing-hhd_part m4-spacing-hhd_top m4-spacing-case
