#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# view_error.sh    Lane timing view error against flat timing
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/flow/platform/ihp-sg13g2}
export SIGNOFF_MODE=func
export VIEW_TOP_DIR=${VIEW_TOP_DIR:-build/signoff/sampler}
export VIEW_LANE_DIR=${VIEW_LANE_DIR:-build/signoff/sampler_lane}
export VIEW_LANE_VIEWS=${VIEW_LANE_VIEWS:-build/flow/sampler_lane/views}
export VIEW_SDC=${VIEW_SDC:-constraints/sampler.sdc}
reports=${VIEW_REPORTS:-build/correlation/view_error}
corners=${VIEW_CORNERS:-"slow_1p08V_125C fast_1p32V_m40C"}

rm -f "$reports"/*.tsv "$reports"/*.log
mkdir -p "$reports"

# Hierarchical then flat, one corner beside the other
run_corner() {
  local corner=$1
  local prefix=$reports/${SIGNOFF_MODE}_$corner
  VIEW_SIDE=hier VIEW_CORNER=$corner VIEW_OUT=$prefix.hier.tsv \
    sta -no_init -exit scripts/view_error.tcl > "$prefix.hier.log" 2>&1 || return 1
  VIEW_SIDE=flat VIEW_CORNER=$corner VIEW_OUT=$prefix.flat.tsv VIEW_HIER=$prefix.hier.tsv \
    sta -no_init -exit scripts/view_error.tcl > "$prefix.flat.log" 2>&1
}

pids=()
for corner in $corners; do
  run_corner "$corner" &
  pids+=($!)
done

failures=0
index=0
for corner in $corners; do
  prefix=$reports/${SIGNOFF_MODE}_$corner
  wait "${pids[$index]}"
  status=$?
  index=$((index + 1))
  for side in hier flat; do
    [ -e "$prefix.$side.log" ] || continue
    grep -h "^view_error:" "$prefix.$side.log" \
      || echo "view_error: FAIL $SIGNOFF_MODE/$corner $side session stopped, see $prefix.$side.log"
  done
  if [ $status -ne 0 ] || [ ! -s "$prefix.flat.error.tsv" ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "view_error: FAIL $failures of $(echo $corners | wc -w) corners"
  exit 1
fi
echo "view_error: every lane pin group measured at every corner"
