# Deliberate test bug for the BIST run: bit 5 of one queue macro's BIST write
# data is tied low, so the March elements that write ones read back a zero.
# FAULT_FLOW names the layout's folder, build/flow by default
set flow build/flow
if {[info exists ::env(FAULT_FLOW)]} {
    set flow $::env(FAULT_FLOW)
}
read_db $flow/final.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set low [[$inst findITerm L_LO] getNet]
        break
    }
}
set macro [$block findInst {u_core.g_group\[1\].u_queue.u_sram.u_macro}]
set data_bit [$macro findITerm {B_BIST_DIN[5]}]
$data_bit disconnect
$data_bit connect $low
puts "B_BIST_DIN\[5\] of [$macro getName] on [$low getName]"
write_db $flow/final.odb
