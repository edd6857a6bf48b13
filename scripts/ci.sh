#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Check a verdict line of the sign-off command
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

# Lock and function checks of each level
step lock signoff lock
step function-hhd_part verdict build/ci/function-hhd_part.verdict make function-hhd_part
step function-hhd_top verdict build/ci/function-hhd_top.verdict make function-hhd_top

# Synthesis and its equivalence with the RTL
step synth make synth
step equiv-synth make equiv

# Partition layout as far as it goes, its views, then the top
step part-place make part-place
step part-early verdict build/ci/part-early.verdict make early-hhd_part
step part-floorplan-check make floorplan-hhd_part
step part-cts make part-cts
step part-route make part-route
step part-final make part-final
step part-trunks make part-trunks
step part-flow-gate make flow-gate-hhd_part
step part-transitions make transitions-hhd_part
step part-views make part-views
step top-place make hhd_top-place
step top-early verdict build/ci/top-early.verdict make early-hhd_top
step top-cts make hhd_top-cts
step top-route make hhd_top-route
step top-final make hhd_top-final
step top-trunks make hhd_top-trunks
step top-floorplan-check make floorplan-hhd_top
step top-flow-gate make flow-gate-hhd_top
step top-transitions make transitions-hhd_top

# Flat timing across the levels on the layouts just built
step flat-timing make levels-flat-timing-layout

# M4 gaps under 40 nm only inside the SRAM abstracts, at both levels
step m4-spacing-hhd_part make m4-spacing-hhd_part
step m4-spacing-hhd_top make m4-spacing-hhd_top

# Scan shift through every chain of the partition
step scan-shift-hhd_part make scan-shift-hhd_part
step scan-shift-hhd_top make scan-shift-hhd_top

# Equivalence of each level's last layout netlist with the RTL
step equiv-final make equiv-final

# Project checks seen to fail on their bad inputs
step check-scripts make check-scripts
step flow-gate-case make flow-gate-case
step transitions-case make transitions-case
step equiv-final-case make equiv-final-case
step scan-shift-case make scan-shift-case
step m4-spacing-case make m4-spacing-case

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
