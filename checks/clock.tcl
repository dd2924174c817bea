# Clock insertion delay, skew, port-register spread and clock-tree slew at one corner
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set report_file $::env(CLOCK_REPORT)
set root [file dirname [file dirname [file normalize [info script]]]]
# CLOCK_CELL_LIB_DIR names another folder of the cell Liberty files, such as the kit update's copy.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists ::env(CLOCK_CELL_LIB_DIR)] && $::env(CLOCK_CELL_LIB_DIR) ne ""} {
    set cell_lib_dir $::env(CLOCK_CELL_LIB_DIR)
}
set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(CLOCK_SRAM_LIB)
set sdc_slew_limit 1.5
set clock_skew_limit 1.0
set region_skew_limit 0.5
set_thread_count 4

read_db $::env(CLOCK_ODB)
read_liberty $cell_lib
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Parasitics
# A placed database without routing can only be estimated, which is for development and is
# marked in the report.
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics_note "estimated from placement, not extracted"
} else {
    read_spef $parasitics
    set parasitics_note "read from [file tail $parasitics]"
}

set block [ord::get_db_block]
set failures 0
set report [open $report_file w]
proc line {text} {
    puts $::report $text
    puts $text
}
proc fail {text} {
    line "FAIL  $text"
    incr ::failures
}
line "corner $corner, parasitics $parasitics_note"
line "arrivals are late rising-edge arrivals with the SDC's derates, in ns"

# Liberty slew limit of a pin
# The pin's own max_transition if it has one, else the library default.
array set library_text {}
foreach file [list $cell_lib $sram_lib] {
    set handle [open $file]
    set library_text($file) [read $handle]
    close $handle
}
array set limit_cache {}
proc liberty_limit {master pin} {
    global library_text limit_cache
    if {[info exists limit_cache($master/$pin)]} { return $limit_cache($master/$pin) }
    set limit ""
    foreach file [array names library_text] {
        set text $library_text($file)
        if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell_at]} continue
        set start [lindex $cell_at 0]
        regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit
        set next_cell [string first "cell (" $text [expr {$start + 1}]]
        if {$next_cell < 0} { set next_cell [string length $text] }
        set cell_text [string range $text $start $next_cell]
        if {[regexp -indices "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $pin]\"?\\s*\\)" $cell_text pin_at]} {
            set pin_text [string range $cell_text [lindex $pin_at 1] end]
            set pin_end [regexp -inline -indices {\n\s*pin\s*\(} $pin_text]
            if {$pin_end ne ""} { set pin_text [string range $pin_text 0 [lindex $pin_end 0 0]] }
            regexp {\n\s*max_transition\s*:\s*([0-9.eE+-]+)} $pin_text -> limit
        }
        break
    }
    set limit_cache($master/$pin) $limit
    return $limit
}

# Clock tree of a port
# Walks forward from the port through buffers, inverters and clock gates. Every pin met is a
# tree pin, and a clock pin of anything else is a sink.
proc tree_cell {master} {
    return [regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s[0-9]+|sdlclkp|dlclkp)_[0-9]+$} [$master getName]]
}
# A buffer or inverter whose outputs drive no net is a dummy load, not a sink
set dummy_loads {}
proc dummy_load {inst} {
    if {![regexp {__(clkbuf|buf|bufinv|clkinv|inv|clkinvlp)_[0-9]+$} [[$inst getMaster] getName]]} { return 0 }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return 0 }
    }
    return 1
}
proc clock_tree {port} {
    set tree_pins {}
    set sinks {}
    set queue [list [[$::block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend tree_pins [list $name [$master getName] [[$iterm getMTerm] getName]]
            if {![$iterm isInputSignal]} continue
            if {[tree_cell $master] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[string match sky130_fd_sc_hd__diode_* [$master getName]]} {
                # Antenna diodes hang on tree nets from the trunk down, and are no sinks.
            } elseif {[dummy_load $inst]} {
                # The tree builder's dummy loads (clkload*) trim a net's load and clock nothing.
                lappend ::dummy_loads $name
            } else {
                lappend sinks $name
            }
        }
    }
    return [list $tree_pins $sinks]
}

proc arrivals {pin_names} {
    set values {}
    foreach name $pin_names {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} { return [list $name] }
        lappend values $arrival
    }
    return $values
}

proc summary {label values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {max($high - $mean, $mean - $low)}]
    line [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high \
              [expr {$high - $low}] $spread]
}

# Registers on the ports of an interface
# Taken from the timed paths, one per register, that start or end at the ports. Each path
# gives up its pin name before any other timing query, which would free the path objects.
proc port_register_clocks {patterns} {
    set clock_pins {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set side endpoint
        } else {
            set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 1]
            set side startpoint
        }
        foreach path $paths {
            set pin [get_full_name [get_property $path $side]]
            regsub {/[^/]+$} $pin "" inst
            if {$inst eq $pin} continue
            if {[string match *dlclkp* [get_property [get_cells $inst] ref_name]]} continue
            foreach name {CLK clk0 clk1} {
                set clock_pin [get_pins -quiet "$inst/$name"]
                if {$clock_pin ne ""} { lappend clock_pins [get_full_name $clock_pin] }
            }
        }
    }
    return [lsort -unique $clock_pins]
}

# Insertion delay and spread
line ""
line [format "%-28s %6s %8s %8s %8s %8s %8s" group pins min mean max skew spread]
set interfaces {
    clk  {jet_valid jet_data* jet_ready}  jet
    clk  {req_valid req_data* req_ready}  req
    pclk {psel penable pwrite paddr* pwdata* prdata* pready pslverr}  apb
}
foreach clock {clk pclk} {
    lassign [clock_tree $clock] tree_pins($clock) sinks
    set values [arrivals $sinks]
    if {[llength $sinks] == 0 || [llength $values] != [llength $sinks]} {
        fail "$clock has [llength $sinks] sinks, and [lindex $values 0] has no clock arrival"
        continue
    }
    summary "$clock sinks" $values
    if {[llength $::dummy_loads]} {
        line [format "%-28s %6d   (not sinks: buffers whose outputs drive nothing)" "$clock dummy loads" [llength $::dummy_loads]]
        set ::dummy_loads {}
    }
    if {$clock eq "clk"} {
        # Skew targets of the specification (section Clock tree), at every corner. The
        # tighter target holds inside each tile and inside the west block and the east end.
        set regions [dict create]
        foreach sink $sinks value $values {
            if {[regexp {^u_tile([0-9])/} $sink -> tile]} {
                set region "tile $tile"
            } elseif {[string match u_output/* $sink]} {
                set region "east end"
            } else {
                set region "west block"
            }
            dict lappend regions $region $value
        }
        set clock_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$clock_skew > $clock_skew_limit} {
            fail [format "clk skew %.3f ns over the %.1f ns target" $clock_skew $clock_skew_limit]
        }
        foreach region [lsort [dict keys $regions]] {
            set region_values [dict get $regions $region]
            set region_skew [expr {[tcl::mathfunc::max {*}$region_values] - [tcl::mathfunc::min {*}$region_values]}]
            summary "clk $region" $region_values
            if {$region_skew > $region_skew_limit} {
                fail [format "clk skew %.3f ns in the %s, over the %.1f ns target" $region_skew $region $region_skew_limit]
            }
        }
    }
    set macro_pins {}
    foreach sink $sinks {
        if {[regexp {/clk[01]$} $sink]} { lappend macro_pins $sink }
    }
    if {[llength $macro_pins]} { summary "$clock SRAM clock pins" [arrivals $macro_pins] }
    set all_port_pins {}
    foreach {port_clock patterns label} $interfaces {
        if {$port_clock ne $clock} continue
        set pins [port_register_clocks $patterns]
        if {[llength $pins] == 0} {
            fail "no registers found on the $label ports"
            continue
        }
        summary "$clock $label port registers" [arrivals $pins]
        lappend all_port_pins {*}$pins
    }
    if {$clock eq "clk" && [llength $all_port_pins]} {
        summary "clk port registers" [arrivals [lsort -unique $all_port_pins]]
    }
}
line "skew is max minus min, spread the largest distance from the mean"

# Annotation of the clock nets
if {$parasitics ne "placement"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    set drivers [dict create clk 1 pclk 1]
    foreach clock {clk pclk} {
        if {![info exists tree_pins($clock)]} continue
        foreach entry $tree_pins($clock) {
            lassign $entry name master pin
            if {$pin in {X Y GCLK}} { dict set drivers [string map {\\ ""} $name] 1 }
        }
    }
    set missing 0
    foreach text_line [split $unannotated "\n"] {
        if {[dict exists $drivers [string trim $text_line]]} { incr missing }
    }
    if {$missing} { fail "$missing clock-tree drivers have no parasitics" }
}

# Slew at every pin of the clock trees
line ""
line [format "%-6s %6s %8s %8s  %s" clock pins worst limit pin]
foreach clock {clk pclk} {
    if {![info exists tree_pins($clock)]} continue
    set worst_margin 1e9
    set worst_text ""
    set over 0
    foreach entry $tree_pins($clock) {
        lassign $entry name master pin
        set slew [get_property [get_pins $name] slew_max]
        set limit [liberty_limit $master $pin]
        if {$limit eq ""} {
            fail "no Liberty slew limit for $master/$pin"
            set limit $sdc_slew_limit
        }
        set limit [expr {min($limit, $sdc_slew_limit)}]
        set margin [expr {$limit - $slew}]
        if {$margin < 0} {
            incr over
            puts $report [format "over   %s %.3f, limit %.3f" $name $slew $limit]
        }
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst_text [format "%-6s %6d %8.3f %8.3f  %s" $clock [llength $tree_pins($clock)] $slew $limit $name]
        }
    }
    line $worst_text
    if {$over} { fail "$over pins of the $clock tree over their slew limit" }
}

close $report
if {$failures} {
    puts "clock $corner: $failures failed"
    exit 1
}
puts "clock $corner: passed"
