#!/usr/bin/env bash
# Testbench runs in Poppy
set -u
cd "$(dirname "$0")/.."

logs=build/tb/poppy
mkdir -p "$logs"

runs=(
  "+test=workload"
  "+test=duty"
  "+test=mixed"
  "+test=lowlevel +seed=2"
  "+test=resets +seed=3"
  "+test=sweep_core"
  "+test=sweep_sample"
  "+test=tap_reset"
  "+test=readback"
  "+test=fullscale"
  "+test=registers"
  "+test=gates_open"
)
period_ns=7.2727
threads=${THREADS:-4}

# Select runs by test name
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for entry in "${runs[@]}"; do
      case " $entry " in *" +test=$name "*) selected+=("$entry") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  poppy sim -f rtl/common/files.f -f rtl/channel/files.f -f rtl/top/solver_files.f -f rtl/top/files.f \
    -f tb/models/sram.f -f tb/files.f --top sorgue_iqe_tb --timescale 1ns/1ps \
    --seed 1 --threads "$threads" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  last=$(grep -v -E '^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %s  %d.%03d s\n' "$name" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000))
  if [ $verdict = FAIL ]; then
    grep -E 'ERROR|rror' "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
