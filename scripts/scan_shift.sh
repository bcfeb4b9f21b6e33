#!/bin/bash
# Scan shift through every chain of a placed or final netlist
#   scan_shift.sh mir_slice NETLIST DB
#   scan_shift.sh mir_top NETLIST DB SLICE_NETLIST SLICE_DB
# A netlist given as - is written from its database.
# SCAN_SIM=icarus runs Icarus in place of Verilator.
set -uo pipefail

usage() {
  echo "usage: $0 mir_slice NETLIST DB | mir_top NETLIST DB SLICE_NETLIST SLICE_DB" >&2
  exit 2
}

fail() {
  echo "$*"
  echo "SCAN FAIL"
  exit 1
}

level=${1:-}
case $level in
  mir_slice) [ $# -eq 3 ] || usage ;;
  mir_top) [ $# -eq 5 ] || usage ;;
  *) usage ;;
esac

absolute() {
  if [ "$1" = - ]; then
    echo -
  else
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
  fi
}

root=$(cd "$(dirname "$0")/.." && pwd)
scan=$root/scripts/scan
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
netlist=$(absolute "$2")
db=$(absolute "$3")
slice_netlist=${4:+$(absolute "$4")}
slice_db=${5:+$(absolute "$5")}
work=$root/build/dft/scan/${level}_$(basename "$db" .odb)
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

for file in "$netlist" "$db" ${4:+"$slice_netlist" "$slice_db"}; do
  [ "$file" = - ] || [ -f "$file" ] || fail "missing $file"
done

# Netlists
netlist_of() {
  local source=$1
  if [ "$source" = - ]; then
    source=$work/$3.written
    SCAN_DB=$2 SCAN_NETLIST=$source openroad -no_init -exit "$scan/write_netlist.tcl" > "$3.log" 2>&1 \
      || fail "no netlist from $2, see $work/$3.log"
  fi
  sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$source" > "$3"
}
netlist_of "$netlist" "$db" netlist.v
[ "$level" = mir_top ] && netlist_of "$slice_netlist" "$slice_db" slice.v

# Chain order
trace() {
  SCAN_DB=$1 SCAN_CHAINS=$2 openroad -no_init -exit "$scan/chains.tcl" > "$2.log" 2>&1 && [ -s "$2" ] \
    || fail "chain trace of $1 failed, see $work/$2.log"
}
trace "$db" chains.txt
slice_chains=()
if [ "$level" = mir_top ]; then
  trace "$slice_db" slice_chains.txt
  slice_chains=(--slice-chains slice_chains.txt)
fi

# Kit models under RVT names
# Flop outputs get a 10 ps delay in this copy, so that a flop clocked a few deltas later through
# clock buffers or a clock gate still takes its neighbour's old value.
mkdir -p models
for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  sed -E 's/^(\s*buf) \((QN?), (int_fwire_IQN?)\);/\1 #(0.01) (\2, \3);/' "$model" > "models/$(basename "$model")"
done
cp "$kit/empty.v" models/
sources=(models/*.v "$root/rtl/models/fakeregfile_128x64.v" netlist.v)
[ "$level" = mir_top ] && sources+=(slice.v)

# Bench and simulation
python3 "$scan/shift.py" bench --level "$level" --netlist netlist.v --chains chains.txt "${slice_chains[@]}" \
  --bench scan_tb.v --expect expect.txt --log shift.log || fail "no bench for $db"
start=$SECONDS
case ${SCAN_SIM:-verilator} in
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module scan_tb \
      -Mdir obj -o scan_tb scan_tb.v "${sources[@]}" > compile.log 2>&1 || fail "compile failed, see $work/compile.log"
    echo "compiled in $((SECONDS - start)) s"
    start=$SECONDS
    obj/scan_tb > sim.log 2>&1 || fail "simulation failed, see $work/sim.log"
    ;;
  icarus)
    iverilog -g2012 -o scan_tb.vvp -s scan_tb scan_tb.v "${sources[@]}" > compile.log 2>&1 \
      || fail "compile failed, see $work/compile.log"
    vvp -n scan_tb.vvp > sim.log 2>&1 || fail "simulation failed, see $work/sim.log"
    ;;
  *)
    fail "unknown simulator $SCAN_SIM"
    ;;
esac
echo "simulated in $((SECONDS - start)) s"

python3 "$scan/shift.py" check --expect expect.txt --log shift.log
