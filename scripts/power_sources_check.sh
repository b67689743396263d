#!/usr/bin/env bash
# Compare the power.sources that sign-off's IR item reads with those that
# scripts/power_sources.tcl finds on a database's grid.
# Usage: power_sources_check.sh FOUND TABLE
#   FOUND  the table written by scripts/power_sources.tcl from the database
#   TABLE  the table that sign-off reads (signoff/dpr.power.toml)
# Lines that start with '#' (the generator's header, which names the
# database) are left out of the comparison; every other line must match.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "power-sources: usage: $0 FOUND TABLE"
  exit 1
fi
found=$1
table=$2
for file in "$found" "$table"; do
  if [ ! -s "$file" ]; then
    echo "power-sources: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Each supply needs its own list with at least one point in the database's table
for net in VDD VSS; do
  if ! grep -q "^sources\.$net = \[" "$found"; then
    echo "power-sources: FAIL, $found has no sources.$net"
    exit 1
  fi
done
points=$(grep -c '^  \["met5", ' "$found" || true)
if [ "$points" -eq 0 ]; then
  echo "power-sources: FAIL, $found holds no met5 point"
  exit 1
fi

if diff <(grep -v '^#' "$table") <(grep -v '^#' "$found") > /dev/null; then
  echo "power-sources: PASS, the $points points of $table lie where the grid's met5 straps meet the die edges"
  exit 0
fi
echo "power-sources: FAIL, $table differs from the grid's points ($found); lines with < are the table's, > the grid's:"
diff <(grep -v '^#' "$table") <(grep -v '^#' "$found") | head -20 || true
echo "power-sources: write the table again with 'make power-sources' on the current outline"
exit 1
