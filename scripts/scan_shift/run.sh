#!/usr/bin/env bash
# Scan shift simulation of a level's netlist
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/scan_shift/run.sh top|channel|flat [--netlist FILE] [--chains FILE]
  [--channel-netlist FILE] [--channel-chains FILE] [--out DIR]"
level=$1
shift
case $level in
  top) block=sorgue_iqe ;;
  channel) block=iqe_channel ;;
  flat) block=sorgue_iqe ;;
  *) fail "unknown level $level" ;;
esac
netlist=build/$block/global/$block.v
chains=build/$block/global/chains.txt
channel_netlist=build/iqe_channel/global/iqe_channel.v
channel_chains=build/iqe_channel/global/chains.txt
out=build/ownchecks/scan_$level
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --channel-netlist) channel_netlist=$2; shift 2 ;;
    --channel-chains) channel_chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
mkdir -p "$out"

# Chain count and first scan bit of a level, from its scan settings
setting() {
  awk -v name="$2" '$1 == "set" && $2 == name { print $3 }' "flow/$1/scan.tcl"
}

# Write "bit length" for each chain of a chain report, checking that every chain is there once. A chain line
# names its ports (scan_in[K] scan_out[K]), or else chain N uses bit first_bit + N. offset moves every bit.
chain_lengths() {
  local report=$1 first_bit=$2 count=$3 offset=$4
  awk -v first="$first_bit" -v count="$count" -v offset="$offset" -v report="$report" '
    function complain(text) { print "scan: " text > "/dev/stderr"; bad = 1 }
    $1 == "chain" && $3 == "lockup" && NF == 7 { next }
    $1 == "chain" && $3 == "ports" && $6 == "length" && $8 == "first" && $10 == "last" && NF == 11 {
      if (match($4, /^scan_in\[[0-9]+\]$/) == 0 || match($5, /^scan_out\[[0-9]+\]$/) == 0) {
        complain("ports of chain " $2 " in " report " are not scan_in[K] and scan_out[K]"); next
      }
      input = $4; output = $5
      gsub(/[^0-9]/, "", input); gsub(/[^0-9]/, "", output)
      if (input != output) complain("chain " $2 " of " report " runs from bit " input " to bit " output)
      bit_of[$2] = input; length_of[$2] = $7; seen[$2]++
      next
    }
    $1 == "chain" && $3 == "length" && $5 == "first" && $7 == "last" && NF == 8 {
      bit_of[$2] = first + $2; length_of[$2] = $4; seen[$2]++
      next
    }
    { complain("unparsed line " NR " of " report ": " $0) }
    END {
      for (chain = 0; chain < count; chain++) {
        if (!(chain in seen)) complain("chain " chain " missing from " report)
        else if (seen[chain] > 1) complain("chain " chain " more than once in " report)
        else print offset + bit_of[chain], length_of[chain]
      }
      if (length(seen) != count) complain(length(seen) " chains in " report ", expected " count)
      exit bad
    }' "$report"
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"
if [ "$level" = flat ]; then
  [ -f "$channel_netlist" ] || fail "no channel netlist $channel_netlist"
  [ -f "$channel_chains" ] || fail "no channel chain report $channel_chains"
fi

# Expected length of every chain of the level
count=$(setting "$block" chain_count)
first_bit=$(setting "$block" chain_first_bit)
[ -n "$count" ] || fail "no chain_count in flow/$block/scan.tcl"
chain_lengths "$chains" "${first_bit:-0}" "$count" 0 > "$out/lengths.txt" || fail "cannot read $chains"
if [ "$level" = flat ]; then
  channel_count=$(setting iqe_channel chain_count)
  for channel in 0 1 2 3; do
    chain_lengths "$channel_chains" 0 "$channel_count" $((16 * channel)) >> "$out/lengths.txt" \
      || fail "cannot read $channel_chains"
  done
fi
echo "scan: $level level, $(wc -l < "$out/lengths.txt") chains from $chains"

# Give every flop and latch output 100 ps of delay in a copy of the kit's cell models. With zero delays a flop
# behind a clock gate or buffer takes the new value of the flop before it, and the chain loses a bit.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no cell models in $cells"
sed -E 's/^(\s*)(buf|not) \((Q|Q_N), /\1\2 #0.1 (\3, /' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
delayed=$(grep -c -E '^\s*(buf|not) #0.1 \(Q' "$out/sg13g2_stdcell.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in the cell models"
echo "scan: $delayed flop and latch outputs delayed in the cell models"

# File list: cells, memory models, the channel (netlist, or RTL when only the top's chains are shifted) and the bench
{
  echo "$cells/sg13g2_udp.v"
  echo "$out/sg13g2_stdcell.v"
  grep -v sg13g2_slgcp_1 tb/models/sram.f
  case $level in
    top) echo "-f rtl/common/files.f"; echo "-f rtl/channel/files.f" ;;
    flat) echo "$channel_netlist" ;;
  esac
  [ "$level" = channel ] || echo "$netlist"
  [ "$level" = channel ] && echo "$netlist"
  echo "scripts/scan_shift/scan_shift_tb.sv"
} > "$out/files.f"
defines=()
[ "$level" = channel ] && defines+=(+define+SCAN_LEVEL_CHANNEL)

# Shift
tools/simulate.sh "$out/scan.log" scan_shift_tb --netlist -f "$out/files.f" "${defines[@]}" \
  +chains="$out/lengths.txt"
status=$?
grep -E "^scan:|^scan_in" "$out/scan.log"
verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$out/scan.log" | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = "SCAN PASS" ]; then
  echo "SCAN PASS"
  exit 0
fi
[ -n "$verdict" ] || tail -20 "$out/scan.log"
echo "SCAN FAIL (simulation exit $status, log $out/scan.log)"
exit 1
