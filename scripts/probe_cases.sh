#!/usr/bin/env bash
# Run the probe and way benches on each hand-made mutant and expect the named check to fail

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${PROBE_CASE_WORK:-$root/build/probes/cases}
cases=${PROBE_CASES:-$(ls "$root"/tests/cases/probe_*.mutant "$root"/tests/cases/way_*.mutant 2>/dev/null)}

[ -n "$cases" ] || { echo "FAIL probe cases: no mutant cases in tests/cases"; exit 1; }

missed=()
total=0
for case_file in $cases; do
  name=$(basename "$case_file" .mutant)
  total=$((total + 1))
  echo "probe cases: $name"

  # Read the case and mutate a copy of the RTL
  bench=$(python3 "$root/scripts/apply_mutant.py" "$case_file" "$work/$name" --setting bench) || { missed+=("$name"); continue; }
  if [ "$bench" = way ]; then
    expect=bench
    test=saturation
  else
    expect=$(python3 "$root/scripts/apply_mutant.py" "$case_file" "$work/$name" --setting probe) || { missed+=("$name"); continue; }
    test=$(python3 "$root/scripts/apply_mutant.py" "$case_file" "$work/$name" --setting test) || { missed+=("$name"); continue; }
  fi
  text=$(python3 "$root/scripts/apply_mutant.py" "$case_file" "$work/$name" --setting message 2>/dev/null)
  python3 "$root/scripts/apply_mutant.py" "$case_file" "$work/$name" | sed 's/^/probe cases:   /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || { missed+=("$name"); continue; }

  # Build and run without optimization: the runs are short and the builds many
  PROBE_RTL=$work/$name/rtl PROBE_WORK=$work/$name PROBE_EXPECT=$expect PROBE_EXPECT_TEXT=$text PROBE_TESTS=$test PROBE_OPTIMIZE=-O0 \
    "$root/scripts/probes.sh" "$bench" > "$work/$name/probes.log" 2>&1
  code=$?
  grep -E 'PROBE ERROR|ERROR|^PASS|^FAIL' "$work/$name/probes.log" | head -n 4 | sed 's/^/probe cases:   /'
  if [ $code -eq 0 ]; then
    echo "probe cases: $name caught"
  else
    echo "probe cases: $name NOT caught (see $work/$name/probes.log)"
    missed+=("$name")
  fi
done

if [ ${#missed[@]} -gt 0 ]; then
  echo "FAIL probe cases: ${#missed[@]} of $total mutants not caught: ${missed[*]}"
  exit 1
fi
echo "PASS probe cases: all $total mutants caught by their checks"
