#!/bin/bash
# Steps in lanes, for continuous integration and the sign-off
# Each argument is a lane, "THREADS:step step ...". The lanes run side by side, each lane's steps one after the
# other, every step in a make call of its own with the lane's thread count. A step runs even when an earlier one of
# its lane failed. "@step" waits until that step of another lane has ended. Each step prints one line with its time
# and its log goes to LANES_LOGS (default build/ci/logs), with LANES_NAME (default ci) at the start of the line; the
# lines go to LANES_LOGS/steps.txt too. The last line counts the steps; any failed step fails the run. LANES_JOBS
# names the make variable that takes the lane's thread count as its job count (default CI_JOBS).
set -u
logs=${LANES_LOGS:-build/ci/logs}
name=${LANES_NAME:-ci}
jobs_variable=${LANES_JOBS:-CI_JOBS}
mkdir -p "$logs"
: > "$logs/steps.txt"
results=$(mktemp -d)

# Run one lane's steps and write each verdict to the results folder
run_lane() {
  local threads=${1%%:*} steps=${1#*:} step start verdict
  for step in $steps; do
    if [ "${step#@}" != "$step" ]; then
      while [ ! -e "$results/${step#@}" ]; do
        sleep 2
      done
      continue
    fi
    start=$(date +%s)
    if make --no-print-directory THREADS="$threads" "$jobs_variable=$threads" "$step" > "$logs/$step.log" 2>&1; then
      verdict=passed
    else
      verdict=FAILED
      tail -5 "$logs/$step.log" | sed "s/^/  $step: /"
    fi
    echo "$name: $step $verdict in $(( $(date +%s) - start )) s ($threads threads)" | tee -a "$logs/steps.txt"
    echo "$verdict" > "$results/$step"
  done
}

# Start every lane, then wait for all of them
for lane in "$@"; do
  run_lane "$lane" &
done
wait

passed=$(grep -l -x passed "$results"/* 2>/dev/null | wc -l)
failed=$(grep -L -x passed "$results"/* 2>/dev/null | wc -l)
expected=0
for lane in "$@"; do
  for step in ${lane#*:}; do
    [ "${step#@}" = "$step" ] && expected=$((expected + 1))
  done
done
rm -rf "$results"
echo "$passed passed, $failed failed" | tee -a "$logs/steps.txt"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
