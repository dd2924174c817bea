# Self-test of the trunk hold (flow/eco_hold.tcl) on a routed database (HOLD_DATABASE)
# HOLD_CASE=unchanged holds the trunk and attaches it again, which must pass. HOLD_CASE=replaced
# swaps one held trunk net's kept wire for an empty one while it is held, which the release
# must report and stop on.
read_db $::env(HOLD_DATABASE)
source [file join [file dirname [info script]] eco_hold.tcl]
hold_trunk
if {[llength $::held_trunk] == 0} {
    puts "eco-hold-selftest: no trunk net held"
    exit 1
}
if {$::env(HOLD_CASE) eq "replaced"} {
    lassign [lindex $::held_trunk 0] net wire signature
    $net clearSpecial
    $wire attach $net
    odb::dbWire_destroy $wire
    set empty [odb::dbWire_create $net]
    $empty detach
    $net setSpecial
    lset ::held_trunk 0 1 $empty
    puts "eco-hold-selftest: kept wire of [$net getName] replaced"
}
release_trunk
puts "eco-hold-selftest: released unchanged"
