#!/usr/bin/env bash
# shift simulation for checks/scan_shift.py, which writes the testbench and the
# file list and reads WORK/sim.log
set -euo pipefail
work=$1
threads=$2
top=$3
files=$4
poppy sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --seed 1 > "$work/sim.log" 2>&1
