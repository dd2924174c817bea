#!/bin/sh
# Leaf balancing trial on a routed database and its extraction (run leaf-balance-sta)
# usage: run.sh DATABASE_FOLDER OUT TARGET  (from the project's root; the folder holds final.odb
# and final_<corner>.spef, as the ECO stage writes them)
set -e
mkdir -p "$2"
DB=$1/final.odb SPEF_DIR=$1 TARGET=$3 FLOW_OUT=$2 SRAM_LIB=build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
    openroad -exit -no_init -no_splash -threads 3 flow/experiments/leaf_balance/balance.tcl >"$2/balance_$3.log" 2>&1
grep -E '^(== |skew |stage |pass )' "$2/balance_$3.log"
