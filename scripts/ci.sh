#!/usr/bin/env bash
# Landing checks: function, model, flow through placement of corr_slice, early sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

source scripts/steps.sh

# A sign-off run passes here when its verdict is PARTIAL or OPEN with exit 0
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  ((status == 0)) && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

# Bench, coverage and mutants
step top-function signoff_step build/ci/top_function.log signoff/jarrah_corr.toml \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function
step slice-function signoff_step build/ci/slice_function.log signoff/corr_slice.toml \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_slice_function

# Reference model and four-state reset
step model python3 -m unittest discover -s model
step four-state scripts/four_state.sh

# Flow through placement of the slice, synthesis of the top
step place-slice make place
step synth-top make synth-top
step floorplan-check make check-floorplan

# Constraints and taps before routing
step slice-early signoff_step build/ci/slice_early.log signoff/corr_slice.toml \
  --early build/corr_slice/4_place.odb -j 8 --out build/signoff/ci_slice_early
step top-early signoff_step build/ci/top_early.log signoff/jarrah_corr.toml \
  --early build/jarrah_corr/1_synth.v -j 8 --out build/signoff/ci_top_early

finish
