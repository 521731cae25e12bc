#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command on each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

source scripts/steps.sh

level_passed() {
  grep -q "^SIGNOFF PASS" "build/signoff/$1.log"
}

# Layout and the slice's sign-off
# One make builds both levels side by side: the top's flow and its detailed
# route run beside the slice's detailed route, at 11 threads against the
# slice's 8, of which the slice keeps about four busy, and the slice's
# sign-off runs beside the top's last stages once the slice's GDS is written.
# The slice's verdict is judged below, so that an open slice does not stop
# the top's layout.
rm -f build/signoff/corr_slice.log build/signoff/jarrah_corr.log
start=$SECONDS
step layout make -j 3 TOP_ROUTE_THREADS=11 gds-top views signoff-slice
echo "-- layout of both levels took $((SECONDS - start)) s"
step slice-signoff level_passed corr_slice

# Top's sign-off beside the slice's own checks
# The top's IR check is fed at bump points taken from an earlier DEF, so they
# are held to the new grid's M9 straps before the run.
step bump-sources python3 scripts/bump_sources.py build/jarrah_corr/6_final.def --verify signoff/jarrah_corr.toml
scripts/signoff_level.sh jarrah_corr 8 &
top_signoff=$!

step floorplan-slice env ODB=build/corr_slice/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step four-state scripts/four_state.sh
step scan-flush-slice env SLICE_ODB=build/corr_slice/6_final.odb scripts/scan_flush.sh corr_slice
step slvt-slice env ODB=build/corr_slice/6_final.odb openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step clock-tree-slice env ODB=build/corr_slice/6_final.odb scripts/clock_tree.sh corr_slice
step floorplan-top env ODB=build/jarrah_corr/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step slvt-top env ODB=build/jarrah_corr/6_final.odb openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step clock-tree-top env ODB=build/jarrah_corr/6_final.odb scripts/clock_tree.sh jarrah_corr
step scan-flush-top env SLICE_ODB=build/corr_slice/6_final.odb TOP_ODB=build/jarrah_corr/6_final.odb \
  scripts/scan_flush.sh jarrah_corr

start=$SECONDS
wait $top_signoff
echo "-- top's sign-off waited for $((SECONDS - start)) s after the checks"
step top-signoff level_passed jarrah_corr

# Flat timing reads both sign-off runs' parasitics
step flat-timing scripts/flat_timing.sh build/signoff/jarrah_corr build/signoff/corr_slice

echo "-- sign-off took $SECONDS s"
finish
