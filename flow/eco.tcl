# ECO on the routed database: repair with extracted parasitics, reroute the changed nets,
# repair antennas with diodes, fill and write the final database
source [file join [file dirname [info script]] common.tcl]
set_thread_count 6
set started [clock seconds]
set ::clock_tree_built 1
set eco_input $::env(ECO_INPUT)
read_db $eco_input
setup_design
set block [ord::get_db_block]

source $flow_dir/eco_droute.tcl
set report $report_dir/eco.rpt
file delete -force $report

# Extra don't-use cells
# A kit update can ban more cells than flow/dont_use.txt lists. ECO_DONT_USE names a file in
# the same format, and the flow's own list is read again when it is not set.
set dont_use_file $flow_dir/dont_use.txt
if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
    set dont_use_file $::env(ECO_DONT_USE)
}
set extra_dont_use {}
set list_file [open $dont_use_file]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend extra_dont_use $line }
}
close $list_file
set_dont_use $extra_dont_use
puts "eco: [llength $extra_dont_use] don't-use patterns from $dont_use_file"
# The flow's own don't-use list, for the skew trim, the clock stages and the drivers below
set flow_dont_use {}
set list_file [open $flow_dir/dont_use.txt]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend flow_dont_use $line }
}
close $list_file

# Placement RC of a kit update
# ECO_LAYER_RC names a copy of the platform's setRC.tcl whose layer capacitances differ from
# the kit's. Its values replace those of setup_design, with the same corner scales and the same
# signal wire estimate (met2 at 1.55 times its capacitance), for the nets that the repair
# estimates; every other net keeps its extracted parasitics.
if {[info exists ::env(ECO_LAYER_RC)] && $::env(ECO_LAYER_RC) ne ""} {
    set rc_file [open $::env(ECO_LAYER_RC)]
    set layer_cap [dict create]
    foreach line [split [read $rc_file] "\n"] {
        if {[regexp {^set_layer_rc -layer (met[1-5]) -capacitance (\S+) -resistance (\S+)} $line \
                -> layer capacitance resistance]} {
            dict set layer_cap $layer [list $capacitance $resistance]
        }
    }
    close $rc_file
    if {[dict size $layer_cap] != 5} {
        puts "eco: $::env(ECO_LAYER_RC) gives [dict size $layer_cap] of the five metal layers"
        exit 1
    }
    foreach {corner scale} [list $slow_corner 1.11 $fast_corner 0.89] {
        dict for {layer values} $layer_cap {
            lassign $values capacitance resistance
            set_layer_rc -corner $corner -layer $layer \
                -capacitance [expr {$capacitance * $scale}] -resistance [expr {$resistance * $scale}]
        }
        set met2 [dict get $layer_cap met2]
        set_wire_rc -corner $corner -signal -resistance [expr {[lindex $met2 1] * $scale}] \
            -capacitance [expr {[lindex $met2 0] * 1.55 * $scale}]
    }
    puts "eco: layer capacitance from $::env(ECO_LAYER_RC): $layer_cap"
}

# Estimate of the nets that the repair changes
# ECO_WIRE_SCALE gives two factors, for capacitance and resistance, on the signal wire estimate
# (met2, capacitance at 1.55 times), measured as the ratio of extracted to estimated values of
# the routed design's nets (run record "ECO route", section third pass).
if {[info exists ::env(ECO_WIRE_SCALE)] && $::env(ECO_WIRE_SCALE) ne ""} {
    lassign $::env(ECO_WIRE_SCALE) c_factor r_factor
    set met2 {1.36233e-04 8.929e-04}
    if {[info exists layer_cap]} { set met2 [dict get $layer_cap met2] }
    foreach {corner scale} [list $slow_corner 1.11 $fast_corner 0.89] {
        set_wire_rc -corner $corner -signal -resistance [expr {[lindex $met2 1] * $scale * $r_factor}] \
            -capacitance [expr {[lindex $met2 0] * 1.55 * $scale * $c_factor}]
    }
    puts "eco: signal wire estimate scaled by $c_factor (capacitance) and $r_factor (resistance)"
}

set_routing_layers -signal $signal_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10
source $flow_dir/npc_padding.tcl

# Fill goes before the parasitics are set up. Removed later, it leaves the estimator with
# changes that it has not seen, and the repair then stops (EST-0104).
remove_fillers

# Cells and nets before the repair
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set nets_before [net_signatures]

# Extracted wiring of the nets that keep their pins (ECO_REANNOTATE = 1)
# The resizer estimates from placement every net it touches, also a net whose driver it only
# resizes and whose wiring stays. On the second pass that estimate read -0.116 ns where the
# extraction of the result read -0.324 ns (run eco-hold2). After each repair, the nets whose
# pins (instance and pin names) are those of the input get their extracted parasitics back
# (flow/spef_keep.py), so that only new and reconnected nets stay estimated. read_spef does
# not find a few nets of the file in the hierarchical session (STA-1650 on three nets in run
# eco-reannotate-fix, coupling capacitors of other nets that name them); those capacitors are
# not read.
proc net_connections {} {
    set connections [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}
set connections_before [net_connections]
proc reannotate_kept_nets {} {
    set kept {}
    set estimated 0
    dict for {name pins} [net_connections] {
        if {[dict exists $::connections_before $name] && [dict get $::connections_before $name] eq $pins} {
            lappend kept $name
        } else {
            incr estimated
        }
    }
    set list_file $::flow_out/kept_nets.txt
    set handle [open $list_file w]
    puts $handle [join $kept "\n"]
    close $handle
    # The file read for each corner covers every net: with several corners, read_spef -corner
    # leaves a net that its file does not cover without parasitics at that corner, even one
    # estimated just before (run eco-reannotate-fix), so the other nets come from a placement
    # estimate written here.
    estimate_parasitics -placement -spef_file $::flow_out/estimate.spef
    foreach corner [list $::slow_corner $::fast_corner] {
        set spef $::flow_out/kept_$corner.spef
        set estimate $::flow_out/estimate_$corner.spef
        if {![file exists $estimate]} {
            puts "eco: no placement estimate written for $corner"
            exit 1
        }
        puts [exec python3 $::flow_dir/spef_keep.py $::flow_out/input_$corner.spef $list_file $spef $estimate]
        read_spef -corner $corner $spef
        file delete $spef $estimate
    }
    set handle [open $::report_dir/eco.rpt a]
    puts $handle "extracted parasitics read again on [llength $kept] nets with their input pins, $estimated estimated"
    close $handle
}

# Antenna diodes
# repair_antennas reroutes the nets it touches in a global route of its own, which dropped the
# trunk's non-default rule and then stopped in the maze router (GRT-0183, run eco-route-one).
# Each gate pin over the ratio gets a diode beside it instead, placed on its cell and legalized
# with the cells that are kept locked. The nets that gain a diode lose their wiring and are
# routed again like the changed nets. A trunk net among them loses its non-default rule, without
# which the incremental route stopped the same way.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
proc violating_pins {report_file} {
    set pins {}
    set pin ""
    set handle [open $report_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
            dict set pins $pin 1
        }
    }
    close $handle
    return [dict keys $pins]
}
# Diodes for the pins (names inst/pin), tagged; returns the nets that gain one, by name. A pin
# whose cell the repair removed is skipped and counted in the report.
proc place_diodes {pins tag} {
    set block [ord::get_db_block]
    set diode_nets [dict create]
    set ::new_diodes [dict create]
    set count 0
    set skipped 0
    foreach pin $pins {
        set split [string last "/" $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} {
            incr skipped
            continue
        }
        # A second pass finds the first one's diodes under the same names.
        set index $count
        while {[$block findInst eco_antenna_${tag}_$index] ne "NULL"} { incr index 1000 }
        set diode [odb::dbInst_create $block $::diode_master eco_antenna_${tag}_$index]
        incr count
        lassign [$inst getLocation] x y
        $diode setOrient [$inst getOrient]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        dict set ::new_diodes [$diode getName] 1
        dict set diode_nets [$net getName] $net
    }
    set handle [open $::report_dir/eco.rpt a]
    puts $handle "diodes $tag: $count on [dict size $diode_nets] nets, $skipped pins without their cell"
    close $handle
    return $diode_nets
}
# A diode net's non-default rule is cleared; returns how many were.
proc clear_rules {diode_nets} {
    set cleared 0
    dict for {name net} $diode_nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    return $cleared
}

# Antennas left by the detailed route
# They get their diodes after the repair and are routed with the changed nets. A repair before
# the incremental route runs a global route of its own, which replaces every net's stored guide
# (run eco-route-odb, -9.92 ns), so repair_antennas is not used here.
set violations [check_antennas -report_file $report_dir/antenna_input.rpt]
set input_antenna_pins [violating_pins $report_dir/antenna_input.rpt]
puts "eco: $violations antenna nets on the routed wires, [llength $input_antenna_pins] pins"

# Extracted parasitics
# Every net is first estimated from placement and then annotated from the extraction, so the
# repair sees extracted values on untouched nets and re-estimates only the nets it changes.
# The resizer must not see a global route here: with one, it builds its estimates from the
# routes and stops on nets whose guides miss pins (RSZ-0074, run backend-pass3).
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $flow_out/input_$corner.spef
}

# The constraints follow the parasitics, so that each port's reference register is the one
# that sign-off picks from extracted clock arrivals.
read_constraints

proc report_figures {title} {
    set report $::report_dir/eco.rpt
    set_case_analysis 0 [get_ports scan_en]
    set handle [open $report a]
    puts $handle "== $title (func, scan_en = 0)"
    puts $handle "slew violations [sta::max_slew_violation_count]"
    puts $handle "capacitance violations [sta::max_capacitance_violation_count]"
    close $handle
    tee -append -file $report { report_worst_slack -max -digits 3 }
    tee -append -file $report { report_tns -digits 3 }
    tee -append -file $report { report_worst_slack -min -digits 3 }
    unset_case_analysis [get_ports scan_en]
}
report_figures "before the repair"

# Run time of each step, for the run record
set step_started $started
proc step_done {step} {
    set now [clock seconds]
    set handle [open $::report_dir/eco.rpt a]
    puts $handle "step $step [expr {$now - $::step_started}] s"
    close $handle
    set ::step_started $now
}
step_done read

# Repair
# repair_timing switches the estimator to detailed-routing parasitics whenever every net has
# wiring (design_is_routed), and its buffering then builds each net from the global router's
# routes, which this session has not made: on the first pass's result, where repair_design
# added no buffer, it stopped with a segmentation fault in GlobalRouter::getPinGridPositions
# (run eco-hold2a). The repair keeps the placement estimate for the nets it changes, as on
# the first pass, by answering that question with no around its two calls.
proc repair_timing_estimated {args} {
    rename ::design_is_routed ::design_is_routed_kit
    proc ::design_is_routed {args} { return 0 }
    set status [catch {uplevel 1 [list repair_timing {*}$args]} result]
    rename ::design_is_routed {}
    rename ::design_is_routed_kit ::design_is_routed
    if {$status} { error $result }
    return $result
}
repair_design -slew_margin 10 -cap_margin 10
# Setup repair
# With ECO_REANNOTATE = 1, the repair runs in rounds, each judged with the extracted wiring of
# the nets that kept their pins and the placement estimate of the others (reannotate_kept_nets).
# The resizer re-estimates from placement every net it touches, also the nets of a cell it only
# resizes, and that estimate falls short of the extracted wiring on long nets: a repair that
# read -0.120 ns in its own view was judged -0.357 ns (run eco-reannotate-fix). The first round
# uses every move, with a setup margin of 0.05 ns. The rounds after it only resize cells, which
# keeps every net and its pins, so that each round starts from a judged view and the next
# round corrects what the estimate of the previous one missed; their setup margin is 0.1 ns.
# On the result of run eco-reannotate, three such rounds took the judged worst slack from
# -0.224 ns to +0.043 ns with 39 cells resized. The sizing rounds end when the judged worst
# slack reaches 0.05 ns or a round raises it by less than 5 ps; if the worst slack is then
# still negative, one more round with every move and its own sizing rounds follow.
# With ECO_SIZING_ONLY = 1 as well, every round only resizes cells. The nets of the cells that a
# sizing round resizes are rerouted close to their input wiring, but a net that a buffer makes
# is routed through the held wiring of its neighbours and can come out far longer than its
# estimate: a buffer that the first round of run eco-size2 added drove 0.074 pF in the judged
# view and 0.182 pF once routed, and that run read +0.039 ns judged and -0.225 ns extracted.
# Otherwise the repair is one call in the extracted view of the input, as in runs eco-hold and
# eco-hold2.
set reannotate [expr {[info exists ::env(ECO_REANNOTATE)] && $::env(ECO_REANNOTATE) eq "1"}]
proc worst_setup_slack {when} {
    set_case_analysis 0 [get_ports scan_en]
    tee -quiet -variable text { report_worst_slack -max -digits 3 }
    unset_case_analysis [get_ports scan_en]
    if {![regexp {worst slack max (\S+)} $text -> wns]} {
        puts "eco: no worst slack $when"
        exit 1
    }
    return $wns
}
proc setup_round {round moves margin} {
    set_case_analysis 0 [get_ports scan_en]
    if {$moves eq "all"} {
        repair_timing_estimated -setup -setup_margin $margin -repair_tns 100 -max_iterations 1000
    } else {
        repair_timing_estimated -setup -setup_margin $margin -repair_tns 100 -max_iterations 1000 \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    unset_case_analysis [get_ports scan_en]
    set own [worst_setup_slack "after setup round $round, own view"]
    if {!$::reannotate} { return $own }
    reannotate_kept_nets
    report_figures "after setup round $round ($moves moves, setup margin $margin ns, own view $own ns), judged"
    return [worst_setup_slack "after setup round $round"]
}
# Per-tile clock skew trim (ECO_SKEW_TRIM = 1, flow/eco_skew.tcl)
# Before the setup rounds, which take up the setup slack that the trim spends (down to -0.1 ns),
# and the hold repair, which takes up the hold slack (down to -0.1 ns). The target is the own
# clock check's 0.5 ns less 40 ps for the reroute of the changed clock nets: the leaf delay step
# read 13 ps more skew on its routed result than in its judged view (record clock-stages). The
# estimator's state is restored as after the clock stages below.
# ECO_SKEW_TRIM = resize runs the trim with resizing only, and ECO_SKEW_TARGET sets another
# target (record skew-trim).
set skew_trim [expr {[info exists ::env(ECO_SKEW_TRIM)] && $::env(ECO_SKEW_TRIM) in {1 resize}}]
set skew_target 0.46
if {[info exists ::env(ECO_SKEW_TARGET)] && $::env(ECO_SKEW_TARGET) ne ""} { set skew_target $::env(ECO_SKEW_TARGET) }
if {$skew_trim} {
    if {!$reannotate} {
        puts "eco: ECO_SKEW_TRIM = 1 needs ECO_REANNOTATE = 1"
        exit 1
    }
    source $flow_dir/eco_skew.tcl
    lassign [skew::trim $skew_target -0.10 -0.10 [concat $flow_dont_use $extra_dont_use] \
                 [expr {$::env(ECO_SKEW_TRIM) eq "1"}]] far dummies late moves
    set handle [open $report_dir/eco.rpt a]
    puts $handle "skew trim: $far far loads, $dummies dummy loads, $late late leaves, $moves window moves"
    foreach text $skew::log { puts $handle "skew: $text" }
    close $handle
    reannotate_kept_nets
    report_figures "after the skew trim"
    step_done skew_trim
}
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY) eq "1"}]
if {!$reannotate} {
    setup_round 1 all 0.05
} elseif {$sizing_only} {
    set round 0
    set previous [worst_setup_slack "before the setup repair"]
    set wns $previous
    while {$wns < 0.05 && $round < 12} {
        set wns [setup_round [incr round] sizing 0.1]
        if {$wns < $previous + 0.005} break
        set previous $wns
    }
} else {
    set round 0
    foreach full_round {1 2} {
        set wns [setup_round [incr round] all 0.05]
        set previous $wns
        while {$wns < 0.05 && $round < 12} {
            set wns [setup_round [incr round] sizing 0.1]
            if {$wns < $previous + 0.005} break
            set previous $wns
        }
        if {$wns >= 0} break
    }
}

# Leaf delay stages for the setup misses that sizing leaves (ECO_CLOCK_STAGES = 1)
# The misses that remain after the sizing rounds run between leaves of one tile that hang on
# different taps: on the worst path of run eco-sizing2 the capture leaf's sinks arrived 0.82 ns
# before the launch leaf's at ss, and the clock reconvergence credit gave back only 0.52 ns.
# The clock tree stage put delay stages in front of the early leaves, balanced on placement
# parasitics (flow/cts.tcl, leaf balancing), and routing spread the leaves again. For the worst
# failing endpoint, each delay stage in front of its capture leaf and its launch leaf is tried
# at every size of clkbuf and clkdlybuf4s that is not don't-use, and the trial that raises the
# worst setup slack most (or the total, at the same worst slack) is kept, as long as the worst
# hold slack stays at or above min(0.05 ns, its value before). Endpoints are taken up to a
# setup slack of 0.05 ns, the margin of the sizing rounds, since the resized stages' nets are
# routed again. An endpoint that no trial helps is passed over. Resizing keeps every net and its extracted wiring, so each trial is judged
# exactly, at ss and ff. Balancing every leaf to one target instead raised the tile skew less
# and cost setup elsewhere (run leaf-balance-sta: -0.183 ns, TNS -2.58 ns, hold +0.009 ns).
proc leaf_stages {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return {} }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set stages {}
    set current [$driver getInst]
    while 1 {
        set input [$current findITerm A]
        if {$input eq "NULL"} { set input [$current findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set up [[$input getNet] getFirstOutput]
        if {$up eq "NULL" || ![string match clk_leaf_delay_* [[$up getInst] getName]]} break
        set current [$up getInst]
        lappend stages $current
    }
    return $stages
}
proc slack_figure {command pattern} {
    tee -quiet -variable text $command
    if {![regexp $pattern $text -> value]} {
        puts "eco: no figure in '$text'"
        exit 1
    }
    return $value
}
proc clock_stage_round {} {
    set stage_masters {}
    foreach name {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1
                  clkdlybuf4s50_1} {
        set name sky130_fd_sc_hd__$name
        set banned 0
        foreach pattern [concat $::flow_dont_use $::extra_dont_use] {
            if {[string match $pattern $name]} { set banned 1 }
        }
        if {!$banned} { lappend stage_masters $name }
    }
    set_case_analysis 0 [get_ports scan_en]
    set wns [slack_figure { report_worst_slack -max -digits 4 } {worst slack max (\S+)}]
    set tns [slack_figure { report_tns -digits 4 } {tns max (\S+)}]
    set whs [slack_figure { report_worst_slack -min -digits 4 } {worst slack min (\S+)}]
    set hold_floor [expr {min(0.05, $whs)}]
    set passed_over {}
    set resized {}
    for {set step 0} {$step < 40} {incr step} {
        set target ""
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
            set endpoint [get_property $path endpoint]
            set startpoint [get_property $path startpoint]
            if {[get_full_name $endpoint] in $passed_over} continue
            set insts [list [[sta::sta_to_db_pin $endpoint] getInst]]
            if {[get_property $startpoint is_port] == 0} {
                lappend insts [[sta::sta_to_db_pin $startpoint] getInst]
            }
            set target [list [get_full_name $startpoint] [get_full_name $endpoint] $insts]
            break
        }
        if {$target eq ""} break
        lassign $target from to insts
        set stages {}
        foreach inst $insts { lappend stages {*}[leaf_stages $inst] }
        set skew_before [dict create]
        if {$::skew_trim} {
            foreach region [skew::regions] { dict set skew_before $region [lindex [skew::region_skew $region] 0] }
        }
        set best ""
        foreach stage [lsort -unique $stages] {
            set current [[$stage getMaster] getName]
            foreach master $stage_masters {
                if {$master eq $current} continue
                replace_cell [$stage getName] $master
                set trial_wns [slack_figure { report_worst_slack -max -digits 4 } {worst slack max (\S+)}]
                set trial_tns [slack_figure { report_tns -digits 4 } {tns max (\S+)}]
                set trial_whs [slack_figure { report_worst_slack -min -digits 4 } {worst slack min (\S+)}]
                # With the skew trim, no region's skew may rise over the trim's target, or over
                # its value before the trial where that is higher.
                set trial_skew_ok 1
                if {$::skew_trim} {
                    foreach region [skew::regions] {
                        if {[lindex [skew::region_skew $region] 0] > max($::skew_target, [dict get $skew_before $region])} {
                            set trial_skew_ok 0
                        }
                    }
                }
                replace_cell [$stage getName] $current
                if {$trial_whs < $hold_floor || !$trial_skew_ok} continue
                if {$trial_wns > $wns + 0.001 || ($trial_wns >= $wns - 0.0005 && $trial_tns > $tns + 0.005)} {
                    set best [list $stage $current $master]
                    set wns $trial_wns
                    set tns $trial_tns
                    set whs $trial_whs
                }
            }
        }
        if {$best eq ""} {
            lappend passed_over $to
            puts "eco: clock stages: no stage helps $from to $to ([llength $stages] stages)"
            continue
        }
        lassign $best stage current master
        replace_cell [$stage getName] $master
        lappend resized [list [$stage getName] $current $master]
        puts "eco: clock stages: [$stage getName] $current to $master for $to: worst slack $wns, tns $tns, hold $whs"
    }
    unset_case_analysis [get_ports scan_en]
    set handle [open $::report_dir/eco.rpt a]
    puts $handle "clock stages resized [llength $resized], endpoints passed over [llength $passed_over]"
    foreach entry $resized { puts $handle "clock stage [join $entry { }]" }
    close $handle
    # replace_cell leaves the estimator with nets that it has not seen, and the hold repair then
    # stopped (EST-0104, run eco-stages2a); reading the kept nets' extraction again restores its
    # state, and every resized stage keeps its nets and their pins.
    reannotate_kept_nets
    report_figures "after the clock stages"
}
set clock_stages [expr {[info exists ::env(ECO_CLOCK_STAGES)] && $::env(ECO_CLOCK_STAGES) eq "1"}]
if {$clock_stages && !$reannotate} {
    puts "eco: ECO_CLOCK_STAGES = 1 needs ECO_REANNOTATE = 1"
    exit 1
}
if {$clock_stages} { clock_stage_round }
repair_timing_estimated -hold -hold_margin 0.05 -max_buffer_percent 2
if {$reannotate} { reannotate_kept_nets }

# Drivers of the slew and capacitance misses that remain
# repair_design judges a net by its placement estimate, and on a net whose extracted wiring
# is longer it finds the miss but changes nothing (run eco-hold2b: 7 slew and 5 capacitance
# misses found, none repaired). The driver of each pin that the extracted view still reads
# over its limit is sized up one drive step at a time, among the sizes of its cell that are
# not don't-use; a driver at its largest size gets a buf_8 beside it that takes over the net.
# Three rounds at most.
proc electrical_violators {} {
    set pins [dict create]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { dict set pins [lindex $line 0] 1 }
    }
    return [dict keys $pins]
}
# The driving instance and its output pin (database names) of the net on a pin (timing name)
proc driver_of {pin_name} {
    set block [ord::get_db_block]
    set pin_name [string map {[ \\[ ] \\]} $pin_name]
    set split [string last "/" $pin_name]
    if {$split < 0} { return {} }
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { return {} }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [list [$other getInst] "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
    }
    return {}
}
proc bigger_master {master dont_use} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} { return NULL }
    foreach size {1 2 3 4 6 8 12 16} {
        if {$size <= $drive} continue
        set name ${base}_$size
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate eq "NULL"} continue
        set banned 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} { set banned 1 }
        }
        if {!$banned} { return $candidate }
    }
    return NULL
}
set sized_up 0
set buffered 0
set_case_analysis 0 [get_ports scan_en]
for {set step 1} {$step <= 3} {incr step} {
    set drivers [dict create]
    foreach pin [electrical_violators] {
        set driver [driver_of $pin]
        if {[llength $driver] == 2} { dict set drivers [lindex $driver 1] [lindex $driver 0] }
    }
    if {[dict size $drivers] == 0} break
    set changed_here 0
    dict for {pin inst} $drivers {
        set name [$inst getName]
        set master [bigger_master [$inst getMaster] [concat $flow_dont_use $extra_dont_use]]
        if {$master ne "NULL"} {
            puts "eco: $name [[$inst getMaster] getName] to [$master getName] for its slew or capacitance"
            replace_cell $name [$master getName]
            incr sized_up
            incr changed_here
        } elseif {[string match "sky130_fd_sc_hd__*" [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            set net [get_nets -of_objects [get_pins $pin]]
            puts "eco: buf_8 after $pin ([[$inst getMaster] getName]) for its slew or capacitance"
            insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_8 \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_electrical
            incr buffered
            incr changed_here
        }
    }
    if {$changed_here == 0} break
}
unset_case_analysis [get_ports scan_en]
set handle [open $report a]
puts $handle "drivers sized up for slew or capacitance: $sized_up, buffers after drivers at their largest size: $buffered"
close $handle
step_done repair
if {$reannotate} {
    report_figures "after the repair, kept nets extracted, changed nets estimated"
} else {
    report_figures "after the repair, changed nets estimated"
}

# Diodes for the antennas of the input
set input_diode_nets [place_diodes $input_antenna_pins input]
set input_rules [clear_rules $input_diode_nets]

# Legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[dict get $placed_before $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement

# Incremental global route
# Started after the repair, because an incremental route in memory stops repair_timing
# (GRT-0703). Every net that loses its wiring below, and every new net, is marked changed, so
# the global route gives new guides to them alone and the others keep their stored ones.
# A trial on the routed database showed which nets it knows: of four buffers added, the two
# whose nets were made before -start_incremental got no guide, the one made after it and the
# one whose net was made again after it got theirs.
global_route -start_incremental

# Wires of the changed nets
set changed 0
set new 0
set changed_names {}
dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        continue
    }
    lappend changed_names $name
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        # A net made before -start_incremental is unknown to the incremental route, which then
        # gives it no guide even when a pin is reconnected (run eco-route-inc: 58 new nets left
        # unrouted). Made again under the same name, it is routed like any new net.
        incr new
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        foreach iterm $iterms { $iterm connect $net }
        foreach bterm $bterms { $bterm connect $net }
        continue
    }
    odb::dbWire_destroy $wire
    incr changed
}
puts "eco: wiring removed from $changed changed nets, $new nets without wiring"
set handle [open $flow_out/changed_nets.txt w]
puts $handle [join [lsort $changed_names] "\n"]
close $handle

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set handle [open $report a]
puts $handle "changed nets rerouted $changed, new nets $new, antenna nets $violations, non-default rule cleared on $input_rules, cells kept in place [llength $locked]"
close $handle
step_done legalize

# Route of the changed nets
# The incremental global route gives guides to the changed and new nets alone. The detailed
# router then works from every net's guide, so untouched nets that it moves stay in their
# corridors.
global_route -end_incremental -congestion_report_file $report_dir/congestion_inc.rpt
route_and_count eco
step_done route

for {set round 1} {$round <= 3} {incr round} {
    set antenna_report $report_dir/antenna_eco_$round.rpt
    set antennas [check_antennas -report_file $antenna_report]
    set pins [violating_pins $antenna_report]
    set handle [open $report a]
    puts $handle "antenna round $round: $antennas nets, [llength $pins] pins"
    close $handle
    if {$antennas == 0} break
    if {[llength $pins] == 0} {
        puts "eco: $antennas antenna nets but no violating pin in $antenna_report"
        exit 1
    }

    global_route -start_incremental
    set diode_nets [place_diodes $pins $round]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_diodes [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set cleared_rules [clear_rules $diode_nets]
    dict for {name net} $diode_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set handle [open $report a]
    puts $handle "antenna round $round: non-default rule cleared on $cleared_rules"
    close $handle
    global_route -end_incremental
    route_and_count antenna_$round
}
if {$antennas > 0} {
    set antennas [check_antennas -report_file $report_dir/antenna_eco_4.rpt]
}
step_done antennas

# Fill and the final database
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unwired }
}
set handle [open $report a]
puts $handle "final: antenna nets $antennas, nets without wiring $unwired"
puts $handle "runtime_s [expr {[clock seconds] - $started}]"
close $handle
if {$unwired > 0} {
    puts "eco: $unwired nets have no wiring"
    exit 1
}
write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v
