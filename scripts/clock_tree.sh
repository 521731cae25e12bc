#!/usr/bin/env bash
# Clock tree figures of one level at the slow and fast corners
# Usage: scripts/clock_tree.sh corr_slice|jarrah_corr
# ODB names another database, SPEF the parasitics of a routed one
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

level=${1:-}
out=build/checks/clock/$level

fail() {
  echo "CLOCK-TREE FAIL: ${level:-no level}: $*"
  exit 1
}

[[ $level == corr_slice || $level == jarrah_corr ]] || fail "give corr_slice or jarrah_corr"
command -v openroad > /dev/null || fail "openroad is not installed"
[[ -f build/kit/kit.tcl ]] || fail "missing build/kit/kit.tcl (make kit)"

# The latest database with a tree
odb=${ODB:-}
if [[ -z $odb ]]; then
  odb=$(ls build/$level/4_cts*.odb build/$level/5_*.odb build/$level/6_*.odb 2> /dev/null | sort | tail -1)
fi
[[ -n $odb ]] || fail "no clock tree yet (no 4_cts.odb or later in build/$level)"
[[ -f $odb ]] || fail "missing $odb"
mkdir -p "$out"

status=0
for corner in SS FF; do
  role=$([[ $corner == SS ]] && echo slow || echo fast)
  slice_lib=build/corr_slice/views/corr_slice_$role.lib
  slice_clock=build/corr_slice/views/corr_slice_$role.clock
  if [[ $level == jarrah_corr && ! ( -f $slice_lib && -f $slice_clock ) ]]; then
    echo "CLOCK $corner FAIL: missing $slice_lib or $slice_clock"
    status=1
    continue
  fi
  ODB=$odb CORNER=$corner OUT=$out SLICE_LIB=$slice_lib SLICE_CLOCK=$slice_clock timeout 1200 \
    openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > "$out/$corner.log" 2>&1
  corner_status=$?
  if grep -q "^CLOCK $corner " "$out/$corner.log"; then
    sed -n "/^CLOCK $corner /,\$p" "$out/$corner.log"
  else
    echo "CLOCK $corner FAIL: no result (see $out/$corner.log)"
  fi

  # A crash or time-out after the verdict still fails the corner
  if ! grep -q "^CLOCK $corner PASS" "$out/$corner.log"; then
    corner_status=1
  elif [[ $corner_status -ne 0 ]]; then
    echo "CLOCK $corner FAIL: openroad ended with status $corner_status (see $out/$corner.log)"
  fi
  [[ $corner_status -eq 0 ]] || status=1
done

if [[ $status -eq 0 ]]; then
  echo "CLOCK-TREE PASS: $level on $odb at SS and FF"
else
  echo "CLOCK-TREE FAIL: $level on $odb"
fi
exit $status
