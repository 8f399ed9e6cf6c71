#!/bin/sh
# Build the fsb_row unit bench and run it over several seeds
set -e
cd "$(dirname "$0")/../.."
out=build/unit/row/obj
mkdir -p build/unit/row
verilator --binary --timing -j 2 --assert --x-assign unique --x-initial unique \
  --timescale 1ps/1ps --unroll-count 4 --top-module fsb_row_tb \
  -Mdir "$out" -o fsb_row_tb -f tests/unit/fsb_row_tb.f > build/unit/row/build.log
for seed in 1 2 3 4; do
  "$out/fsb_row_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
done
