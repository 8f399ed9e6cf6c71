#!/bin/sh
# Builds the fsb_front unit testbench in Verilator and runs it for each seed in SEEDS
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit/front
verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Itests/unit --top-module fsb_front_tb -f tests/unit/fsb_front.f --Mdir build/unit/front/obj -o fsb_front_tb
for seed in ${SEEDS:-1 2 3}; do
  build/unit/front/obj/fsb_front_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
done
