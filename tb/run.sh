#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Build the testbenches with Verilator and run them
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bench=${1:?usage: [MULTIPLIERS=N] [RTL_DIR=DIR] [BUILD_DIR=DIR] tb/run.sh top|lane [all|TEST...]}
shift
threads=${THREADS:-3}
period_ns=9.62
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ============================================================================
# Bench selection
# ============================================================================

case $bench in
  top)
    top=sampler_tb
    runs="workload spin30 core_reset ahb_reset handshake phase motion slow_address mixed_tiles straddle backpressure vectors"
    folder=${BUILD_DIR:-build/bench}/top
    ;;
  lane)
    top=sampler_lane_tb
    runs="latency_90 latency_20 mixed mixed_fast reset noise noise_fast"
    folder=${BUILD_DIR:-build/bench}/lane
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

tests=("$@")
if [ "${#tests[@]}" -eq 0 ] || [ "${tests[0]}" = all ]; then
  read -r -a tests <<< "$runs"
fi

# ============================================================================
# Build
# ============================================================================

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_dir=${RTL_DIR:-rtl}
rtl=("$rtl_dir"/*.sv)

# Another multiplier count
# The bench never overrides a parameter, so the lane is built from a copy
# whose default differs.
if [ -n "${MULTIPLIERS:-}" ]; then
  folder=${folder}_m$MULTIPLIERS
  mkdir -p "$folder"
  sed "s/parameter int MULTIPLIERS *= *[0-9]*/parameter int MULTIPLIERS      = $MULTIPLIERS/" \
    "$rtl_dir/sampler_lane.sv" > "$folder/sampler_lane.sv"
  rtl=("${rtl[@]/$rtl_dir\/sampler_lane.sv/$folder/sampler_lane.sv}")
fi

sources=("${rtl[@]}"
         "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$cells/sg13g2_stdcell.v"
         "$cells/sg13g2_udp.v"
         "tb/$top.sv")
binary=$folder/obj/$top
mkdir -p "$folder/log"

stale=no
if [ ! -x "$binary" ]; then
  stale=yes
else
  for source in "${sources[@]}"; do
    if [ "$source" -nt "$binary" ]; then
      stale=yes
    fi
  done
fi

if [ $stale = yes ]; then
  echo "building $top in $folder"
  TMPDIR=/tmp verilator --binary --timing -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module "$top" \
    -Mdir "$folder/obj" -o "$top" \
    "${sources[@]}" > "$folder/log/build.log" 2>&1 || {
      grep -E "%Error" "$folder/log/build.log" | head -20
      echo "build of $top failed, see $folder/log/build.log"
      exit 1
    }
fi

# ============================================================================
# Runs
# ============================================================================

passed=0
failed=0
for test in "${tests[@]}"; do
  log=$folder/log/$test.log
  start=$(date +%s%N)
  "$binary" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v "^- \|^ *$" "$log" | tail -n 1 || true)
  if grep -q "^BENCH PASS$" <<< "$last" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ' || true)
  printf "%-14s %-5s %6d ms  %s\n" "$test" "$result" "$milliseconds" "$figures"
  if [ $result = FAIL ]; then
    grep -m 3 "mismatch\|watchdog\|BENCH FAIL\|%Error" "$log" | sed 's/^/    /' || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
