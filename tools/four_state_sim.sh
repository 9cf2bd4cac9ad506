#!/bin/sh
# usage: four_state_sim.sh rtl|netlist TOP WORK_DIR SOURCE... [+PLUSARG...]
kind=$1
top=$2
work=$3
shift 3
options=""
[ "$kind" = netlist ] && options="-nospecify"
mkdir -p "$work"
exec poppy sim --timescale 1ns/1ps --top "$top" --threads "${THREADS:-4}" --cache "$work/cache" \
  --seed "${SEED:-1}" $options "$@"
