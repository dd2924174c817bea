# Per-tile clock skew trim on a routed database (ECO_SKEW_TRIM = 1)
# Sourced by flow/eco.tcl, and by the timing-only trial flow/experiments/skew_trim. The design
# must be linked and timed with its extraction, the constraints read, and the estimator set up
# (estimate_parasitics -placement before read_spef), so that a net whose pins change is
# estimated again.
#
# The own clock check holds the late clk arrivals at ss of the sinks of each tile, of the west
# block and of the east end within 0.5 ns (specification, section Clock tree). After routing,
# the frozen design read 0.67 to 0.73 ns in the tiles and 0.68 ns in the west block (run
# eco-stages2). The latest leaves of tiles 0 and 1 and of the west block have no delay stage
# (record clock-stages), and balancing every leaf to one target moved 1,300 leaves and broke
# setup (run leaf-balance-sta). The trim therefore works on the tails only, in three steps:
#
# 1. Far loads. A tree cell on a local tree net whose removal halves the net's half-perimeter
#    and shortens it by 200 um or more, and that lies within 100 um of a pin of a sibling net
#    (driven by a cell of the same master on the same input net), moves to that sibling net,
#    with the antenna diodes of the first net within 20 um of it.
# 2. Dummy loads. The tree builder hangs dummy loads (buffers and inverters whose outputs drive
#    nothing) on tree nets to slow them. For the latest and the earliest leaf of each region over
#    the target, each dummy load on the leaf's input net and the three nets above is tried at the
#    smallest (late leaf) or largest (early leaf, drive 8 at most) size of its family. A trial
#    moves every leaf below that net, so it is judged by the region's skew and kept when that
#    falls by 5 ps or more.
# 2b. Bounding leaves. With reconnection, the top cell of a region's latest leaf moves to a
#    sibling net of the net it hangs on whose driver switches 50 ps or more earlier and has a
#    pin within 150 um of it, when that lowers the region's skew by 5 ps or more. Resizing only,
#    the latest and the earliest leaf's driver (a clock buffer still, if it also drives tree
#    cells) and each of its delay stages are tried at every size, and a trial is kept when it
#    moves the leaf's own bound 5 ps or more inwards without raising the region's skew; a leaf
#    that no resize moves is passed over for the next one.
# 3. Window. In each region still over the target, a window of the target's width less 20 ps is
#    placed. A leaf's reach is every position that one resized cell gives it (a leaf delay stage
#    at any clkbuf or clkdlybuf4s size, or the leaf's own driver, clock buffer or clock gate,
#    when it drives sinks only). The leaves that cannot reach the window stay, so the region's
#    skew becomes the span of the window and those leaves; the window (its start on a 5 ps
#    grid) with the smallest span is taken, then the one with the fewest moves. Each leaf outside the span takes the position
#    nearest the span's centre that keeps the floors.
#
# Every kept move keeps the worst setup slack (func, scan_en = 0) at or above the lower of the
# setup floor and its value before, and the worst hold slack at or above the hold floor. Steps 2,
# 2b and 3 run twice, since the window moves the leaves that bounded a region at first, and the
# second round finds the next ones. The setup and hold repairs of the ECO stage run after the
# trim.

namespace eval skew {
    variable groups
    variable pure
    variable tree_nets
    variable log {}
}

proc skew::figure {command pattern} {
    tee -quiet -variable text $command
    if {![regexp $pattern $text -> value]} {
        puts "skew: no figure in '$text'"
        exit 1
    }
    return $value
}
proc skew::wns {} { return [figure { report_worst_slack -max -digits 4 } {worst slack max (\S+)}] }
proc skew::tns {} { return [figure { report_tns -digits 4 } {tns max (\S+)}] }
proc skew::whs {} { return [figure { report_worst_slack -min -digits 4 } {worst slack min (\S+)}] }
proc skew::say {text} {
    variable log
    puts "skew: $text"
    lappend log $text
}

# Clock tree walk of the own clock check. A sink is a clock pin of a register or an SRAM.
proc skew::tree_cell {master} {
    return [regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s[0-9]+|sdlclkp|dlclkp)_[0-9]+$} [$master getName]]
}
proc skew::is_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {__(sdf|df|dl|sdl|edf|sedf)[a-z]*_[0-9]+$} [$master getName]]
}
proc skew::region_of {name} {
    if {[regexp {^u_tile([0-9])/} $name -> tile]} { return "tile$tile" }
    if {[string match u_output/* $name]} { return east }
    return west
}
proc skew::walk {} {
    variable groups [dict create]
    variable pure [dict create]
    variable tree_nets {}
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm clk] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend tree_nets $net
        set driver [$net getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        set only_sinks 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[tree_cell $master] && [[$iterm getMTerm] getName] in {A CLK}} {
                set only_sinks 0
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[is_sink $inst]} {
                dict lappend groups $driver_name "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$driver_name ne ""} { dict set pure $driver_name $only_sinks }
    }
}

proc skew::arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
# Sinks of a region: list of {arrival driver}
proc skew::region_items {region} {
    variable groups
    set items {}
    dict for {driver pins} $groups {
        foreach pin $pins {
            if {[region_of $pin] eq $region} { lappend items [list [arrival $pin] $driver] }
        }
    }
    return $items
}
proc skew::regions {} {
    variable groups
    set names {}
    dict for {driver pins} $groups { foreach pin $pins { lappend names [region_of $pin] } }
    return [lsort -unique $names]
}
proc skew::region_skew {region} {
    set sorted [lsort -real -index 0 [region_items $region]]
    return [list [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] [lindex $sorted 0 1] [lindex $sorted end 1]]
}
proc skew::skew_line {} {
    set out {}
    foreach region [regions] { lappend out [format "%s %.3f" $region [lindex [region_skew $region] 0]] }
    return [join $out ", "]
}
proc skew::group_range {driver region} {
    variable groups
    set values {}
    foreach pin [dict get $groups $driver] {
        if {[region_of $pin] eq $region} { lappend values [arrival $pin] }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# Leaf delay stages in front of a driver, nearest first
proc skew::stages_of {driver_name} {
    set stages {}
    set current [[ord::get_db_block] findInst $driver_name]
    while 1 {
        set input [$current findITerm A]
        if {$input eq "NULL"} { set input [$current findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set up [[$input getNet] getFirstOutput]
        if {$up eq "NULL" || ![string match clk_leaf_delay_* [[$up getInst] getName]]} break
        set current [$up getInst]
        lappend stages [$current getName]
    }
    return $stages
}
proc skew::allowed {master dont_use} {
    foreach pattern $dont_use {
        if {[string match $pattern $master]} { return 0 }
    }
    return [expr {[[ord::get_db] findMaster $master] ne "NULL"}]
}

# Step 1: far loads
proc skew::pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc skew::hpwl {points} {
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# Moves a load pin from one net to another, with the antenna diodes of the first net within
# 20 um of it; returns the diode pins moved.
proc skew::move_pin {iterm from to} {
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [pin_xy $iterm] x y
    $iterm disconnect
    $iterm connect $to
    set diodes {}
    foreach other [$from getITerms] {
        if {![string match *diode* [[[$other getInst] getMaster] getName]]} continue
        lassign [pin_xy $other] dx dy
        if {abs($dx - $x) + abs($dy - $y) < 20 * $um} {
            $other disconnect
            $other connect $to
            lappend diodes $other
        }
    }
    return $diodes
}
proc skew::reconnect_far_loads {} {
    variable tree_nets
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved 0
    foreach net $tree_nets {
        if {[string match *trunk*net_0 [$net getName]] || [$net getNonDefaultRule] ne "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
        }
        if {[llength $loads] < 3} continue
        set all [list [pin_xy $driver]]
        foreach iterm $loads { lappend all [pin_xy $iterm] }
        set full [hpwl $all]
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set siblings {}
        foreach other [[$input getNet] getITerms] {
            if {![$other isInputSignal] || [$other getInst] eq [$driver getInst]} continue
            set output [[$other getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"
                && [[[$other getInst] getMaster] getName] eq [[[$driver getInst] getMaster] getName]} {
                lappend siblings [$output getNet]
            }
        }
        foreach iterm $loads {
            if {![tree_cell [[$iterm getInst] getMaster]]} continue
            set rest [list [pin_xy $driver]]
            foreach other $loads { if {$other ne $iterm} { lappend rest [pin_xy $other] } }
            if {[hpwl $rest] > $full / 2 || $full - [hpwl $rest] < 200 * $um} continue
            lassign [pin_xy $iterm] x y
            set best ""
            set best_distance [expr {100 * $um}]
            foreach sibling $siblings {
                foreach other [$sibling getITerms] {
                    lassign [pin_xy $other] ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$distance < $best_distance} { set best $sibling; set best_distance $distance }
                }
            }
            if {$best eq ""} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set diodes [llength [move_pin $iterm $net $best]]
            incr moved
            say [format "far load %s from %s (%.0f to %.0f um) to %s (%.0f um away), %d diodes" $name [$net getName] \
                     [expr {$full / double($um)}] [expr {[hpwl $rest] / double($um)}] [$best getName] \
                     [expr {$best_distance / double($um)}] $diodes]
            break
        }
    }
    return $moved
}

# Step 2: dummy loads on the path of a region's latest or earliest leaf
proc skew::dummy_loads_above {driver_name} {
    set found {}
    set current [[ord::get_db_block] findInst $driver_name]
    for {set level 0} {$level < 4} {incr level} {
        set input [$current findITerm A]
        if {$input eq "NULL"} { set input [$current findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        foreach iterm [[$input getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} { lappend found $inst }
        }
        set up [[$input getNet] getFirstOutput]
        if {$up eq "NULL"} break
        set current [$up getInst]
    }
    return $found
}
proc skew::family_sizes {master dont_use} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} $master -> base size]} { return {} }
    set sizes {}
    foreach candidate {1 2 3 4 6 8} {
        if {[allowed ${base}_$candidate $dont_use]} { lappend sizes ${base}_$candidate }
    }
    return $sizes
}
proc skew::resize_dummy_loads {width setup_floor hold_floor dont_use} {
    upvar 1 wns wns whs whs
    set resized 0
    foreach region [regions] {
        set tried {}
        for {set step 0} {$step < 40} {incr step} {
            lassign [region_skew $region] before earliest latest
            if {$before <= $width} break
            set best ""
            set best_skew [expr {$before - 0.005}]
            foreach {driver side} [list $latest late $earliest early] {
                foreach inst [dummy_loads_above $driver] {
                    set current [[$inst getMaster] getName]
                    set sizes [family_sizes $current $dont_use]
                    if {[llength $sizes] < 2} continue
                    set master [expr {$side eq "late" ? [lindex $sizes 0] : [lindex $sizes end]}]
                    if {$master eq $current || "[$inst getName]/$master" in $tried} continue
                    lappend tried "[$inst getName]/$master"
                    replace_cell [$inst getName] $master
                    set trial_skew [lindex [region_skew $region] 0]
                    if {$trial_skew < $best_skew} {
                        set trial_whs [whs]
                        set trial_wns [wns]
                        if {$trial_whs >= $hold_floor && $trial_wns >= min($setup_floor, $wns)} {
                            set best [list [$inst getName] $current $master $trial_wns $trial_whs]
                            set best_skew $trial_skew
                        }
                    }
                    replace_cell [$inst getName] $current
                }
            }
            if {$best eq ""} break
            lassign $best name current master wns whs
            replace_cell $name $master
            incr resized
            say [format "dummy load %s %s %s to %s: skew %.3f to %.3f, setup %s, hold %s" $region $name \
                     [string map {sky130_fd_sc_hd__ {}} $current] [string map {sky130_fd_sc_hd__ {}} $master] \
                     $before $best_skew $wns $whs]
        }
    }
    return $resized
}

# Step 2b: a region's latest leaf onto an earlier sibling net, or its bounding leaves resized
# The top cell of the leaf's chain (its first delay stage, or the leaf driver) is tried on each
# sibling net of the net it hangs on (driven by a cell of the same master on the same input net)
# whose driver switches 50 ps or more earlier and that has a pin within 150 um of it. The trial is judged by the region's skew, kept when that falls
# by 5 ps or more within the floors, and undone otherwise.
proc skew::move_leaf {region leaf before setup_floor hold_floor triedVar} {
    upvar 1 $triedVar tried
    upvar 2 wns wns whs whs
    set block [ord::get_db_block]
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    set chain [stages_of $leaf]
    set top [$block findInst [expr {[llength $chain] ? [lindex $chain end] : $leaf}]]
    set input [$top findITerm A]
    if {$input eq "NULL"} { set input [$top findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *trunk*net_0 [$net getName]] || [$net getNonDefaultRule] ne "NULL"} { return "" }
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} { return "" }
    set driver_arrival [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lassign [pin_xy $input] x y
    set best ""
    set best_skew [expr {$before - 0.005}]
    foreach other [[$driver_input getNet] getITerms] {
        set sibling [$other getInst]
        if {![$other isInputSignal] || $sibling eq [$driver getInst]
            || [[$sibling getMaster] getName] ne [[[$driver getInst] getMaster] getName]} continue
        set output [$sibling findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set sibling_arrival [arrival "[$sibling getName]/X"]
        if {$sibling_arrival > $driver_arrival - 0.05} continue
        set near 0
        foreach pin [[$output getNet] getITerms] {
            lassign [pin_xy $pin] ox oy
            if {abs($ox - $x) + abs($oy - $y) <= 150 * $um} { set near 1; break }
        }
        if {!$near || "[$top getName]/[$sibling getName]" in $tried} continue
        lappend tried "[$top getName]/[$sibling getName]"
        set diodes [move_pin $input $net [$output getNet]]
        set trial_skew [lindex [region_skew $region] 0]
        if {$trial_skew < $best_skew} {
            set trial_whs [whs]
            set trial_wns [wns]
            if {$trial_whs >= $hold_floor && $trial_wns >= min($setup_floor, $wns)} {
                set best [list [$output getNet] $trial_wns $trial_whs]
                set best_skew $trial_skew
            }
        }
        $input disconnect
        $input connect $net
        foreach diode $diodes {
            $diode disconnect
            $diode connect $net
        }
    }
    if {$best eq ""} { return "" }
    lassign $best to wns whs
    set diodes [move_pin $input $net $to]
    say [format "late leaf %s %s from %s to %s, %d diodes: skew %.3f to %.3f, setup %s, hold %s" $region \
             "[$top getName]/[[$input getMTerm] getName]" [$net getName] [$to getName] [llength $diodes] \
             $before $best_skew $wns $whs]
    return $to
}
# A region's bounding leaf, resized: its driver, which may also drive tree cells, and each of
# its delay stages are tried at every size. Several leaves often bound a region together (the
# children of one early net), so a trial is judged by the leaf's own bound: it is kept when it
# moves that bound 5 ps or more towards the region's other end (counted up to the target's
# width from that end), leaves the leaf 5 ps or more inside that end, does not raise the
# region's skew and keeps the floors. A leaf moves one way only.
proc skew::resize_bound_leaf {region leaf side width setup_floor hold_floor dont_use} {
    upvar 2 wns wns whs whs
    set block [ord::get_db_block]
    lassign [region_skew $region] before
    set items [lsort -real -index 0 [region_items $region]]
    set region_low [lindex $items 0 0]
    set region_high [lindex $items end 0]
    lassign [group_range $leaf $region] low high
    set best ""
    set best_gain 0.005
    foreach cell [concat [list $leaf] [stages_of $leaf]] {
        set current [[[$block findInst $cell] getMaster] getName]
        if {[string match *sdlclkp* $current]} {
            set names {sdlclkp_1 sdlclkp_2 sdlclkp_4}
        } elseif {[string match *clkbuf_* $current] || [string match *clkdlybuf4s* $current]} {
            set names {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
            # A driver of tree cells stays a clock buffer.
            if {$cell eq $leaf && ![dict get $::skew::pure $leaf]} { set names {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1} }
        } else {
            continue
        }
        foreach name $names {
            set master sky130_fd_sc_hd__$name
            if {$master eq $current || ![allowed $master $dont_use]} continue
            replace_cell $cell $master
            lassign [group_range $leaf $region] new_low new_high
            if {$side eq "early"} {
                set gain [expr {min($new_low, $region_high - $width) - $low}]
                set inside [expr {$new_high <= $region_high - 0.005}]
            } else {
                set gain [expr {$high - max($new_high, $region_low + $width)}]
                set inside [expr {$new_low >= $region_low + 0.005}]
            }
            if {$gain > $best_gain && $inside && [lindex [region_skew $region] 0] <= $before + 1e-4} {
                set trial_whs [whs]
                set trial_wns [wns]
                if {$trial_whs >= $hold_floor && $trial_wns >= min($setup_floor, $wns)} {
                    set best [list $cell $current $master $trial_wns $trial_whs]
                    set best_gain $gain
                }
            }
            replace_cell $cell $current
        }
    }
    if {$best eq ""} { return "" }
    lassign $best cell current master wns whs
    replace_cell $cell $master
    say [format "bound leaf %s %s %s %s %s to %s: %.3f ns, skew %.3f to %.3f, setup %s, hold %s" $side $region $leaf $cell \
             [string map {sky130_fd_sc_hd__ {}} $current] [string map {sky130_fd_sc_hd__ {}} $master] $best_gain \
             $before [lindex [region_skew $region] 0] $wns $whs]
    return $cell
}
# The latest and the earliest leaf of a region that is not passed over, as {leaf side ...}
proc skew::bounding_leaves {region passed} {
    set items [lsort -real -index 0 [region_items $region]]
    set result {}
    foreach item [lreverse $items] {
        if {[lindex $item 1] ni $passed} { lappend result [lindex $item 1] late; break }
    }
    foreach item $items {
        if {[lindex $item 1] ni $passed} { lappend result [lindex $item 1] early; break }
    }
    return $result
}
proc skew::move_late_leaves {width setup_floor hold_floor dont_use} {
    variable reconnecting
    upvar 1 wns wns whs whs
    set moved 0
    foreach region [regions] {
        set tried {}
        set stuck {}
        set sides [dict create]
        for {set step 0} {$step < ($reconnecting ? 12 : 60)} {incr step} {
            lassign [region_skew $region] before earliest latest
            if {$before <= $width} break
            set done 0
            if {$reconnecting} {
                # The latest leaf onto an earlier sibling net; the step ends where that fails.
                if {[move_leaf $region $latest $before $setup_floor $hold_floor tried] ne ""} {
                    incr moved
                    set done 1
                }
            } else {
                # The latest or else the earliest leaf resized; a leaf that no resize moves is
                # passed over, and the next one that bounds the region is taken.
                # A leaf moves one way only: once resized, it is passed over as a bound of
                # the other side.
                foreach {leaf side} [bounding_leaves $region $stuck] {
                    if {[dict exists $sides $leaf] && [dict get $sides $leaf] ne $side} {
                        lappend stuck $leaf
                        continue
                    }
                    if {[resize_bound_leaf $region $leaf $side $width $setup_floor $hold_floor $dont_use] ne ""} {
                        dict set sides $leaf $side
                        incr moved
                        set done 1
                        break
                    }
                    lappend stuck $leaf
                }
            }
            # Resizing only, the next bounding leaves are taken until the step count runs out.
            if {!$done && $reconnecting} break
            if {!$done && [llength [bounding_leaves $region $stuck]] == 0} break
        }
    }
    return $moved
}

# Step 3: window
proc skew::window_trim {target width setup_floor hold_floor dont_use} {
    variable pure
    upvar 1 wns wns whs whs
    set block [ord::get_db_block]
    set stage_masters {}
    foreach name {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
        if {[allowed sky130_fd_sc_hd__$name $dont_use]} { lappend stage_masters sky130_fd_sc_hd__$name }
    }
    set gate_masters {}
    foreach name {sdlclkp_1 sdlclkp_2 sdlclkp_4} {
        if {[allowed sky130_fd_sc_hd__$name $dont_use]} { lappend gate_masters sky130_fd_sc_hd__$name }
    }
    set moves 0
    set left 0
    foreach region [regions] {
        if {[lindex [region_skew $region] 0] <= $target} continue
        # Leaves of the region: driver -> {low high}
        set leaves [dict create]
        foreach item [region_items $region] {
            lassign $item value driver
            if {[dict exists $leaves $driver]} {
                lassign [dict get $leaves $driver] low high
                dict set leaves $driver [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
            } else {
                dict set leaves $driver [list $value $value]
            }
        }
        # Positions with one cell resized: driver -> list of {low high cell master}, current first
        set positions [dict create]
        dict for {driver range} $leaves {
            set options [list [list {*}$range "" ""]]
            set cells [stages_of $driver]
            if {[dict exists $pure $driver] && [dict get $pure $driver]} { lappend cells $driver }
            foreach cell $cells {
                set current [[[$block findInst $cell] getMaster] getName]
                set masters [expr {[string match *sdlclkp* $current] ? $gate_masters : $stage_masters}]
                foreach master $masters {
                    if {$master eq $current} continue
                    replace_cell $cell $master
                    lassign [group_range $driver $region] new_low new_high
                    replace_cell $cell $current
                    lappend options [list $new_low $new_high $cell $master]
                }
            }
            dict set positions $driver $options
        }
        # Window: the leaves that cannot reach it stay where they are, so the region's skew
        # becomes the span of the window and those leaves. The window with the smallest span
        # is taken, and then the one with the fewest moves; a leaf inside the span stays.
        set best ""
        set starts {}
        dict for {driver options} $positions {
            foreach option $options { lappend starts [expr {floor([lindex $option 0] * 200) / 200.0}] }
        }
        foreach low [lsort -real -unique $starts] {
            set span_low $low
            set span_high [expr {$low + $width}]
            dict for {driver options} $positions {
                set reach 0
                foreach option $options {
                    if {[lindex $option 0] >= $low - 1e-6 && [lindex $option 1] <= $low + $width} { set reach 1; break }
                }
                if {!$reach} {
                    lassign [lindex $options 0] now_low now_high
                    set span_low [expr {min($span_low, $now_low)}]
                    set span_high [expr {max($span_high, $now_high)}]
                }
            }
            set moved 0
            set unreachable 0
            dict for {driver options} $positions {
                lassign [lindex $options 0] now_low now_high
                if {$now_low >= $span_low - 1e-6 && $now_high <= $span_high + 1e-6} continue
                incr moved
            }
            set span [expr {round(($span_high - $span_low) * 1000)}]
            if {$best eq "" || $span < [lindex $best 0] || ($span == [lindex $best 0] && $moved < [lindex $best 1])} {
                set best [list $span $moved $span_low $span_high]
            }
        }
        lassign $best span moved best_low high_edge
        say [format "%s: %d leaves, span %.3f to %.3f ns, %d to move" $region [dict size $leaves] $best_low $high_edge $moved]
        dict for {driver range} $leaves {
            lassign $range low high
            if {$low >= $best_low - 1e-6 && $high <= $high_edge + 1e-6} continue
            set trials {}
            foreach option [lrange [dict get $positions $driver] 1 end] {
                lassign $option new_low new_high cell master
                if {$new_low >= $best_low - 1e-6 && $new_high <= $high_edge + 1e-6} {
                    set centre [expr {abs(($new_low + $new_high) / 2.0 - ($best_low + $high_edge) / 2.0)}]
                    lappend trials [list $centre $cell $master $new_low $new_high]
                }
            }
            set kept 0
            foreach trial [lsort -real -index 0 $trials] {
                lassign $trial centre cell master new_low new_high
                set current [[[$block findInst $cell] getMaster] getName]
                replace_cell $cell $master
                set trial_whs [whs]
                set trial_wns [wns]
                if {$trial_whs >= $hold_floor && $trial_wns >= min($setup_floor, $wns)} {
                    set wns $trial_wns
                    set whs $trial_whs
                    incr moves
                    set kept 1
                    say [format "move %s %s %s %s to %s: %.3f..%.3f to %.3f..%.3f ns, setup %s, hold %s" $region $driver \
                             $cell [string map {sky130_fd_sc_hd__ {}} $current] [string map {sky130_fd_sc_hd__ {}} $master] \
                             $low $high $new_low $new_high $wns $whs]
                    break
                }
                replace_cell $cell $current
            }
            if {!$kept} {
                incr left
                say [format "left %s %s %.3f..%.3f ns (%d positions, %d inside)" $region $driver $low $high \
                         [llength [dict get $positions $driver]] [llength $trials]]
            }
        }
    }
    return [list $moves $left]
}

# The trim. Returns the number of far loads, dummy loads, late leaves and window moves. With
# reconnect = 0 the trim only resizes cells (no far loads, no leaf onto a sibling net): a
# reconnected net is judged on its placement estimate, and on the result of run skew-trim-pass1
# the leaves moved between the nets of tap 3_1 came out 0.1 to 0.3 ns earlier once routed than
# judged, while a resized cell keeps its nets and their extraction.
proc skew::trim {target setup_floor hold_floor dont_use {reconnect 1}} {
    variable reconnecting $reconnect
    set margin 0.02
    set width [expr {$target - $margin}]
    walk
    set far [expr {$reconnect ? [reconnect_far_loads] : 0}]
    set_case_analysis 0 [get_ports scan_en]
    set wns [wns]
    set whs [whs]
    say "before: setup $wns ns, tns [tns] ns, hold $whs ns; skew [skew_line]"
    set dummies 0
    set late 0
    set moves 0
    foreach round {1 2} {
        incr dummies [resize_dummy_loads $width $setup_floor $hold_floor $dont_use]
        incr late [move_late_leaves $width $setup_floor $hold_floor $dont_use]
        lassign [window_trim $target $width $setup_floor $hold_floor $dont_use] round_moves left
        incr moves $round_moves
        say "after round $round: $far far loads, $dummies dummy loads, $late late leaves, $moves window moves, $left leaves left; setup $wns ns, tns [tns] ns, hold $whs ns; skew [skew_line]"
    }
    unset_case_analysis [get_ports scan_en]
    return [list $far $dummies $late $moves]
}
