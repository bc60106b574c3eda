#!/usr/bin/env bash
# Four-state simulation run
set -u

if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh LOG TOP [--netlist] ARGUMENTS..." >&2
  exit 2
fi
log=$1
top=$2
shift 2

# Turn off the cells' specify blocks in a netlist, which hold only zero delays and timing checks
options=()
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi

threads=${THREADS:-4}
seed=${SIMULATION_SEED:-1}
mkdir -p "$(dirname "$log")"

# Compile and run, every variable and memory starting at X
echo "simulation: $top into $log"
poppy sim --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "$threads" \
  "${options[@]}" "$@" > "$log" 2>&1
status=$?
echo "simulation: exit status $status"
exit $status
