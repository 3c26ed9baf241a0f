#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
script="$root/scripts/decap_capacitance.py"
work=${1:-build/decap/bad}
netlist=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
mkdir -p "$work"

expect_failure() {
  name=$1
  reason=$2
  shift 2
  if python3 "$script" --work "$work/$name" --csv "$work/$name.csv" "$@" > "$work/$name.log" 2>&1; then
    echo "decap capacitance passed a bad case ($name)"
    exit 1
  fi
  if ! tail -1 "$work/$name.log" | grep -q "$reason"; then
    echo "decap capacitance failed the $name case for another reason:"
    tail -1 "$work/$name.log"
    exit 1
  fi
  echo "decap capacitance fails the $name case as it should: $(tail -1 "$work/$name.log")"
}

# UNKNOWN CELL
expect_failure unknown_cell "cell sg13g2_decap_5 not in the netlist" --cells sg13g2_decap_4 sg13g2_decap_5

# DECAP DELETED
test -f "$netlist" || { echo "cell netlist not found: $netlist"; exit 1; }
sed '/^\.subckt sg13g2_decap_4 /,/^\.ends/{/^X/d}' "$netlist" > "$work/no_decap.spice"
expect_failure no_decap "sg13g2_decap_4 gives 0 fF" --netlist "$work/no_decap.spice"
