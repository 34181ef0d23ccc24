# Read-back of a netlist view in Yosys against the kit's cells
yosys -import

set path $::env(CHECK_FILE)
set top $::env(CHECK_TOP)
set view [string map [list $top netlist] [file rootname [file tail $path]]]

proc fail {message} {
    puts "VIEW FAIL $::view: $message"
    exit 1
}

# cell views as black boxes
# Only the LEF views name every pin with the supplies, so the black boxes
# are written from them.
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set stubs $check_dir/$view.cells.v
set out [open $stubs w]
foreach lef $::env(CHECK_LEFS) {
    set in [open $lef]
    set macro ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            set widths {}
        } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            # bus bits make one vector port
            set bit -1
            regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
            if {![dict exists $widths $pin] || $bit > [dict get $widths $pin]} {
                dict set widths $pin $bit
            }
        } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
            set ports {}
            foreach pin [dict keys $widths] {
                lappend ports "\\$pin "
            }
            puts $out "(* blackbox *) module $macro ([join $ports {, }]);"
            dict for {pin top_bit} $widths {
                set range [expr {$top_bit >= 0 ? "\[$top_bit:0\] " : ""}]
                puts $out "    inout $range\\$pin ;"
            }
            puts $out "endmodule"
            set macro ""
        }
    }
    close $in
}
close $out
read_verilog -lib $stubs

# A reader's error ends the run without a verdict line.
read_verilog -noautowire $path
hierarchy -check -top $top
tee -q -o $check_dir/$view.stat.txt stat -top $top
set handle [open $check_dir/$view.stat.txt]
set stat [read $handle]
close $handle
if {![regexp {(\d+)\s+cells} $stat -> cells]} {
    fail "no cell count"
}
puts "VIEW PASS $view: [file tail $path], top $top, $cells cells, each a cell of the kit's LEF views with its pins"
