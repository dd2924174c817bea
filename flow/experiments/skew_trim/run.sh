#!/bin/sh
# Per-tile clock skew trim of the ECO stage, timing only (runs skew-trim-sta)
# usage: run.sh DATABASE_FOLDER OUT TARGET SETUP_FLOOR HOLD_FLOOR [RECONNECT]  (from the project's root; the
# folder holds final.odb and final_<corner>.spef, as the ECO stage writes them)
set -e
rm -rf "$2"; mkdir -p "$2"
DB=$1/final.odb SPEF_DIR=$1 FLOW_OUT=$2 TRIM_TARGET=$3 TRIM_SETUP_FLOOR=$4 TRIM_HOLD_FLOOR=$5 TRIM_RECONNECT=${6:-1} \
    SRAM_LIB=build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
    openroad -exit -no_init -no_splash -threads 4 flow/experiments/skew_trim/trim.tcl >"$2/trim.log" 2>&1
grep -E '^skew: (before|after|far|dummy|late|tile|west|east|left|bound|early)' "$2/trim.log"
