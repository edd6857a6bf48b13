#!/usr/bin/env bash
# Probe and way benches: build, run and judge

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${1:-}
rtl=${PROBE_RTL:-$root/rtl}
work=${PROBE_WORK:-$root/build/probes/$bench}
expect=${PROBE_EXPECT:-}
limit=${PROBE_TIMEOUT:-900}
simulator=${PROBE_SIM:-verilator}
optimize=${PROBE_OPTIMIZE:--Os}

fail() {
  echo "FAIL probes $bench: $*"
  exit 1
}

# List the sources: the design as design.json names it, the models, the bench
mkdir -p "$work" || fail "cannot make $work"
defines=()
run_args=()
case $bench in
  probes)
    top=hhd_tb
    tests=${PROBE_TESTS:-workload}
    design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") ||
      fail "cannot read the file list of design.json"
    sources=()
    for file in $design; do
      sources+=("$rtl/${file#rtl/}")
    done
    sources+=("$root/tb/hhd_probes.sv" "$root/tb/hhd_tb.sv")
    defines=(+define+HHD_PROBES)
    # The probe runs read every entry at the workload's end, outside sign-off's time budget
    run_args=(+all_entries)
    ;;
  way)
    top=hhd_way_tb
    tests=${PROBE_TESTS:-saturation line_rate rotation starved carried}
    sources=("$rtl/hhd_clock_gate.v" "$rtl/hhd_sram_1r1w_128x64.v" "$rtl/hhd_way.v" "$root/tb/hhd_way_tb.sv")
    ;;
  *)
    fail "name the bench: probes or way"
    ;;
esac
sources=("$root/macros/fakeregfile_128x64.v" "$root/tb/cells/ICGx2_ASAP7_75t_L.v" "$root/model/hhd_model_pkg.sv" "${sources[@]}")
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done

# Build
echo "probes $bench: building $top from $rtl"
rm -rf "$work/obj"
$simulator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-INITIALDLY \
  --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=$optimize" \
   "${defines[@]}" --top-module "$top" --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1 ||
  fail "build failed (see $work/build.log)"
[ -x "$work/obj/bench" ] || fail "no bench binary after the build (see $work/build.log)"

# Run each test and judge its log
status=0
caught=0
for test in $tests; do
  log=$work/run.test=$test.log
  echo "probes $bench: running +test=$test"
  (cd "$root" && timeout "$limit" "$work/obj/bench" +test="$test" "${run_args[@]}" +period_ns=0.714) > "$log" 2>&1
  code=$?
  grep -E '^PROBE (light_request|way|sweep|clock_gate|boundary)|^\[cycle [0-9]+\] .*: bucket' "$log" | sed "s/^/probes $bench:   /"
  bench_verdict=none
  grep -q '^BENCH FAIL' "$log" && bench_verdict=FAIL
  [ $bench_verdict = none ] && grep -q '^BENCH PASS' "$log" && bench_verdict=PASS
  probe_errors=$(grep -c '^PROBE ERROR' "$log")
  probe_verdict=none
  grep -q '^PROBES PASS with 0 errors' "$log" && probe_verdict=PASS
  grep -q '^PROBES FAIL' "$log" && probe_verdict=FAIL
  [ $bench = way ] && probe_verdict=$bench_verdict
  if [ -z "$expect" ]; then
    if [ $code -eq 0 ] && [ $bench_verdict = PASS ] && [ $probe_verdict = PASS ] && [ "$probe_errors" -eq 0 ]; then
      echo "probes $bench: +test=$test passed"
    else
      grep -E '^PROBE ERROR|^ERROR' "$log" | head -n 10 | sed "s/^/probes $bench:   /"
      echo "probes $bench: +test=$test FAILED (exit $code, bench $bench_verdict, probes $probe_verdict, see $log)"
      status=1
    fi
  elif [ "$expect" = bench ]; then
    if [ $bench_verdict = FAIL ] && grep -E '^ERROR' "$log" | grep -q -e "${PROBE_EXPECT_TEXT:-ERROR}"; then
      grep -E '^ERROR' "$log" | grep -e "${PROBE_EXPECT_TEXT:-ERROR}" | head -n 3 | sed "s/^/probes $bench:   /"
      echo "probes $bench: +test=$test: the bench failed as expected"
      caught=1
    fi
  elif grep -q "^PROBE ERROR $expect " "$log"; then
    grep "^PROBE ERROR $expect " "$log" | head -n 3 | sed "s/^/probes $bench:   /"
    echo "probes $bench: +test=$test: probe $expect failed as expected (bench $bench_verdict)"
    caught=1
  fi
done

# A bad input must be caught by the probe it was made for
if [ -n "$expect" ]; then
  if [ $caught -eq 1 ]; then
    echo "PASS probes $bench: the $expect check failed as expected"
    exit 0
  fi
  echo "FAIL probes $bench: the $expect check did not fail (see $work)"
  exit 1
fi
[ $status -eq 0 ] || fail "some runs failed"
echo "PASS probes $bench: $tests"
