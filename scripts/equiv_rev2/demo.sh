#!/usr/bin/env bash
# Overlay proof on bad copies of revision 2
set -u
cd "$(dirname "$0")/../.."

out=build/equiv_rev2/demo
rm -rf "$out"
mkdir -p "$out"

# Each case: a patch over revision 2 and the reg_rdata bits that its counterexample may name
cases=(
  "id_select 1 0"
  "status_ready 9"
)

# Run the cases side by side, one proof each
for case in "${cases[@]}"; do
  read -r variant bits <<< "$case"
  patch=scripts/equiv_rev2/demo/$variant.patch
  [ "${bits// /}" = "$bits" ] && noun=bit || noun=bits
  echo "equiv-rev2-demo: $variant ($(head -1 "$patch")), expecting FAILED in reg_rdata $noun $bits"
  scripts/equiv_rev2/run.sh --patch "$patch" --only overlay --out "$out/$variant" > "$out/$variant.log" 2>&1 &
done
wait

# Compare each verdict and the bits of its counterexample
result=0
for case in "${cases[@]}"; do
  read -r variant bits <<< "$case"
  pattern=${bits// /|}
  example=$out/$variant/overlay/counterexample.txt
  grep -E "^equiv-rev2: overlay( [A-Z]+ in|: .* differs? )" "$out/$variant.log" | sed "s/^equiv-rev2:/equiv-rev2-demo: $variant:/"
  verdict=$(awk '$2 == "overlay" && $3 ~ /^(PROVED|FAILED|UNDECIDED)$/ { print $3 }' "$out/$variant.log")
  if [ "$verdict" != FAILED ]; then
    echo "equiv-rev2-demo: $variant gave ${verdict:-no verdict}, not FAILED"
    result=1
  elif ! grep -qE "^reg_rdata bits?( ($pattern))+ differs? " "$example"; then
    echo "equiv-rev2-demo: $variant failed without naming reg_rdata bits $bits"
    result=1
  fi
  [ -s "$example" ] && sed 's/^/  /' "$example"
done

if [ $result -eq 0 ]; then
  echo "EQUIV-REV2-DEMO PASS"
else
  echo "EQUIV-REV2-DEMO FAIL"
fi
exit $result
