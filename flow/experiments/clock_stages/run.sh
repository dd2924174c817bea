#!/bin/sh
# Leaf delay step of the ECO stage on a routed database, timing only (run clock-stages-sta)
# usage: run.sh DATABASE_FOLDER OUT  (from the project's root; the folder holds final.odb and
# final_<corner>.spef, as the ECO stage writes them)
set -e
rm -rf "$2"; mkdir -p "$2"
DB=$1/final.odb SPEF_DIR=$1 FLOW_OUT=$2 SRAM_LIB=build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
    openroad -exit -no_init -no_splash -threads 4 flow/experiments/clock_stages/trial.tcl >"$2/trial.log" 2>&1
grep -E '^(eco: clock|clock stage|== |worst|tns)' "$2/trial.log"
