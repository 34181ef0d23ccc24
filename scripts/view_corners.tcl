# Timing corners of the hand-off views, each on one of the kit's RC corners
set corner_rc {slow max typ nom fast min}
set typ_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
    lappend typ_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set rcx_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

proc read_corner_libraries {corner} {
    global thread_count
    set_thread_count $thread_count
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
}
