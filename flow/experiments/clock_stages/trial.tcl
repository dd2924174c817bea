# Leaf delay stages of the ECO stage, timing only (run clock-stages-sta)
# Reads a routed database (DB) with its extraction at ss and ff (SPEF_DIR holds
# final_<corner>.spef), takes the procedures of the ECO stage's leaf delay step from
# flow/eco.tcl and runs that step once. Nothing is written back. Run by run.sh.
source [file join [file dirname [info script]] ../../common.tcl]
set_thread_count 4
set ::clock_tree_built 1
read_db $::env(DB)
setup_design
foreach corner [list $slow_corner $fast_corner] { read_spef -corner $corner $::env(SPEF_DIR)/final_$corner.spef }
read_constraints
set extra_dont_use {}
# The stage reads the kept nets' extraction again after the step; here every net keeps the
# extraction read above, which the step's resizing does not change.
set reannotate 1
set clock_stages 1
proc reannotate_kept_nets {} {
    estimate_parasitics -placement
    foreach corner [list $::slow_corner $::fast_corner] { read_spef -corner $corner $::env(SPEF_DIR)/final_$corner.spef }
}
set handle [open $flow_dir/eco.tcl]
set text [read $handle]
close $handle
if {![regexp {\nproc report_figures .*?\n\}\n} $text report_proc]} {
    puts "trial: no report_figures in flow/eco.tcl"
    exit 1
}
eval $report_proc
set first [string first "proc leaf_stages" $text]
set last [string first "if {\$clock_stages} { clock_stage_round }" $text]
if {$first < 0 || $last < 0} {
    puts "trial: no leaf delay step in flow/eco.tcl"
    exit 1
}
eval [string range $text $first [expr {$last - 1}]]
clock_stage_round
puts [exec cat $report_dir/eco.rpt]
if {[info exists ::env(TRIAL_HOLD)]} {
    # The stage's hold repair after the step, as flow/eco.tcl runs it
    rename ::design_is_routed ::design_is_routed_kit
    proc ::design_is_routed {args} { return 0 }
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
    puts "trial: hold repair ran"
}
