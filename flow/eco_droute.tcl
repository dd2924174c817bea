# Detailed route of an ECO step, with the clock trunk held, stopped when violations remain
source [file join [file dirname [info script]] eco_hold.tcl]
proc route_and_count {tag} {
    set drc_report $::report_dir/route_drc_$tag.rpt
    hold_trunk
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    release_trunk
    set faults 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        foreach line [split [read $handle] "\n"] {
            if {[string match -nocase "*violation type*" $line]} { incr faults }
        }
        close $handle
    }
    puts "eco: route $tag left $faults violations"
    if {$faults > 0} {
        puts "eco: the detailed route did not converge"
        exit 1
    }
}
