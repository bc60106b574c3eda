#!/usr/bin/env bash
# Apply revision patches to copies of the sources
# Usage: apply.sh OUT PATCH...
# OUT gets fresh copies of rtl/ and tb/, and the patches are applied to them with no fuzz. OUT/lists gets each
# file list of the copies with its paths from the project's root, and OUT/tests links to the test inputs, so
# that the copied testbench runs from OUT. A patch that leaves a reject, needs fuzz, applies at an offset or looks
# reversed fails the whole step, and OUT is then removed.
set -u
cd "$(dirname "$0")/../.."

out=$1
shift
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out/"

fail() {
  echo "patch: $1"
  rm -rf "$out"
  exit 1
}

# Try each patch first, then apply it
for patch in "$@"; do
  [ -f "$patch" ] || fail "no $patch"
  echo "patch: applying $patch to $out"
  for pass in check apply; do
    if [ $pass = check ]; then
      dry=--dry-run
    else
      dry=
    fi
    log=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- $dry \
      < "$patch" 2>&1)
    status=$?
    if [ $status -ne 0 ]; then
      echo "$log" | sed 's/^/  /'
      fail "$patch does not apply ($pass, exit $status)"
    fi
    if echo "$log" | grep -q -E -i "offset|fuzz|reversed|already applied|reject|malformed"; then
      echo "$log" | sed 's/^/  /'
      fail "$patch applies only with an offset, fuzz or reversal"
    fi
  done
  echo "$log" | sed 's/^/  /'
done

# Write the file lists from the project's root and link the test inputs
mkdir -p "$out/lists"
for list in $(cd "$out" && find rtl tb -name '*.f'); do
  sed -E "s#^(rtl|tb)/#$out/\\1/#" "$out/$list" > "$out/lists/$(echo "$list" | tr / _)"
done
ln -s "$(pwd)/tests" "$out/tests"
echo "patch: $# patches applied, copies in $out"
