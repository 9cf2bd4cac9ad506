#!/bin/bash
# usage: check.sh NETLIST WORK_DIR [fault PORT]
set -euo pipefail

netlist=$(realpath "$1")
mode=${3:-proof}
tools_dir=$(realpath "$(dirname "$0")")
stages=$(realpath -m "$BUILD_DIR/stages")
equiv_exe=${EQUIV_EXE:-eqcheck}
synth_exe=${SYNTH_EXE:-gatesyn}

# eqcheck refuses a path through a symbolic link (build is one), and any input in its own working folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

if [ ! -f "$stages/ladder.txt" ]; then
  echo "equivalence: no synthesis stages in $stages, so the proof has no hints" >&2
  exit 4
fi
cp -r "$stages" "$work/in/stages"

# the tile's timing view stands for it at the top, in the reference as in the netlist
libraries=$(realpath $LIBS_SS $MACRO_LIBS $BLOCK_LIBS_SS)

# reference
library_options=()
for lib in $libraries; do
  library_options+=(--lib "$lib")
done
$synth_exe ref --top "$DESIGN" "${library_options[@]}" --remove-port scan_out \
  --findings "$work/reference.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { cat "$work/reference.log"; exit 4; }

# scan outputs are off the comparison, and scan_en is held at 0 in the job
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" scan_out

# one gate changed, which the check must find: the buffer that drives PORT becomes an inverter
if [ "$mode" = fault ]; then
  python3 scripts/change_gate.py "$work/in/net.v" "$work/in/net.changed.v" "$4" INVx2_ASAP7_75t_L
  mv "$work/in/net.changed.v" "$work/in/net.v"
fi

# job
liberty=""
for lib in $libraries; do
  liberty="$liberty${liberty:+, }'$lib'"
done
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|${THREADS:-4}|" "$tools_dir/$DESIGN.yaml" > "$work/job.yaml"

start=$SECONDS
status=0
(cd "$work" && $equiv_exe --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict:' "$work/run.log" | sed 's/^.*\] //'
echo "equivalence: $DESIGN, exit $status after $((SECONDS - start)) s"

if [ "$mode" = fault ]; then
  [ "$status" -eq 1 ]
else
  exit "$status"
fi
