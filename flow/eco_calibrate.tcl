# Placement estimate of every net of a routed database, written as SPEF for each corner, for
# comparison with the extraction (flow/eco_calibrate.py, make eco-calibrate)
source [file join [file dirname [info script]] common.tcl]
set_thread_count 2
read_db $::env(CAL_DATABASE)
setup_design
estimate_parasitics -placement -spef_file $flow_out/estimate.spef
foreach corner [list $slow_corner $fast_corner] {
    if {![file exists $flow_out/estimate_$corner.spef]} {
        puts "eco_calibrate: no estimate written for $corner"
        exit 1
    }
}
