#!/bin/sh
# usage: scan_sim.sh BUILD_DIR THREADS [DEFINE]
# runs the shift bench on the netlist and models listed in BUILD_DIR/files.f;
# the log is BUILD_DIR/shift.log and the exit code is the simulator's
set -u
build=$1
threads=$2
define=${3:-}
cd "$build" || exit 2
poppy sim --timescale 1ns/1ps --threads "$threads" ${define:+-D$define} -f files.f \
  --top scan_shift_tb --seed 1 +cycles=$(wc -l < pattern.hex) +pattern=pattern.hex > shift.log 2>&1
