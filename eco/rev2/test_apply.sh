#!/usr/bin/env bash
# Patch step on patches that no longer apply
set -u
cd "$(dirname "$0")/../.."

work=build/sorgue_iqe_rev2/patch_test
rm -rf "$work"
mkdir -p "$work"

# Move the first hunk three lines down, as after an edit above it
awk 'done == 0 && /^@@ -[0-9]+,/ { split($2, old, ","); sub(/^-/, "", old[1]); $2 = "-" (old[1] + 3) "," old[2]; done = 1 } { print }' \
  eco/rev2/rtl.patch > "$work/shifted.patch"

# Change one line of context, as after an edit inside a hunk
sed '0,/^ *localparam logic \[31:0\] CAPABILITY_VALUE/s//  localparam logic [31:0] CAPABILITIES/' \
  eco/rev2/rtl.patch > "$work/stale.patch"

result=0
for case in shifted stale; do
  echo "patch-test: $case patch"
  if eco/rev2/apply.sh "$work/$case" "$work/$case.patch" > "$work/$case.log" 2>&1; then
    sed 's/^/  /' "$work/$case.log"
    echo "patch-test: the $case patch applied, and must not"
    result=1
  else
    grep "^patch:" "$work/$case.log" | tail -1 | sed 's/^/  /'
    [ -e "$work/$case" ] && { echo "patch-test: the $case patch left copies behind"; result=1; }
  fi
done

# Apply the project's patches
echo "patch-test: the project's patches"
if ! eco/rev2/apply.sh "$work/project" eco/rev2/rtl.patch eco/rev2/tb.patch > "$work/project.log" 2>&1; then
  sed 's/^/  /' "$work/project.log"
  echo "patch-test: the project's patches did not apply"
  result=1
fi

if [ $result -eq 0 ]; then
  echo "PATCH-TEST PASS"
else
  echo "PATCH-TEST FAIL"
fi
exit $result
