#!/bin/bash
# Machine load around a sign-off run
# Usage: machine_load.sh LOG JOBS command...
# Waits until the machine has JOBS cores free (the one-minute load plus JOBS within nproc), at most LOAD_WAIT
# seconds, then runs the command while it samples the load every five seconds into LOG, and prints the largest and
# mean load and the running threads against the cores. The command's exit status is the script's.
set -u
log=$1
jobs=$2
shift 2
cores=$(nproc)
wait_limit=${LOAD_WAIT:-1800}
mkdir -p "$(dirname "$log")"

# Read the one-minute load and the threads that run now
load_now() {
  cut -d' ' -f1 /proc/loadavg
}
running_now() {
  ps -eLo stat= | grep -c '^R'
}

# Wait for the sign-off's cores
waited=0
while awk -v load="$(load_now)" -v jobs="$jobs" -v cores="$cores" 'BEGIN { exit !(load + jobs > cores) }'; do
  if [ "$waited" -ge "$wait_limit" ]; then
    echo "load: still $(load_now) after ${waited} s, starting with $jobs jobs on $cores cores anyway"
    break
  fi
  sleep 10
  waited=$((waited + 10))
done
echo "load: $(load_now) at the start, after ${waited} s of waiting, $jobs jobs on $cores cores"

# Sample while the command runs
: > "$log"
(
  while true; do
    echo "$(date +%s) $(load_now) $(running_now)" >> "$log"
    sleep 5
  done
) &
sampler=$!
"$@"
status=$?
kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null
awk -v cores="$cores" '{ n++; sum += $2; if ($2 > top) top = $2; if ($3 > run) run = $3 }
  END { if (n) printf "load: %d samples, one-minute load at most %.2f, mean %.2f, at most %d threads running, on %d cores\n", n, top, sum / n, run, cores }' "$log"
exit $status
