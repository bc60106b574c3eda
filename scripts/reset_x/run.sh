#!/usr/bin/env bash
# Four-state reset check of the top level
set -u
cd "$(dirname "$0")/../.."

out=${RESET_X_OUT:-build/ownchecks/reset_x}
log=$out/reset_x.log
mkdir -p "$out"

# Collect the RTL, the memory and clock gate models and the bench
sources=(-f rtl/common/files.f -f rtl/channel/files.f -f rtl/top/solver_files.f -f rtl/top/files.f
  -f tb/models/sram.f scripts/reset_x/reset_x_tb.sv)
for list in rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f rtl/top/files.f tb/models/sram.f; do
  [ -f "$list" ] || { echo "reset-x: missing $list"; echo "RESET-X FAIL"; exit 1; }
done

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
