# Synthesis of baryte_chip against the slow corner
yosys -import
source [file join [file dirname [info script]] config.tcl]

set rtl_files $::env(RTL_FILES)
set stdcell_slow [lindex $slow_libs 0]

# cell views as black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# The chip has no HEAD_DEPTH, and read_slang -G reaches only the top, so the
# core is elaborated first with its parameters and the chip links to it.
# WIDE_POP_ENABLES=1 builds the head gates' wider enables, for comparison.
set wide_pop_enables [expr {[info exists ::env(WIDE_POP_ENABLES)] ? $::env(WIDE_POP_ENABLES) : 0}]
set core_files [lsearch -all -inline -not -glob $rtl_files */baryte_chip.sv]
set chip_files [lsearch -all -inline -glob $rtl_files */baryte_chip.sv]
read_slang --ignore-assertions --top baryte_core -G HEAD_DEPTH=$head_depth \
    -G WIDE_POP_ENABLES=$wide_pop_enables {*}$core_files
read_slang --ignore-assertions --top baryte_chip {*}$chip_files
hierarchy -check -top $design_name
log "HEAD_DEPTH $head_depth WIDE_POP_ENABLES $wide_pop_enables"

# Every pad stays, also one whose core side is unread until scan is stitched.
setattr -set keep 1 {t:sg13g2_IOPad*}
chformal -remove

# generic synthesis, flat
synth -flatten -top $design_name

# readable flop names
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# map to the kit
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_slow {*}$dont_use_args
opt
setundef -zero

set abc_constraints $build_dir/abc.constr
set out [open $abc_constraints w]
puts $out "set_driving_cell sg13g2_buf_4"
puts $out "set_load 6.0"
close $out
set period_ps [expr {round($core_period_ns * 1000)}]
abc -liberty $stdcell_slow -D $period_ps -constr $abc_constraints {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low

# reports and netlist
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
