# Leaf balancing on extracted parasitics by resizing the leaf delay stages (run leaf-balance-sta)
# Timing only: the routed database (DB) is read with its extraction at ss and ff (SPEF_DIR holds
# final_<corner>.spef), every clk leaf's mean sink arrival is brought towards TARGET (ns, late,
# ss) by resizing the delay stages in front of it, and the worst setup and hold slack and the
# skew of each region are printed before and after. Nothing is written back. The stage delays
# are the medians of trials on the first 41 stages. Run by run.sh.
source [file join [file dirname [info script]] ../../common.tcl]
set_thread_count 4
set ::clock_tree_built 1
read_db $::env(DB)
setup_design
foreach corner [list $slow_corner $fast_corner] { read_spef -corner $corner $::env(SPEF_DIR)/final_$corner.spef }
read_constraints
set block [ord::get_db_block]
proc is_tree {m} { return [regexp {__(clkbuf|clkdlybuf4s[0-9]+|sdlclkp)_} $m] }
proc leaves_of {net} {
    set leaves {}; set sinks {}; set pure 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]; set master [[$inst getMaster] getName]
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
        if {[is_tree $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set pure 0; lappend leaves {*}[leaves_of [$output getNet]]
        } elseif {![string match *diode* $master]} { lappend sinks $iterm }
    }
    if {$pure && [llength $sinks] > 0} { lappend leaves [list [[$net getFirstOutput] getInst] $sinks] }
    return $leaves
}
proc figures {title} {
    set_case_analysis 0 [get_ports scan_en]
    tee -quiet -variable s { report_worst_slack -max -digits 3 }
    tee -quiet -variable t { report_tns -digits 3 }
    tee -quiet -variable h { report_worst_slack -min -digits 3 }
    unset_case_analysis [get_ports scan_en]
    tee -quiet -variable h2 { report_worst_slack -min -digits 3 }
    puts "== $title: [string trim $s] [string trim $t] func [string trim $h] both-modes [string trim $h2]"
}
set leaves {}
foreach leaf [leaves_of [[$block findBTerm clk] getNet]] {
    lassign $leaf driver sinks
    set names {}; set region west
    foreach s $sinks {
        set name "[[$s getInst] getName]/[[$s getMTerm] getName]"
        lappend names $name
        if {[regexp {^u_tile([0-9])/} $name -> t]} { set region tile$t } elseif {[string match u_output/* $name]} { set region east }
    }
    set stages {}
    set inst $driver
    while 1 {
        set in [$inst findITerm A]; if {$in eq "NULL"} { set in [$inst findITerm CLK] }
        if {$in eq "NULL"} break
        set drv [[$in getNet] getFirstOutput]
        if {$drv eq "NULL"} break
        set up [$drv getInst]
        if {![string match clk_leaf_delay_* [$up getName]]} break
        lappend stages $up
        set inst $up
    }
    lappend leaves [list $driver $names $region $stages]
}
proc mean_of {names} {
    set sum 0.0
    foreach n $names { set sum [expr {$sum + [get_property [get_pins $n] arrival_max_rise]}] }
    return [expr {$sum / [llength $names]}]
}
proc region_skews {} {
    set r [dict create]
    foreach leaf $::leaves {
        lassign $leaf driver names region
        foreach n $names { dict lappend r $region [get_property [get_pins $n] arrival_max_rise] }
    }
    set out {}
    set all {}
    dict for {k v} $r { lappend out [format "%s %.3f" $k [expr {[tcl::mathfunc::max {*}$v] - [tcl::mathfunc::min {*}$v]}]]; lappend all {*}$v }
    lappend out [format "clk %.3f..%.3f" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    return [join $out ", "]
}
figures before
puts "skew before: [region_skews]"
# Stage delay of each master at ss: arrival at X minus arrival at A, late rise
set masters {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
proc stage_delay {inst} {
    set a [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
    set x [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
    return [expr {$x - $a}]
}
# Sample: trial on 12 stages of each master
set sample {}
foreach leaf $leaves { foreach s [lindex $leaf 3] { lappend sample $s } }
set sample [lrange $sample 0 40]
array set delay_sum {}
foreach m $masters { set delay_sum($m) {} }
foreach s $sample {
    set cur [[$s getMaster] getName]
    foreach m $masters {
        replace_cell [$s getName] sky130_fd_sc_hd__$m
        lappend delay_sum($m) [stage_delay $s]
    }
    replace_cell [$s getName] $cur
}
set table {}
foreach m $masters {
    set v [lsort -real $delay_sum($m)]
    set med [lindex $v [expr {[llength $v] / 2}]]
    dict set table $m $med
    puts [format "stage %s median %.3f (%d)" $m $med [llength $v]]
}
set target $::env(TARGET)
set tolerance 0.04
for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach leaf $leaves {
        lassign $leaf driver names region stages
        if {[llength $stages] == 0} continue
        set d [expr {$target - [mean_of $names]}]
        if {abs($d) < $tolerance} continue
        set best ""; set best_err [expr {abs($d)}]
        foreach s $stages {
            set cur [string map {sky130_fd_sc_hd__ {}} [[$s getMaster] getName]]
            if {![dict exists $table $cur]} continue
            foreach m $masters {
                if {$m eq $cur} continue
                set err [expr {abs($d - ([dict get $table $m] - [dict get $table $cur]))}]
                if {$err < $best_err - 0.01} { set best [list $s $m]; set best_err $err }
            }
        }
        if {$best ne ""} {
            replace_cell [[lindex $best 0] getName] sky130_fd_sc_hd__[lindex $best 1]
            incr changed
        }
    }
    puts "pass $pass target $target: $changed stages resized; skew: [region_skews]"
    if {$changed == 0} break
}
figures after
