# Deliberate test bug for the IR runs: VDD and VSS each keep one bond pad as
# a feed, in place of five.
read_db build/flow/final.odb
foreach net {VDD VSS} {
    set pins [[[ord::get_db_block] findBTerm $net] getBPins]
    foreach pin [lrange $pins 1 end] {
        odb::dbBPin_destroy $pin
    }
    puts "$net keeps 1 of [llength $pins] bond pad feeds"
}
write_db build/flow/final.odb
