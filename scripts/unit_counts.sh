#!/bin/sh
# usage: unit_counts.sh LOG, where LOG holds a cell report by module
awk '
/^=== design hierarchy ===$/ { exit }
/^=== .* ===$/ { unit = $2; sub(/\$[0-9]+$/, "", unit); copies[unit]++; if (!(unit in seen)) { seen[unit] = 1; order[++units] = unit } next }
unit != "" && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9.]+$/ && NF == 3 && $3 ~ /(_ASAP7_75t_|^fake)/ {
  if ($3 ~ /^fake/) { macros[unit] += $1; next }
  cells[unit] += $1
  area[unit] += $2
  if ($3 ~ /^(SDF|DFF|DHL|DLL)/) registers[unit] += $1
  if ($3 ~ /^ICG/) gates[unit] += $1
}
END {
  printf "%-18s %6s %8s %10s %10s %6s %6s\n", "unit", "copies", "cells", "registers", "area_um2", "icg", "macros"
  for (i = 1; i <= units; i++) {
    u = order[i]
    printf "%-18s %6d %8d %10d %10.1f %6d %6d\n", u, copies[u], cells[u], registers[u], area[u], gates[u], macros[u]
    total += cells[u]; total_registers += registers[u]; total_area += area[u]; total_gates += gates[u]; total_macros += macros[u]
  }
  printf "%-18s %6s %8d %10d %10.1f %6d %6d\n", "total", "", total, total_registers, total_area, total_gates, total_macros
}' "$1"
