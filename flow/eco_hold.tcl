# Clock trunk held through the ECO's detailed routes
# In a session of its own, the detailed router reads the trunk's non-default wiring as faulty:
# the unchanged, DRC-clean database of run backend-pass5 gave 711 met3 spacing faults, all on
# trunk nets, and the wiring that the router wrote back for them lost segments (run eco-frozen:
# 11 trunk opens, clk among them). Before each detailed route every wired trunk net (a net with
# a non-default rule, or a clock net with a port) is held: its wire is detached and kept, its
# shapes are copied into a special wire (segments as COREWIRE, which the router does not extend
# at their ends), its guides are cleared and the net is made special, so that the router sees
# fixed shapes only. After the route the copy is removed and the kept wire attached again; a
# trunk net whose wiring then differs stops the stage. A trunk net that an ECO step rerouted
# has no wire at that point and is routed like any other net.

proc trunk_net {net} {
    if {[$net getNonDefaultRule] ne "NULL"} { return 1 }
    return [expr {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0}]
}

# Shape count and coordinate sum of a wire, to compare it before and after the route
# (dbWire::getLength reaches Tcl as an unconverted 64-bit pointer).
proc wire_signature {wire} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set count 0
    set sum 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            incr count
            set sum [expr {$sum + [$box xMin] + [$box yMin] + [$box xMax] + [$box yMax]}]
        }
    }
    return [list $count $sum]
}

proc hold_trunk {} {
    set ::held_trunk {}
    set shapes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || ![trunk_net $net]} continue
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getVia] }
                    set point [$shape cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    # A special segment needs an even width; an odd one is widened by one unit.
                    set x_max [$box xMax]
                    if {([$box xMax] - [$box xMin]) % 2 && ([$box yMax] - [$box yMin]) % 2} { incr x_max }
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $x_max [$box yMax] COREWIRE
                }
                incr shapes
            }
        }
        lappend ::held_trunk [list $net $wire [wire_signature $wire]]
        $wire detach
        $net clearGuides
        $net setSpecial
    }
    puts "eco: [llength $::held_trunk] trunk nets held as $shapes fixed shapes"
}

proc release_trunk {} {
    set changed {}
    foreach item $::held_trunk {
        lassign $item net wire signature
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $wire attach $net
        if {[$net getWire] ne $wire || [wire_signature $wire] ne $signature} {
            lappend changed [$net getName]
        }
    }
    puts "eco: [llength $::held_trunk] trunk nets attached again"
    set ::held_trunk {}
    if {[llength $changed] > 0} {
        puts "eco: trunk wiring changed on [join $changed { }]"
        exit 1
    }
}
