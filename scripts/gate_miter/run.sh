#!/usr/bin/env bash
# Proof that a statistics pipeline's gate test enable does not change what is read
# The pipeline's outputs are compared with those of a copy whose clock gates take the inverted test enable: the valid
# bit in every step and the data while valid, unbounded by property-directed reachability. A second run gives the
# copy one input bit inverted, which must fail.
set -u
cd "$(dirname "$0")/../.."
out=${GATE_MITER_OUT:-build/gate_miter}
mkdir -p "$out"
out=$(realpath "$out")
here=$PWD/scripts/gate_miter

# Write the proof of one comparison
# $1: run name, $2: 1 to invert one input bit of the copy
write_sby() {
  cat > "$out/$1.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal sg13g2_slgcp_1.sv iqe_clock_gate.sv stat_pipe.sv stat_pipe_gate_miter.sv
chparam -set BREAK_COPY $2 stat_pipe_gate_miter
prep -top stat_pipe_gate_miter

[files]
$PWD/scripts/equiv_seq/sg13g2_slgcp_1.sv
$PWD/rtl/common/iqe_clock_gate.sv
$PWD/rtl/top/stat_pipe.sv
$here/stat_pipe_gate_miter.sv
SBY
}

failed=0
for run in read:0 broken:1; do
  name=${run%%:*}
  broken=${run##*:}
  write_sby "$name" "$broken"
  echo "gate-miter: $name, $([ "$broken" = 1 ] && echo "the copy with one input bit inverted, which must fail" || echo "the copy as it is")"
  (cd "$out" && sby -f -j 1 "$name.sby" > "$name.log" 2>&1)
  verdict=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|ERROR)" "$out/$name.log" | tail -1 | sed 's/DONE (//')
  echo "gate-miter: $name ${verdict:-no verdict}, log $out/$name.log"
  case $name:$verdict in
    read:PASS|broken:FAIL) ;;
    *) failed=1 ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "GATE-MITER PASS"
else
  echo "GATE-MITER FAIL"
  exit 1
fi
