#!/usr/bin/env bash
# Sorgue-IQE testbench runs in Verilator
set -u
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
build=$out/verilator
logs=$out/logs
mkdir -p "$build" "$logs"

# Runs, one plusargs entry a line, as the sign-off command takes them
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
rtl_lists=${RTL_LISTS:-"rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f rtl/top/files.f"}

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

file_args=()
for list in $rtl_lists; do
  file_args+=(-f "$list")
done

echo "building the bench into $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module sorgue_iqe_tb -Mdir "$build" -j 4 -o sorgue_iqe_tb \
     "${file_args[@]}" -f tb/models/sram.f -f tb/files.f > "$logs/build.log" 2>&1; then
  grep -E "%Error" "$logs/build.log" | head -20
  echo "build failed, see $logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/sorgue_iqe_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # The verdict is the last line that the simulator did not add itself
  last=$(grep -v -E '^- |^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %s  %d.%03d s\n' "$name" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000))
  if [ $verdict = FAIL ]; then
    grep -E 'ERROR|%Error' "$log" | head -5 | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'all runs: %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
