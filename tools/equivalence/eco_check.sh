#!/bin/bash
# usage: eco_check.sh NETLIST WORK_DIR REGISTERS
# An ECO'd netlist against the changed RTL in RTL_FILES. REGISTERS lists "instance register" lines for the
# spare flops that now hold registers of the change.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
registers=$(realpath "$3")
synth_exe=${SYNTH_EXE:-gatesyn}
hints=$work/hints

# The hints of the routed tile's own synthesis describe the RTL before the change, and with them the
# check ends without an answer, so the changed RTL is synthesized again for its stages alone.
rm -rf "$hints"
mkdir -p "$hints"
SYNTH_NETLIST=$hints/synth.v SYNTH_STAGES=$hints/stages $synth_exe tools/synth.tcl > "$hints/synth.log" 2>&1 \
  || { tail -5 "$hints/synth.log"; exit 4; }

# the spare flops take the names that synthesis gives the registers they hold, so that the checker pairs them
# (a register of the top module has a plain name, one inside an instance an escaped one)
cp "$netlist" "$hints/netlist.v"
while read -r instance register; do
  [ -n "$instance" ] || continue
  full=$(grep -oE "(\\\\|[[:space:]])$(printf '%s' "$register" | sed 's/[][\.$]/\\&/g')\\\$[A-Za-z0-9_]+" "$hints/synth.v" \
    | head -1 | sed 's/^[[:space:]]//' || true)
  if [ -z "$full" ]; then
    echo "equivalence: no register $register in the synthesis of the changed RTL" >&2
    exit 4
  fi
  sed -i "s/ $instance (/ $(printf '%s' "$full" | sed 's/[\/&]/\\&/g')  (/" "$hints/netlist.v"
  echo "equivalence: $instance checked as ${full#\\}"
done < "$registers"

# A register that synthesis of the changed RTL maps to another flop kind (with its reset folded into the
# data path, say) keeps its name but not its suffix, and without the suffix the checker's hints miss it.
python3 scripts/register_names.py "$hints/netlist.v" "$hints/synth.v"

BUILD_DIR=$hints "$(dirname "$0")/check.sh" "$hints/netlist.v" "$work/proof"
