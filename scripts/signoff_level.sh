#!/usr/bin/env bash
# Sign-off command on one level; its verdict is read from build/signoff/LEVEL.log
# Usage: scripts/signoff_level.sh corr_slice|jarrah_corr JOBS
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
jobs=$2
mkdir -p build/signoff
start=$SECONDS
signoff run signoff/$level.toml -j "$jobs" --out build/signoff/$level > build/signoff/$level.log 2>&1
status=$?
echo "-- $level sign-off exit $status after $((SECONDS - start)) s" >> build/signoff/$level.log
grep -E "^SIGNOFF " build/signoff/$level.log || echo "$level: no SIGNOFF verdict line (exit $status)"
