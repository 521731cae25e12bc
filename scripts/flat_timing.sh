#!/usr/bin/env bash
# Flat timing of jarrah_corr and its eight slices in every mode and corner
# Usage: scripts/flat_timing.sh [TOP_SIGNOFF_FOLDER [SLICE_SIGNOFF_FOLDER]]
# JOBS (at most 6) and TIMEOUT (seconds a session) may be set in the environment.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

top_dir=${1:-build/signoff/jarrah_corr}
slice_dir=${2:-build/signoff/corr_slice}
out=build/flat_timing
jobs=${JOBS:-6}
time_limit=${TIMEOUT:-3600}
modes=(func shift)
corners=(SS TT FF)
declare -A roles=([SS]=slow [TT]=typical [FF]=fast)

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
command -v tclsh > /dev/null || fail "tclsh is not installed"
[[ -x /usr/bin/time ]] || fail "/usr/bin/time is not installed"
[[ -f build/kit/kit.tcl ]] || fail "missing build/kit/kit.tcl (make kit)"
[[ -f /opt/signoff/sdc.tcl ]] || fail "missing /opt/signoff/sdc.tcl"
[[ $jobs =~ ^[1-6]$ ]] || fail "JOBS must be 1 to 6"
rm -rf "$out"
mkdir -p "$out/liberty"

# Liberty by corner
# In shift mode scan_enable holds the SE pin of every clock gate at 1, and
# OpenSTA then passes no edge through the gate's conditional CLK to GCLK arc,
# which leaves every gated register untimed. Sign-off reads the sequential
# libraries without that condition, and so do we, from copies made here.
declare -A liberty
for corner in "${corners[@]}"; do
  files=$(tclsh <<< "source build/kit/kit.tcl; puts [concat \$kit_libs($corner) \$kit_macro_libs]") \
    || fail "cannot read the $corner Liberty list from build/kit/kit.tcl"
  liberty[$corner]=""
  for file in $files; do
    [[ -f $file ]] || fail "missing $file"
    if [[ $(basename "$file") == *_SEQ_* ]]; then
      copy=$out/liberty/$(basename "$file")
      sed '/^ *when : "(ENA) + (!ENA \* SE)";$/d' "$file" > "$copy" || fail "cannot copy $file"
      file=$copy
    fi
    liberty[$corner]+="$file "
  done
done

# Sessions
# The timer reads its script as it runs, so an edit in the middle of a run
# breaks the sessions. Each one reads a copy taken here.
cp scripts/flat_timing.tcl "$out/flat_timing.tcl" || fail "cannot copy scripts/flat_timing.tcl"

run() {
  local mode=$1 corner=$2
  local folder=$out/${mode}_$corner
  mkdir -p "$folder"
  MODE=$mode CORNER=$corner ROLE=${roles[$corner]} LIBERTY=${liberty[$corner]} \
    TOP_DIR=$top_dir SLICE_DIR=$slice_dir OUT=$folder \
    /usr/bin/time -f "%e %M" -o "$folder/usage.txt" \
    timeout "$time_limit" sta -no_init -no_splash -threads 1 -exit "$out/flat_timing.tcl" \
    > "$folder/sta.log" 2>&1
  echo $? > "$folder/status"
}

start=$SECONDS
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while (($(jobs -rp | wc -l) >= jobs)); do
      wait -n
    done
    run "$mode" "$corner" &
  done
done
wait

# Results
number='-?[0-9]+\.[0-9]+'
pattern="RESULT setup ($number) ($number) ([0-9]+) hold ($number) ($number) ([0-9]+)$"
summary=$out/summary.txt
{
  echo "Flat timing of jarrah_corr with eight corr_slice copies"
  echo "Top: $top_dir"
  echo "Slice: $slice_dir"
  echo
  printf "%-6s %-7s %-8s %11s %15s %6s %11s %15s %6s %7s %7s  %s\n" \
    mode corner role "setup (ps)" "TNS (ps)" ends "hold (ps)" "TNS (ps)" ends "time s" "peak GB" verdict
} > "$summary"

failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    folder=$out/${mode}_$corner
    status=$(cat "$folder/status" 2> /dev/null || echo none)
    read -r seconds kilobytes < <(tail -n 1 "$folder/usage.txt" 2> /dev/null)
    seconds=${seconds:-?}
    memory=$(awk -v k="${kilobytes:-0}" 'BEGIN { printf "%.1f", k / 1048576 }')
    line=$(grep -m 1 "^FLAT $mode $corner " "$folder/sta.log" 2> /dev/null)
    figures=(- - - - - -)
    if [[ $status == 124 ]]; then
      verdict=FAIL
      reason="time-out after $time_limit s"
    elif [[ $status == 0 && $line =~ $pattern ]]; then
      figures=("${BASH_REMATCH[@]:1}")
      if awk -v setup="${figures[0]}" -v hold="${figures[3]}" 'BEGIN { exit !(setup >= 0 && hold >= 0) }' \
        && ((figures[2] == 0 && figures[5] == 0)); then
        verdict=PASS
        reason=""
      else
        verdict=FAIL
        reason="negative slack"
      fi
    elif [[ $line == "FLAT $mode $corner FAIL: "* ]]; then
      verdict=FAIL
      reason=${line#FLAT $mode $corner FAIL: }
    else
      verdict=FAIL
      reason="no result, exit status $status (see $folder/sta.log)"
    fi
    [[ $verdict == PASS ]] || failed=1

    printf "%-6s %-7s %-8s %11s %15s %6s %11s %15s %6s %7s %7s  %s\n" \
      "$mode" "$corner" "${roles[$corner]}" "${figures[@]}" "$seconds" "$memory" "$verdict${reason:+: $reason}" \
      >> "$summary"
    if [[ ${figures[0]} == - ]]; then
      echo "FLAT $mode $corner ${roles[$corner]} $verdict: $reason"
    else
      echo "FLAT $mode $corner ${roles[$corner]} $verdict: setup ${figures[0]} ps (${figures[2]} ends), hold ${figures[3]} ps (${figures[5]} ends)${reason:+, $reason}"
    fi
  done
done
echo >> "$summary"
for corner in "${corners[@]}"; do
  crossing=$(grep -m 1 "^Between the clocks" "$out/func_$corner/report.txt" 2> /dev/null)
  echo "func $corner: ${crossing:-no figures between the clocks}" >> "$summary"
done
echo >> "$summary"
echo "Wall time $((SECONDS - start)) s with $jobs sessions at a time" >> "$summary"

if ((failed)); then
  echo "FLAT TIMING FAIL (see $summary)"
  exit 1
fi
echo "FLAT TIMING PASS (see $summary)"
