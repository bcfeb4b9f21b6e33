#!/bin/bash
# Four-state reset check of the mir_top RTL in Icarus
#   four_state.sh [FILE...]
# Each FILE takes the place of the RTL file of the same name.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/scripts/four_state
work=$root/build/dft/four_state${1:+_private}
mkdir -p "$work"

fail() {
  echo "$*"
  echo "FOURSTATE FAIL"
  exit 1
}

# Sources, with the private copies in place
sources=()
for file in "$root"/rtl/common/*.v "$root"/rtl/slice/*.v "$root"/rtl/top/*.v "$root"/rtl/models/*.v; do
  for copy in "$@"; do
    [ "$(basename "$copy")" = "$(basename "$file")" ] && file=$(cd "$(dirname "$copy")" && pwd)/$(basename "$copy")
  done
  sources+=("$file")
done
for copy in "$@"; do
  printf '%s\n' "${sources[@]}" | grep -qx "$(cd "$(dirname "$copy")" && pwd)/$(basename "$copy")" \
    || fail "$copy replaces no RTL file"
done
top=$(printf '%s\n' "${sources[@]}" | grep '/mir_top\.v$')

start=$SECONDS
python3 "$here/bench.py" "$top" "$work/four_state_tb.v" || fail "no bench"
iverilog -g2012 -o "$work/four_state_tb.vvp" -s four_state_tb "$work/four_state_tb.v" "${sources[@]}" "$here/icg.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile failed"; }
vvp -n "$work/four_state_tb.vvp" > "$work/sim.log" 2>&1
cat "$work/sim.log"
echo "ran in $((SECONDS - start)) s"
grep -q '^FOURSTATE PASS' "$work/sim.log" && exit 0
grep -q '^FOURSTATE FAIL' "$work/sim.log" || echo "FOURSTATE FAIL"
exit 1
