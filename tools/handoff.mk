# Tools of the hand-off targets

# Views, chains, constraints and timing, each session on at most four threads
HANDOFF_PNR = laypnr -threads 4 -exit

# Faults in a stand-alone constraints session's log: every warning or error
# but the note that the netlist is linked from Liberty without a LEF
handoff_log_faults = grep -E '^\[(WARNING|ERROR)|^Error' $(1) | grep -v 'LPN-0068' || true

# Copy the router's own figures of a level: the last usage table of global
# routing, its last overflow count, tightest area and wire length
# (1: global routing log, 2: summary)
define handoff_router_summary
	@test -s $(1) || { echo "FAIL spine: no global routing log $(1)"; exit 1; }
	@awk '/^Layer +Resource +Demand/ { table = $$0 "\n"; keep = 1; next } \
	  keep { table = table $$0 "\n"; if ($$1 == "Total") keep = 0; next } \
	  /GRT-9038\] Overflow:/ { overflow = $$0 } /GRT-9011\] Tightest/ { tightest = $$0 } \
	  /GRT-0018\] Total wirelength/ { wire = $$0 } \
	  END { if (table == "" || overflow == "") exit 1; \
	    printf "%s%s\n%s\n%s\n", table, overflow, tightest, wire }' $(1) > $(2) || \
	  { echo "FAIL spine: no usage table or overflow in $(1)"; exit 1; }
endef
