# Cells that drive nothing in a database
source [file join [file dirname [info script]] .. flow config.tcl]

set database [file normalize $::env(CHECK_LOADS_DB)]
if {![file readable $database]} {
    puts "LOADS FAIL: no database $database"
    exit 1
}
read_db $database
set cells [unloaded_cells]
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $spare_pattern [$inst getName]]} {
        incr spares
    }
}
foreach inst $cells {
    puts "unloaded [$inst getName] ([[$inst getMaster] getName])"
}
if {[llength $cells] > 0} {
    puts "LOADS FAIL: [llength $cells] cells of [file tail $database] drive nothing"
    exit 1
}
puts "LOADS PASS: every cell of [file tail $database] drives a load, apart from $spares spares and fill, decap, tie and antenna cells"
