#!/bin/sh
set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST PREFIX" >&2
  exit 2
fi
netlist=$1
prefix=$2
if [ ! -s "$netlist" ]; then
  echo "check_kit_cells: $netlist is missing or empty" >&2
  exit 2
fi

pattern="^[[:space:]]*\\\\?$prefix[A-Za-z0-9_]*[[:space:]]"
found=$(grep -E -c "$pattern" "$netlist" || true)
if [ "$found" -ne 0 ]; then
  echo "check_kit_cells: $found instances of $prefix cells in $netlist" >&2
  grep -E "$pattern" "$netlist" | awk '{print $1}' | sort | uniq -c >&2
  exit 1
fi
echo "check_kit_cells: no $prefix cells in $netlist"
