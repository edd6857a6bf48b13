# Internal probes and the way bench, outside sign-off

# Runs of the top-level testbench with the probes bound in
PROBE_TESTS ?= workload core_reset axi_reset light_bypass deep_half reports overflow registers way_paths \
  deferred_report report_walk busy_half axi_reset_edge

# Run the top-level testbench with the probes
probes:
	PROBE_TESTS="$(PROBE_TESTS)" scripts/probes.sh probes

# Run the way bench: votes near saturation, the walk beside flows, carried entries
probes-way:
	scripts/probes.sh way

# Show each probe and the way bench failing on its hand-made mutants
probes-cases:
	scripts/probe_cases.sh

.PHONY: probes probes-way probes-cases
