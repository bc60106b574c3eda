#!/bin/sh
# Equivalence of a netlist against the RTL
# usage: eqcheck.sh WORK NETLIST STAGES
# EQ_TOP, EQ_LIBS, EQ_FILELISTS, EQ_CLOCKS, EQ_RESETS, EQ_CONSTANTS, EQ_DROP_PORTS,
# EQ_THREADS and EQ_BUDGET come from tools.mk.
set -e
tools=$(dirname "$0")
work=$(realpath -m "$1")
netlist=$2
stages=$3

# Lay out the inputs one folder below a real working folder
echo "eqcheck: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
lists=""
for list in $EQ_FILELISTS; do lists="$lists -f $list"; done
drops=""
for port in $EQ_DROP_PORTS; do drops="$drops --remove-port $port"; done

# Write the reference from the RTL, without the scan outputs
echo "eqcheck: writing the reference"
gatesyn ref --top "$EQ_TOP" $libs $drops --threads "$EQ_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $lists \
  > "$work/reference.log" 2>&1

# Take the same ports off a copy of the netlist
tclsh "$tools/drop_ports.tcl" "$netlist" "$work/in/netlist.v" $EQ_DROP_PORTS

# Fill in the job
liberty=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
clocks=$(echo $EQ_CLOCKS | sed 's/ /, /g')
resets=$(echo $EQ_RESETS | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')
constants=$(echo $EQ_CONSTANTS | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')
sed -e "s|@TOP@|$EQ_TOP|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@RESETS@|$resets|" -e "s|@RESET_CYCLES@|${EQ_RESET_CYCLES:-4}|" -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$EQ_THREADS|" -e "s|@BUDGET@|$EQ_BUDGET|" \
    "$tools/eqcheck_job.yaml" > "$work/job.yaml"

# Prove; only exit 0 passes
echo "eqcheck: proving $netlist"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "eqcheck: exit $status"
exit $status
