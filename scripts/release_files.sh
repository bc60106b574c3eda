#!/bin/bash
# Released files against their checksums
set -u

# Compare every file of a checksum list, under a root folder, with its checksum
compare() {
  local list=$1 root=$2 count=0 faults=0
  [ -f "$list" ] || { echo "release files: no list $list"; return 1; }
  while read -r sum path; do
    [ -z "$sum" ] && continue
    case $sum in \#*) continue ;; esac
    count=$((count + 1))
    if [ ! -f "$root/$path" ]; then
      echo "release files: MISSING $path"
      faults=$((faults + 1))
    elif [ "$(sha256sum < "$root/$path" | cut -d' ' -f1)" != "$sum" ]; then
      echo "release files: CHANGED $path"
      faults=$((faults + 1))
    else
      echo "release files: same $path"
    fi
  done < "$list"
  if [ $count -eq 0 ]; then
    echo "release files: $list lists no file"
    return 1
  fi
  echo "release files: $count files compared, $faults missing or changed"
  [ $faults -eq 0 ]
}

# Run the comparison on a scratch copy, once as it is and once with one byte changed
self_test() {
  local scratch
  scratch=$(mktemp -d)
  mkdir -p "$scratch/build"
  printf 'DESIGN sorgue_iqe ;\nEND DESIGN\n' > "$scratch/build/eco.def"
  printf '# checksums of the scratch copy\n%s  build/eco.def\n' "$(sha256sum < "$scratch/build/eco.def" | cut -d' ' -f1)" \
    > "$scratch/sums"
  compare "$scratch/sums" "$scratch" || { echo "release files: the unchanged copy failed"; rm -rf "$scratch"; return 1; }
  printf 'DESIGN sorgue_iqe ;\nEND DESIGN \n' > "$scratch/build/eco.def"
  if compare "$scratch/sums" "$scratch"; then
    echo "release files: the changed copy passed"
    rm -rf "$scratch"
    return 1
  fi
  echo "release files: the changed copy failed, as it must"
  rm -rf "$scratch"
}

if [ "${1:-}" = "--self-test" ]; then
  self_test
else
  compare "$1" "$2"
fi
