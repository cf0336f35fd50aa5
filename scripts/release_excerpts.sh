#!/bin/bash
# Write short excerpts of a release run's reports into a folder of runs/, for the run record.
# Usage: scripts/release_excerpts.sh RUN COMMIT OUTDIR [BUILD]
# Reads BUILD (default build/) after make signoff, make release and make check-handoff-cases,
# and fails on any report that is missing, so that an excerpt is never written from half a run.
set -euo pipefail

run=$1
commit=$2
out=$3
build=${4:-build}
levels="stats_lane concentrator"
own_checks="check-sdc check-floorplan check-scan check-gating-routed check-latency-routed check-scan-shift check-xprop
check-power check-ir check-power-150 check-ir-150 check-flat-timing check-clock check-lef-pins check-spares lec-top"
mkdir -p "$out"

need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "release_excerpts: missing $file" >&2
      exit 1
    fi
  done
}

header() {
  echo "Run $run (commit $commit): $1"
  echo "Written by scripts/release_excerpts.sh from the run's build folder."
}

# The project's own lines of a check's log: without the layout and equivalence tools' own
# messages and error wrappers, and without make's, which tools/ keeps apart
tool_lines_out() {
  grep -v -E '^(Verdict: |Error: |\[(INFO|WARNING|ERROR) |make(\[[0-9]+\])?: )' || true
}

# The check lines and verdict of a sign-off log, without its progress lines
verdict_lines() {
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SKIP) |^        (note|error|fail|open)|^SIGNOFF ' "$1"
}

for level in $levels; do
  need "$build/signoff/$level.log" "$build/release/$level.log"
done
{
  header "make signoff, the check lines and verdict of each level's sign-off log"
  for level in $levels; do
    echo
    echo "== $level"
    verdict_lines "$build/signoff/$level.log"
  done
} > "$out/signoff.txt"

{
  header "make release, signoff run --release on each level"
  for level in $levels; do
    echo
    echo "== $level"
    verdict_lines "$build/release/$level.log"
  done
} > "$out/release.txt"

for check in $own_checks; do
  need "$build/signoff/$check.log"
done
{
  header "the own checks of make signoff, the last lines of each check's log"
  for check in $own_checks; do
    echo
    echo "== make $check"
    tool_lines_out < "$build/signoff/$check.log" | tail -n 8
  done
} > "$out/checks.txt"

need "$build/signoff/check-spares.log"
{
  header "make check-spares, the whole log but the tools' own lines"
  tool_lines_out < "$build/signoff/check-spares.log"
} > "$out/spares.txt"

# What each layout stage reported of the spares, from placement of the clusters to the end
{
  header "the spare report line of each layout stage, per level"
  for level in $levels; do
    echo
    echo "== $level"
    for log in $(ls "$build/$level"/*.log | sort -V); do
      grep '^spares:' "$log" | sed "s|^|$(basename "$log" .log): |" || true
    done
  done
} > "$out/spare_stages.txt"

need "$build/signoff/check-antenna-strict.log"
{
  header "make check-antenna-strict, run by make signoff beside the hand-off"
  tool_lines_out < "$build/signoff/check-antenna-strict.log"
} > "$out/antenna_strict.txt"
need "$build/handoff/checks/summary.txt" "$build/handoff/power/summary.txt"
{
  header "build/handoff/checks/summary.txt"
  cat "$build/handoff/checks/summary.txt"
} > "$out/handoff_checks.txt"
need "$build/handoff/power150/summary.txt"
{
  header "build/handoff/power/summary.txt (133 MHz)"
  cat "$build/handoff/power/summary.txt"
  echo
  header "build/handoff/power150/summary.txt (150 MHz)"
  cat "$build/handoff/power150/summary.txt"
} > "$out/power_summary.txt"

# Each spoiled hand-off view and the verdict of the check that it must fail
cases=$(ls tests/cases/handoff/*.sed)
{
  header "make check-handoff-cases, the verdict of each spoiled view's check"
  for case in $cases; do
    name=$(basename "$case" .sed)
    check=$(sed -n 's/^# check //p' "$case")
    report="$build/handoff_cases/$name/checks/$check.rpt"
    need "$report"
    echo "$name, $check: $(grep -h '^\(PASS\|FAIL\): ' "$report" | tail -n 1)"
  done
} > "$out/handoff_cases.txt"

echo "release_excerpts: $(ls "$out" | wc -l) files in $out"
