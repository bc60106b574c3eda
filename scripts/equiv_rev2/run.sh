#!/usr/bin/env bash
# Equivalence of revision 2 with revision 1 and its overlay
set -u
cd "$(dirname "$0")/../.."
repo=$PWD
here=$repo/scripts/equiv_rev2
cell_model=$repo/scripts/equiv_seq/sg13g2_slgcp_1.sv
miter_script=$repo/scripts/equiv_seq/miter.py

out=build/equiv_rev2
patches=(eco/rev2/rtl.patch)
runs="overlay bare"
budget=300
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patches+=("$2"); shift 2 ;;
    --only) runs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    *) echo "equiv-rev2: unknown option $1"; echo "EQUIV-REV2 FAIL"; exit 2 ;;
  esac
done
[ -n "$runs" ] || { echo "equiv-rev2: no proof to run"; echo "EQUIV-REV2 FAIL"; exit 2; }
mkdir -p "$out"
out=$(realpath "$out")
start_all=$(date +%s)

give_up() {
  echo "equiv-rev2: $1"
  echo "EQUIV-REV2 FAIL"
  exit 1
}

# Patch a copy of the RTL
rev2=$out/rev2
eco/rev2/apply.sh "$rev2" "${patches[@]}" | sed 's/^/equiv-rev2: /'
[ -d "$rev2/rtl" ] || give_up "no patched copy"

# Check that the boxed partitions read the same sources on both sides
# A box stands for the same module on both sides only if its sources match, so a changed file under these lists
# stops the run.
file_lists=(rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f rtl/top/files.f)
boxed_lists=(rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f)
checked=0
for file in "${file_lists[@]}" $(cat "${boxed_lists[@]}"); do
  cmp -s "$file" "$rev2/$file" || give_up "$file differs in revision 2, so iqe_channel and solver cannot be boxed"
  checked=$((checked + 1))
done
echo "equiv-rev2: $checked files under iqe_channel, solver and the file lists are the same in both revisions"

# Elaborate and flatten one revision, with the partitions and macros as boxes
# $1: source root, $2: RTLIL file, $3: name of the top module in it
macro_libs=$(cat $(cat rtl/common/files.f) | grep -oE "RM_IHPSG13_[A-Za-z0-9_]+" | sort -u \
  | sed "s#.*#$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/&_typ_1p20V_25C.lib#")
prepare() {
  local root=$1 rtlil=$2 top=$3 log=$2.log
  local commands="" library list
  for library in $macro_libs; do
    [ -f "$library" ] || { echo "equiv-rev2: no Liberty file $library"; return 1; }
    commands+="read_liberty -lib $library; "
  done
  commands+="read_slang -j 1 --ignore-assertions"
  for list in "${file_lists[@]}"; do commands+=" -f $list"; done
  commands+=" $cell_model --top sorgue_iqe --blackboxed-module iqe_channel --blackboxed-module solver; "
  commands+="hierarchy -top sorgue_iqe; proc; memory -nomap; memory_map; flatten; "
  commands+="select -set boxes t:RM_IHPSG13_* t:iqe_channel t:solver; expose -evert @boxes; "
  commands+="rename sorgue_iqe $top; write_rtlil $rtlil"
  (cd "$root" && yosys -q -l "$log" -p "$commands") > /dev/null 2>&1 \
    || { grep -E "ERROR|error:" "$log" | head -5; return 1; }
}

echo "equiv-rev2: elaborating revision 1 from rtl and revision 2 from $rev2/rtl"
prepare "$repo" "$out/rev1.il" old_sorgue_iqe || give_up "revision 1 does not elaborate"
prepare "$rev2" "$out/rev2.il" sorgue_iqe || give_up "revision 2 does not elaborate"

# Prove one pair of sides
# $1: run name, overlay or bare
prove() {
  local run=$1 work=$out/$1 start detail verdict status
  start=$(date +%s)
  rm -rf "$work"
  mkdir -p "$work"
  cp "$out/rev2.il" "$work/new.il"
  status=ok

  # Put the overlay on revision 1, or take it bare
  if [ "$run" = overlay ]; then
    cp "$out/rev1.il" "$work/rev1.il"
    EQUIV_WORK=$work EQUIV_TOP=old_sorgue_iqe EQUIV_OVERLAY=$here/overlay.sv \
      yosys -q -l "$work/overlay.log" -y "$here/overlay.py" > "$work/overlay.out" 2>&1 || status=overlay
    grep "^equiv-rev2:" "$work/overlay.out"
  else
    cp "$out/rev1.il" "$work/old.il"
  fi

  # Build the miter with the sequential check's model
  if [ $status = ok ]; then
    EQUIV_WORK=$work EQUIV_MODULE=sorgue_iqe EQUIV_NAME=$run \
      yosys -q -l "$work/miter.log" -y "$miter_script" > "$work/miter.out" 2>&1 || status=miter
    sed -n -e 's/ frozen and / revision 1 and /' -e 's/^equiv-seq: /equiv-rev2: /p' "$work/miter.out"
    [ -f "$work/miter.il" ] || status=miter
  fi

  # Write the miter as an and-inverter graph
  if [ $status = ok ]; then
    yosys -q -l "$work/model.log" -p "read_rtlil $work/miter.il; hierarchy -top miter; flatten; \
      setundef -undriven -anyseq; opt -full; techmap; opt -fast; memory_map -formal; simplemap; dffunmap; \
      aigmap; opt_clean; write_aiger -zinit -map $work/model.aim $work/model.aig" > /dev/null 2>&1 || status=model
  fi

  # Prove within the budget
  verdict=UNDECIDED
  detail=""
  if [ $status = ok ]; then
    echo "equiv-rev2: $run: proving, budget $budget s"
    timeout "$budget" yosys-abc -c "read_aiger $work/model.aig; fold; strash; print_stats; \
      dprove -v -T $budget" > "$work/prove.log" 2>&1
    if grep -q "Networks are equivalent" "$work/prove.log"; then
      verdict=PROVED
      frame=$(grep -oE "Invariant F\[[0-9]+\]" "$work/prove.log" | tail -1 | grep -oE "[0-9]+")
      depth=$(grep -oE "K-step \(K= *[0-9]+" "$work/prove.log" | tail -1 | grep -oE "[0-9]+$")
      if [ -n "$frame" ]; then
        detail=", pdr invariant at frame $frame"
      else
        detail=", induction${depth:+ at depth $depth}"
      fi
    elif grep -q "Networks are not equivalent" "$work/prove.log"; then
      verdict=FAILED
    else
      detail=", no answer within $budget s"
    fi
  else
    detail=", $status step failed"
  fi

  # Find a trace and replay it with z3
  # A bounded search finds a short trace in seconds, and pdr takes over when it finds none.
  if [ $verdict = FAILED ]; then
    echo "equiv-rev2: $run: not equal, looking for a trace"
    for search in "bmc|abc bmc3" "prove|abc pdr"; do
      IFS='|' read -r mode engine <<< "$search"
      cat > "$work/trace_$mode.sby" <<EOF
[options]
mode $mode
depth 40
timeout $budget
aigsmt z3

[engines]
$engine

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
EOF
      sby -f -j 1 "$work/trace_$mode.sby" > "$work/trace_$mode.log" 2>&1
      trace_status=$(awk '{ print $1 }' "$work/trace_$mode/status" 2>/dev/null)
      vcd=$work/trace_$mode/engine_0/trace.vcd
      [ "$trace_status" = FAIL ] && [ -f "$vcd" ] && break
      [ "$mode" = bmc ] && echo "equiv-rev2: $run: no trace within 40 steps, trying pdr"
    done
    if [ "$trace_status" = FAIL ] && [ -f "$vcd" ]; then
      python3 "$here/trace.py" "$vcd" > "$work/counterexample.txt"
      grep -E " differs? " "$work/counterexample.txt" | sed "s/^/equiv-rev2: $run: /"
      detail=", $(grep -cE "^ +[0-9]+ " "$work/counterexample.txt") steps in $vcd"
    elif [ "$trace_status" = PASS ]; then
      verdict=UNDECIDED
      detail=", dprove found a difference that pdr proves absent"
    else
      verdict=UNDECIDED
      detail=", no trace found"
    fi
  fi

  echo "equiv-rev2: $run $verdict in $(( $(date +%s) - start )) s$detail" | tee "$work/verdict.txt"
}

# Run the proofs side by side, one thread each
for run in $runs; do
  prove "$run" &
done
wait

# Judge
# The overlay proof must pass. The bare proof must fail on reg_rdata alone, in bits that the overlay replaces, so
# that the overlay is known to carry the whole change.
result=0
verdict_of() { awk -v run="$1" '$2 == run { print $3 }' "$out/$1/verdict.txt" 2>/dev/null; }
for run in $runs; do
  verdict=$(verdict_of "$run")
  case $run in
    overlay)
      if [ "$verdict" = PROVED ]; then
        echo "equiv-rev2: revision 2 equals revision 1 with the overlay"
      else
        echo "equiv-rev2: the overlay proof gave ${verdict:-no verdict}, not PROVED"
        result=1
      fi
      ;;
    bare)
      example=$out/bare/counterexample.txt
      if [ "$verdict" != FAILED ]; then
        echo "equiv-rev2: the bare proof gave ${verdict:-no verdict}, not FAILED"
        result=1
      elif ! grep -qE "^reg_rdata bits? [0-9 ]+ differs? " "$example"; then
        echo "equiv-rev2: the bare proof failed without naming reg_rdata bits"
        result=1
      elif grep -E " differs? " "$example" | grep -qvE "^reg_rdata bits?( (9|1|0))+ differs? "; then
        echo "equiv-rev2: the bare proof failed on other outputs or bits:"
        grep -E " differs? " "$example" | sed 's/^/  /'
        result=1
      else
        echo "equiv-rev2: revision 2 differs from bare revision 1 in reg_rdata, as it must"
      fi
      ;;
    *)
      echo "equiv-rev2: unknown run $run"
      result=1
      ;;
  esac
done

echo "equiv-rev2: finished in $(( $(date +%s) - start_all )) s"
if [ $result -eq 0 ]; then
  echo "EQUIV-REV2 PASS"
else
  echo "EQUIV-REV2 FAIL"
fi
exit $result
