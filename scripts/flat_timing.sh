#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh    Flat timing of a level in all modes and corners
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/flow/platform/ihp-sg13g2}

level=${1:?usage: scripts/flat_timing.sh top|lane}
lane_signoff=${FLAT_LANE_DIR:-build/signoff/sampler_lane}
top_signoff=${FLAT_TOP_DIR:-build/signoff/sampler}
export FLAT_REPORTS=${FLAT_REPORTS:-build/correlation/flat_$level}

# The top with every lane copy, or the lane alone while the top is not routed
case $level in
  top)
    export FLAT_TOP=sampler FLAT_TOP_DIR=$top_signoff FLAT_SDC=constraints/sampler.sdc
    export FLAT_BLOCK_DIR=$lane_signoff FLAT_BLOCK_INSTANCES="u_lane0 u_lane1 u_lane2 u_lane3"
    export FLAT_MACROS="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
    ;;
  lane)
    export FLAT_TOP=sampler_lane FLAT_TOP_DIR=$lane_signoff FLAT_SDC=constraints/sampler_lane.sdc
    export FLAT_BLOCK_DIR="" FLAT_BLOCK_INSTANCES=""
    export FLAT_MACROS="RM_IHPSG13_1P_1024x64_c2_bm_bist"
    ;;
  *)
    echo "flat_timing: FAIL unknown level $level" >&2
    exit 1
    ;;
esac

mkdir -p "$FLAT_REPORTS"
failures=0
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    log=$FLAT_REPORTS/${mode}_$corner.log
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep "^flat_timing:" "$log" || echo "flat_timing: FAIL $mode/$corner stopped, see $log"
    if [ $status -ne 0 ] || ! grep -q "^flat_timing: .* setup" "$log"; then
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "flat_timing: FAIL $level, $failures of 4 mode and corner runs"
  exit 1
fi
echo "flat_timing: $level clean in every mode and corner"
