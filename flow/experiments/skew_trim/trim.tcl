# Per-tile clock skew trim of the ECO stage, timing only (runs skew-trim-sta)
# The database (DB) is read with its extraction at ss and ff (SPEF_DIR holds final_<corner>.spef)
# and the trim of flow/eco_skew.tcl runs on it with TRIM_TARGET (ns), TRIM_SETUP_FLOOR and
# TRIM_HOLD_FLOOR (ns). Nothing is written back. Run by run.sh.
source [file join [file dirname [info script]] ../../common.tcl]
source $flow_dir/eco_skew.tcl
set_thread_count 4
set ::clock_tree_built 1
read_db $::env(DB)
setup_design
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] { read_spef -corner $corner $::env(SPEF_DIR)/final_$corner.spef }
read_constraints
skew::trim $::env(TRIM_TARGET) $::env(TRIM_SETUP_FLOOR) $::env(TRIM_HOLD_FLOOR) {} $::env(TRIM_RECONNECT)
set_case_analysis 0 [get_ports scan_en]
puts "skew: after, func: setup [skew::wns] ns, hold [skew::whs] ns"
unset_case_analysis [get_ports scan_en]
puts "skew: after, both modes: hold [skew::whs] ns"
# The leaves that bound each region, with their delay stages
foreach region [skew::regions] {
    set sorted [lsort -real -index 0 [skew::region_items $region]]
    set shown {}
    foreach item [concat [lrange $sorted 0 40] [lrange $sorted end-40 end]] {
        lassign $item value driver
        if {$driver in $shown} continue
        lappend shown $driver
        set stages [lmap name [skew::stages_of $driver] {string map {sky130_fd_sc_hd__ {}} [[[[ord::get_db_block] findInst $name] getMaster] getName]}]
        set input [[[ord::get_db_block] findInst $driver] findITerm A]
        if {$input eq "NULL"} { set input [[[ord::get_db_block] findInst $driver] findITerm CLK] }
        puts [format "skew: bound %s %.3f %s stages {%s} pure %s on %s" $region $value $driver $stages \
                  [dict get $skew::pure $driver] [[$input getNet] getName]]
    }
}
