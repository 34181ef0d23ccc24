# Deliberate test bug for the BIST run: the enable of one rate macro's read
# capture gate is tied low, so its capture flops keep their reset value and
# the March elements that read ones compare zeros.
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
if {![info exists low]} {
    error "no sg13g2_tielo in $flow/final.odb"
}

# The gate keeps its RTL name through synthesis, and the tree is built below
# it, so its enable pin is the one on the cell of that name.
set gate [$block findInst {u_core.g_group\[2\].u_rate.u_sram.u_gate_capture.u_cell}]
if {$gate eq "NULL"} {
    error "no read capture gate of group 2's rate macro in $flow/final.odb"
}
if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    error "[$gate getName] is a [[$gate getMaster] getName], not a clock gate"
}
set enable [$gate findITerm GATE]
$enable disconnect
$enable connect $low
puts "GATE of [$gate getName] on [$low getName]"
write_db $flow/final.odb
