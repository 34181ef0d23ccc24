# Deliberate test bug for the shift simulation: one mid-chain flop takes its
# scan input from its own output, so nothing shifts past it.
# FAULT_FLOW names the layout's folder, build/flow by default
set flow build/flow
if {[info exists ::env(FAULT_FLOW)]} {
    set flow $::env(FAULT_FLOW)
}
read_db $flow/final.odb
foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set driver [[$scan_in getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
        $scan_in disconnect
        $scan_in connect [[$inst findITerm Q] getNet]
        puts "scan input of [$inst getName] now on its own output"
        break
    }
}
write_db $flow/final.odb
