#!/usr/bin/env bash
# Four-state reset check of the top level
set -u
cd "$(dirname "$0")/../.."

out=${RESET_X_OUT:-build/ownchecks/reset_x}
log=$out/reset_x.log
mkdir -p "$out"

# Collect the RTL, the memory and clock gate models and the bench
# RESET_X_LISTS names a folder of file lists with paths from the project's root, as the revision patch step writes
# them (rtl/top/files.f as rtl_top_files.f), so that the check runs on patched copies of the RTL.
lists=(rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f rtl/top/files.f tb/models/sram.f)
if [ -n "${RESET_X_LISTS:-}" ]; then
  lists=("${lists[@]//\//_}")
  lists=("${lists[@]/#/$RESET_X_LISTS/}")
fi
sources=()
for list in "${lists[@]}"; do
  [ -f "$list" ] || { echo "reset-x: missing $list"; echo "RESET-X FAIL"; exit 1; }
  sources+=(-f "$list")
done
sources+=(scripts/reset_x/reset_x_tb.sv)
echo "reset-x: RTL by ${lists[*]}"

# Run from X, with any options given (+skip_reset=core or =sample to leave one reset out)
echo "reset-x: resets at 4 sample periods, from an unknown start"
tools/simulate.sh "$log" reset_x_tb "${sources[@]}" "$@"
status=$?

# Judge by the exit status and the bench's own verdict
grep -E "^\[.*\] (asserting|released|packet|reading)|ERROR|^reset-x:" "$log" | head -60
verdict=$(grep -E "^RESET-X (PASS|FAIL)$" "$log" | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = "RESET-X PASS" ]; then
  echo "RESET-X PASS"
  exit 0
fi
[ -n "$verdict" ] || tail -20 "$log"
echo "RESET-X FAIL (simulation exit $status, log $log)"
exit 1
