#!/usr/bin/env bash
# Sequential equivalence against the frozen RTL
set -u
cd "$(dirname "$0")/../.."
repo=$PWD
here=$repo/scripts/equiv_seq

frozen=481d2a8
list=scripts/equiv_seq/modules.txt
new_root=$repo
out=build/equiv_seq
file_lists=(rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f rtl/top/files.f)
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

while [ $# -gt 0 ]; do
  case $1 in
    --list) list=$2; shift 2 ;;
    --new) new_root=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "equiv-seq: unknown option $1"; exit 2 ;;
  esac
done
[ -f "$list" ] || { echo "equiv-seq: no list $list"; echo "EQUIV-SEQ FAIL"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
listed=$(sed 's/#.*//' "$list" | awk 'NF { print $1 }')
lists=()
for file_list in "${file_lists[@]}"; do lists+=(-f "$file_list"); done

# Read, elaborate and flatten one version, with boxed instances turned into pins
# $1: source root, $2: RTLIL file, $3: name of the top module in it, $4: log
prepare() {
  local root=$1 rtlil=$2 top=$3 log=$4
  local commands="" boxes="" library box
  for library in $macro_libs; do commands+="read_liberty -lib $library; "; done
  commands+="read_slang -j 1 --ignore-assertions ${lists[*]} $here/sg13g2_slgcp_1.sv --top $module ${parameters[*]} ${box_options[*]}; "
  commands+="hierarchy -top $module; proc; memory -nomap; memory_map; flatten; "
  for box in 'RM_IHPSG13_*' "${box_modules[@]}"; do boxes+=" t:$box"; done
  commands+="select -set boxes$boxes; expose -evert @boxes; rename $module $top; write_rtlil $rtlil"
  (cd "$root" && yosys -q -l "$log" -p "$commands") > /dev/null 2>&1 \
    || { grep -E "ERROR|error:" "$log" | head -5; return 1; }
}

# Tell whether a boxed module is proved in this run too or unchanged since the freeze
box_covered() {
  local box=$1 file
  echo "$listed" | grep -qx "$box" && return 0
  file=$(cd "$new_root" && grep -lE "^\s*module\s+$box\b" $(cat "${file_lists[@]}") 2>/dev/null | head -1)
  [ -n "$file" ] && [ -f "$work/old/$file" ] && cmp -s "$new_root/$file" "$work/old/$file"
}

proved=0; failed=0; undecided=0
summary=$out/summary.txt
: > "$summary"

# Read the list on its own descriptor, since the tools below read standard input
while read -r module options <&3; do
  module=${module%%#*}
  [ -n "$module" ] || continue
  name=$module
  budget=600
  clocks=""; resets=""; holds=""
  parameters=(); box_modules=(); box_options=()
  for option in ${options%%#*}; do
    case $option in
      name=*) name=${option#name=} ;;
      budget=*) budget=${option#budget=} ;;
      box=*) box_modules+=("${option#box=}"); box_options+=(--blackboxed-module "${option#box=}") ;;
      param=*) parameters+=(-G "${option#param=}") ;;
      clock=*) clocks+=" ${option#clock=}" ;;
      reset=*) resets+=" ${option#reset=}" ;;
      hold=*) holds+=" ${option#hold=}" ;;
      *) echo "equiv-seq: $module: unknown option $option"; echo "EQUIV-SEQ FAIL"; exit 2 ;;
    esac
  done
  work=$out/$name
  start=$(date +%s)
  status=ok
  rm -rf "$work"
  mkdir -p "$work/old"

  # Extract the frozen sources
  echo "equiv-seq: $name: sources of $frozen into $work/old"
  for file_list in "${file_lists[@]}"; do
    for file in "$file_list" $(git show "$frozen:$file_list"); do
      mkdir -p "$work/old/$(dirname "$file")"
      git show "$frozen:$file" > "$work/old/$file" || status=sources
    done
  done

  # Find the memory macros that either version names
  macros=$( (cd "$work/old" && cat $(cat "${file_lists[@]}"); cd "$new_root" && cat $(cat "${file_lists[@]}")) \
    2>/dev/null | grep -oE "RM_IHPSG13_[A-Za-z0-9_]+" | sort -u)
  macro_libs=""
  for macro in $macros; do
    library=$sram_libs/${macro}_typ_1p20V_25C.lib
    [ -f "$library" ] || { echo "equiv-seq: $name: no Liberty file for $macro"; status=sources; }
    macro_libs+=" $library"
  done

  # Elaborate both versions
  if [ $status = ok ]; then
    echo "equiv-seq: $name: elaborating both versions${box_modules[*]:+, boxing ${box_modules[*]}}"
    prepare "$work/old" "$work/old.il" "old_$module" "$work/old.log" \
      && prepare "$new_root" "$work/new.il" "$module" "$work/new.log" || status=elaboration
  fi

  # Every boxed module must be proved in this run too or be unchanged
  for box in "${box_modules[@]}"; do
    [ $status = ok ] || break
    box_covered "$box" || { echo "equiv-seq: $name: $box is boxed, changed and not listed"; status=box; }
  done

  # Build the miter
  # The model assumes that every clock is low and every reset asserted in the first step, and
  # leaves them free after it, with every other input (a new test_enable too) free in every
  # step and shared by both versions, except an input that the list holds at a value. Storage cells start at free values, the same for cells
  # of the same name. A flop takes the data of the step before its clock rises, and a reset
  # releasing in that step still holds it. A memory macro's read data change only at its
  # clock edge with the memory and read enables high.
  if [ $status = ok ]; then
    EQUIV_WORK=$work EQUIV_MODULE=$module EQUIV_NAME=$name EQUIV_CLOCKS=$clocks EQUIV_RESETS=$resets EQUIV_HOLDS=$holds \
      yosys -q -l "$work/miter.log" -y "$here/miter.py" > "$work/miter.out" 2>&1
    case $? in
      0) ;;
      2) status=options ;;
      3) status=interface ;;
      *) status=model ;;
    esac
    grep "^equiv-seq:" "$work/miter.out"
    [ $status != ok ] || [ -f "$work/miter.il" ] || status=model
  fi

  # Write the miter as an and-inverter graph
  if [ $status = ok ]; then
    yosys -q -l "$work/model.log" -p "read_rtlil $work/miter.il; hierarchy -top miter; flatten; \
      setundef -undriven -anyseq; opt -full; techmap; opt -fast; memory_map -formal; simplemap; dffunmap; \
      aigmap; opt_clean; write_aiger -zinit -map $work/model.aim $work/model.aig" > /dev/null 2>&1 || status=model
  fi

  # Prove within the budget
  # dprove merges the flops that induction shows equal and hands what is left to pdr.
  verdict=UNDECIDED
  detail=""
  if [ $status = ok ]; then
    echo "equiv-seq: $name: proving, budget $budget s"
    timeout "$budget" yosys-abc -c "read_aiger $work/model.aig; fold; strash; print_stats; \
      dprove -v -T $budget" > "$work/prove.log" 2>&1
    if grep -qE "Networks are equivalent|^UNSATISFIABLE" "$work/prove.log"; then
      verdict=PROVED
      frame=$(grep -oE "Invariant F\[[0-9]+\]" "$work/prove.log" | tail -1 | grep -oE "[0-9]+")
      depth=$(grep -oE "K-step \(K= *[0-9]+" "$work/prove.log" | tail -1 | grep -oE "[0-9]+$")
      if [ -n "$frame" ]; then
        detail=", pdr invariant at frame $frame"
      elif grep -q "^UNSATISFIABLE" "$work/prove.log"; then
        detail=", combinational"
      else
        detail=", induction${depth:+ at depth $depth}"
      fi
    elif grep -qiE "Networks are not equivalent|^SATISFIABLE" "$work/prove.log"; then
      verdict=FAILED
    else
      detail=", no answer within $budget s"
    fi
  fi

  # Find a trace with pdr and replay it with z3
  if [ $verdict = FAILED ]; then
    cat > "$work/trace.sby" <<EOF
[options]
mode prove
timeout $budget
aigsmt z3

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
EOF
    echo "equiv-seq: $name: not equal, looking for a trace"
    sby -f -j 1 "$work/trace.sby" > "$work/trace.log" 2>&1
    vcd=$work/trace/engine_0/trace.vcd
    trace_status=$(awk '{ print $1 }' "$work/trace/status" 2>/dev/null)
    if [ "$trace_status" = FAIL ] && [ -f "$vcd" ]; then
      python3 "$here/trace.py" "$vcd" > "$work/counterexample.txt"
      grep " differs " "$work/counterexample.txt" | sed "s/^/equiv-seq: $name: /"
      detail=", $(grep -cE "^ +[0-9]+ " "$work/counterexample.txt") steps in $vcd"
    elif [ "$trace_status" = PASS ]; then
      verdict=UNDECIDED
      detail=", dprove found a difference that pdr proves absent"
    else
      detail=", no trace found"
    fi
  fi

  # Judge
  case $status in
    ok) ;;
    interface) verdict=FAILED; detail=", interfaces differ" ;;
    box) detail=", a boxed module is not proved" ;;
    *) detail=", $status failed" ;;
  esac
  line="equiv-seq: $name $verdict in $(( $(date +%s) - start )) s$detail"
  echo "$line"
  echo "$line" >> "$summary"
  case $verdict in
    PROVED) proved=$((proved + 1)) ;;
    FAILED) failed=$((failed + 1)) ;;
    *) undecided=$((undecided + 1)) ;;
  esac
done 3< "$list"

[ $((proved + failed + undecided)) -gt 0 ] || echo "equiv-seq: $list lists no module, so nothing was proved"
echo "equiv-seq: $proved proved, $failed failed, $undecided undecided" | tee -a "$summary"
if [ $failed -eq 0 ] && [ $undecided -eq 0 ]; then
  echo "EQUIV-SEQ PASS"
  exit 0
fi
echo "EQUIV-SEQ FAIL"
exit 1
