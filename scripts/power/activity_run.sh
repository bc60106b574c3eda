#!/usr/bin/env bash
# Activity of the workload's peak window
set -u
cd "$(dirname "$0")/../.."

out=${ACTIVITY_OUT:-build/power/activity}
build=$out/verilator
logs=$out/logs
python=${ACTIVITY_PYTHON:-python3}
period_ns=7.2727
began=$(date +%s)
mkdir -p "$build" "$logs" "$out/tree"

fail() {
  echo "activity: $1"
  echo "ACTIVITY FAIL"
  exit 1
}

# Take the sources as the bench does, then the probe. RTL_LISTS replaces the RTL file lists, as for tb/run.sh.
rtl_lists=${RTL_LISTS:-"rtl/common/files.f rtl/channel/files.f rtl/top/solver_files.f rtl/top/files.f"}
sources=()
for list in $rtl_lists tb/models/sram.f tb/files.f; do
  [ -f "$list" ] || fail "missing $list"
  sources+=(-f "$list")
done
sources+=(scripts/power/activity_probe.sv)
options=(--timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module sorgue_iqe_tb)

# Trace channel 0 and the top level's own units. The last line that matches a scope decides.
cat > "$build/trace_scopes.vlt" <<'EOF'
`verilator_config
tracing_off -scope "sorgue_iqe_tb*"
tracing_on -scope "sorgue_iqe_tb.dut*"
tracing_off -scope "sorgue_iqe_tb.dut.u_channel*"
tracing_on -scope "sorgue_iqe_tb.dut.u_channel0*"
EOF

echo "activity: building the bench with the probe into $build"
if ! verilator --binary --trace-vcd "${options[@]}" -Mdir "$build" -j 4 -o sorgue_iqe_tb \
     "$build/trace_scopes.vlt" "${sources[@]}" > "$logs/build.log" 2>&1; then
  grep -E "%Error" "$logs/build.log" | head -20
  fail "build failed, see $logs/build.log"
fi

echo "activity: writing the elaborated design into $out/tree"
if ! verilator --json-only "${options[@]}" -Mdir "$out/tree" "${sources[@]}" > "$logs/tree.log" 2>&1; then
  grep -E "%Error" "$logs/tree.log" | head -20
  fail "elaboration failed, see $logs/tree.log"
fi

# Run the workload and judge it as tb/run.sh does
run_workload() {
  local log=$1
  shift
  "$build/sorgue_iqe_tb" +test=workload +period_ns=$period_ns "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v -E '^- |^\s*$' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    grep -E 'ERROR|%Error' "$log" | head -5
    fail "the workload run did not pass (exit $status), see $log"
  fi
}

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -1
}

echo "activity: workload run for the peak window"
run_workload "$logs/plain.log"
start_ns=$(figure peak_start_ns "$logs/plain.log")
end_ns=$(figure peak_end_ns "$logs/plain.log")
if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
  fail "no FIGURE peak_start_ns or peak_end_ns line in $logs/plain.log"
fi
echo "activity: peak window from $start_ns to $end_ns ns"

echo "activity: workload run with the dump from $start_ns ns"
rm -f "$out/peak.vcd"
run_workload "$logs/dump.log" +activity_vcd="$out/peak.vcd" +activity_start_ns="$start_ns"
if [ "$(figure peak_start_ns "$logs/dump.log")" != "$start_ns" ] \
   || [ "$(figure peak_end_ns "$logs/dump.log")" != "$end_ns" ]; then
  fail "the peak window of the run with the dump differs from the first run's"
fi
[ -s "$out/peak.vcd" ] || fail "the run wrote no $out/peak.vcd"
echo "activity: dump of $(du -m "$out/peak.vcd" | cut -f1) MB"

# Add the synthesis register records that exist
records=()
for record in ${ACTIVITY_RECORDS:-}; do
  if [ -f "${record%:*}" ]; then
    records+=(--record "$record")
  else
    echo "activity: no register record ${record%:*}, so no kept bits from it"
  fi
done

# Name the clock gates of the frozen RTL, which the duty limit leaves alone
frozen_gates=$(git grep -h -o -E "iqe_clock_gate +u_[a-z_]+" 481d2a8 -- rtl | awk '{print $2}' | sort -u | tr '\n' ' ')
if [ -z "$frozen_gates" ]; then
  echo "activity: the frozen RTL (481d2a8) is not in this checkout's history"
  echo "ACTIVITY FAIL"
  exit 1
fi

echo "activity: counting with scripts/power/activity.py"
"$python" scripts/power/activity.py --tree "$out/tree/Vsorgue_iqe_tb.tree.json" --vcd "$out/peak.vcd" \
  --start-ns "$start_ns" --end-ns "$end_ns" --out "$out" --frozen-gates "$frozen_gates" "${records[@]}" || exit 1
echo "activity: done in $(( $(date +%s) - began )) s"
