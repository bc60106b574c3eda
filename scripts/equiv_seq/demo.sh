#!/usr/bin/env bash
# Sequential equivalence on good and bad clock gates of stat_port
set -u
cd "$(dirname "$0")/../.."

out=build/equiv_seq/demo
rm -rf "$out"
mkdir -p "$out"
echo "stat_port" > "$out/modules.txt"

# Each case: a version of stat_port and the verdict that it must get
cases=(
  "gated PROVED"
  "wrong FAILED"
  "missing FAILED"
)
result=0
for case in "${cases[@]}"; do
  read -r variant expected <<< "$case"
  tree=$out/$variant

  # Copy the working RTL and put the variant in place of stat_port
  mkdir -p "$tree"
  cp -r rtl "$tree/"
  cp "scripts/equiv_seq/demo/stat_port_$variant.sv" "$tree/rtl/channel/stat_port.sv"
  echo "equiv-seq-demo: $variant ($(sed -n 1p "$tree/rtl/channel/stat_port.sv" | sed 's|^// ||')), expecting $expected"

  # Run the check on the copy and compare its verdict
  scripts/equiv_seq/run.sh --new "$tree" --list "$out/modules.txt" --out "$tree/out" > "$tree/run.log" 2>&1
  grep -E "^equiv-seq: stat_port( [A-Z]+ in|: .* differs)" "$tree/run.log"
  verdict=$(awk '$2 == "stat_port" && $3 ~ /^(PROVED|FAILED|UNDECIDED)$/ { print $3 }' "$tree/run.log")
  if [ "$verdict" != "$expected" ]; then
    echo "equiv-seq-demo: $variant gave ${verdict:-no verdict}, not $expected"
    result=1
  elif [ "$expected" = FAILED ] && [ ! -s "$tree/out/stat_port/counterexample.txt" ]; then
    echo "equiv-seq-demo: $variant failed without a counterexample"
    result=1
  fi
  [ "$expected" = FAILED ] && [ -s "$tree/out/stat_port/counterexample.txt" ] \
    && sed 's/^/  /' "$tree/out/stat_port/counterexample.txt"
done

if [ $result -eq 0 ]; then
  echo "EQUIV-SEQ-DEMO PASS"
else
  echo "EQUIV-SEQ-DEMO FAIL"
fi
exit $result
