# Baryte-Concentrator sign-off, one flat level with its pad ring: what both
# configurations share
design = "design.json"

# a flat die of about 31,000 cells and eight SRAMs
patience = 4

# The layout's folder; a trial build elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# pad views of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# board load on the output pads
[[timing.macro_pin]]
name = ["g_frame_pad*.u_pad/pad", "u_pad_frame_clk/pad", "u_pad_ring_dout/pad"]
reason = "each 30 mA output pad drives the 10 pF board load, above its 2.6 pF Liberty limit but inside its delay tables, which reach 30 pF"

# asynchronous inputs and test controls
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted at once and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "outside pin, taken into core_clk by the BIST engine's two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "scan controls, held for a whole test and low in functional use"

# lane words, xing_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_input*.u_input.held_toggle"]
reason = "each lane's word toggle, flipped once per word event"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_input*.u_input.held_status", "u_core.g_input*.u_input.held_channel", "u_core.g_input*.u_input.held_tag", "u_core.g_input*.u_input.held_period"]
reason = "held word, stable for eight crossings and captured in the cycle after the synchronized toggle changes"

# lane pins into their sampling flops
# The lane pins are system-synchronous to xing_clk and are timed into
# pin_sample by their input delays (interface document, Ports). lane_d[0]
# to lane_d[7] also carry scan-in data, and the bound on their paths to the
# chains' first scan inputs makes the command take them as asynchronous.
[[crossing]]
scheme = "other"
from = ["lane_d"]
to = ["u_core.g_input*.u_input.pin_sample"]
reason = "system-synchronous lane pins, timed into their sampling flops against xing_clk by their input delays; lane_d[0] to lane_d[7] count as asynchronous only because their scan-in paths to the chains' first scan inputs carry a maximum delay"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.config_toggle", "u_core.u_ring.snapshot_request", "u_core.u_ring.snapshot_acknowledge", "u_core.u_ring.shadow[0]", "u_core.u_ring.shadow[1]"]
reason = "configuration update toggle into both domains, snapshot request and acknowledge toggles, and the core and crossing soft resets"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.shadow", "u_core.u_ring.snapshot"]
reason = "configuration shadows, loaded by the synchronized update toggle, and the counter snapshot, loaded into the chain only after the synchronized acknowledge"

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement: scan_en reaches every scan flop's SCE, and in test mode frame_d[7:0] carry the chain ends in place of lane_d[7:0]"

# hand-off views
[[rebuilt]]
committed = "doc/pinout.csv"
built = "build/views/baryte_chip_pinout.csv"

# faults of the project's own checks
# Each build damages the copy's layout or views in place. A fault whose make
# target reaches back into the flow's stages needs those databases in the
# copy, so that make finds them up to date.
[[fault]]
name = "scan_chain_cut"
build = "openroad -no_init -exit tests/cases/faults/scan_chain_cut.tcl"
command = "make scan-sim SCAN_DB=build/flow/final.odb"
says = "SCAN SHIFT FAIL"
release = true
needs = ["build/flow/synth.v", "build/flow/floorplan.odb", "build/flow/pdn.odb", "build/flow/global_place.odb", "build/flow/scan.odb", "build/flow/place.odb", "build/flow/cts.odb", "build/flow/route.odb", "build/flow/eco.odb", "build/flow/eco_clocks.odb", "build/flow/eco_setup.odb", "build/flow/final.odb"]

[[fault]]
patch = "tests/cases/faults/four_state_frame_clock.patch"
command = "make four-state"
says = "FOUR STATE FAIL"

[[fault]]
name = "bist_stuck_bit"
build = "openroad -no_init -exit tests/cases/faults/bist_stuck_bit.tcl"
command = "make bist-sim"
says = "BIST NETLIST FAIL"
release = true

[[fault]]
name = "ir_weak_grid"
build = "openroad -no_init -exit tests/cases/faults/ir_weak_grid.tcl"
command = "make ir-loads"
says = "IR LOADS FAIL"
release = true

[[fault]]
name = "density_no_fill"
build = "cp build/flow/final_cells.gds build/flow/final.gds"
command = "make density"
says = "DENSITY FAIL"
release = true
needs = ["build/flow/synth.v", "build/flow/floorplan.odb", "build/flow/pdn.odb", "build/flow/global_place.odb", "build/flow/scan.odb", "build/flow/place.odb", "build/flow/cts.odb", "build/flow/route.odb", "build/flow/eco.odb", "build/flow/eco_clocks.odb", "build/flow/eco_setup.odb", "build/flow/final.odb", "build/flow/final_cells.gds", "build/flow/final.gds"]

[[fault]]
name = "signal_layer_top"
build = "python3 tests/cases/faults/signal_layer_top.py && touch build/flow/final.odb"
command = "make signal-layers"
says = "signal segments above Metal5"
needs = ["build/flow/synth.v", "build/flow/floorplan.odb", "build/flow/pdn.odb", "build/flow/global_place.odb", "build/flow/scan.odb", "build/flow/place.odb", "build/flow/cts.odb", "build/flow/route.odb", "build/flow/eco.odb", "build/flow/eco_clocks.odb", "build/flow/eco_setup.odb", "build/flow/final.odb", "build/flow/final.def"]

[[fault]]
name = "floorplan_pad_swap"
build = "openroad -no_init -exit tests/cases/faults/floorplan_pad_swap.tcl"
command = "make check"
says = "pads are out of order"
needs = ["build/flow/synth.v", "build/flow/floorplan.odb", "build/flow/pdn.odb", "build/flow/global_place.odb", "build/flow/scan.odb", "build/flow/place.odb"]

[[fault]]
patch = "tests/cases/faults/head_depth_free_count.patch"
command = "make head-depths"
says = "BENCH FAIL"
release = true

[[fault]]
name = "bist_capture_gate_stuck"
build = "openroad -no_init -exit tests/gating/faults/bist_capture_gate_stuck.tcl"
command = "make bist-sim"
says = "BIST NETLIST FAIL"
release = true

[[fault]]
patch = "tests/gating/faults/four_state_gate_enable.patch"
command = "make four-state"
says = "FOUR STATE FAIL"

[[fault]]
patch = "tests/gating/faults/gating_harmless.patch"
command = "make gating-faults"
says = "GATING FAULTS FAIL"
release = true

# The view read-backs, each on a damaged view. A copy of a build over 3 GB
# lacks its large files unless they are listed, and make would then write the
# missing views again over the damaged one.
[[fault]]
name = "view_gds_truncated"
build = "truncate -s 1000000 build/views/baryte_chip.gds"
command = "make views-check"
says = "VIEW FAIL gds"
needs = ["build/flow/synth.v", "build/flow/final.odb", "build/flow/final.gds", "build/views/baryte_chip.gds", "build/views/baryte_chip.v", "build/views/baryte_chip_power.v", "build/views/baryte_chip_synth.v", "build/views/baryte_chip_max.spef", "build/views/baryte_chip_nom.spef", "build/views/baryte_chip_min.spef"]

[[fault]]
name = "view_lef_truncated"
build = "truncate -s 5000 build/views/baryte_chip.lef"
command = "make views-check"
says = "VIEW FAIL lef"
needs = ["build/flow/synth.v", "build/flow/final.odb", "build/flow/final.gds", "build/views/baryte_chip.gds", "build/views/baryte_chip.v", "build/views/baryte_chip_power.v", "build/views/baryte_chip_synth.v", "build/views/baryte_chip_max.spef", "build/views/baryte_chip_nom.spef", "build/views/baryte_chip_min.spef"]

[[fault]]
name = "view_liberty_truncated"
build = "truncate -s 20000 build/views/baryte_chip_func_slow.lib"
command = "make views-check"
says = "VIEW FAIL liberty"
needs = ["build/flow/synth.v", "build/flow/final.odb", "build/flow/final.gds", "build/views/baryte_chip.gds", "build/views/baryte_chip.v", "build/views/baryte_chip_power.v", "build/views/baryte_chip_synth.v", "build/views/baryte_chip_max.spef", "build/views/baryte_chip_nom.spef", "build/views/baryte_chip_min.spef"]

[[fault]]
name = "view_netlist_truncated"
build = "truncate -s 4000000 build/views/baryte_chip.v"
command = "make views-check"
says = "VIEW FAIL netlist"
needs = ["build/flow/synth.v", "build/flow/final.odb", "build/flow/final.gds", "build/views/baryte_chip.gds", "build/views/baryte_chip.v", "build/views/baryte_chip_power.v", "build/views/baryte_chip_synth.v", "build/views/baryte_chip_max.spef", "build/views/baryte_chip_nom.spef", "build/views/baryte_chip_min.spef"]

[[fault]]
name = "view_spef_truncated"
build = "truncate -s 20000000 build/views/baryte_chip_max.spef"
command = "make views-check"
says = "VIEW FAIL spef"
needs = ["build/flow/synth.v", "build/flow/final.odb", "build/flow/final.gds", "build/views/baryte_chip.gds", "build/views/baryte_chip.v", "build/views/baryte_chip_power.v", "build/views/baryte_chip_synth.v", "build/views/baryte_chip_max.spef", "build/views/baryte_chip_nom.spef", "build/views/baryte_chip_min.spef"]

[[fault]]
name = "view_sdc_port"
build = "sed -i 's/get_ports lane_d\\*/get_ports lane_data*/' build/views/baryte_chip_func.sdc"
command = "make views-check"
says = "VIEW FAIL sdc"
needs = ["build/flow/synth.v", "build/flow/final.odb", "build/flow/final.gds", "build/views/baryte_chip.gds", "build/views/baryte_chip.v", "build/views/baryte_chip_power.v", "build/views/baryte_chip_synth.v", "build/views/baryte_chip_max.spef", "build/views/baryte_chip_nom.spef", "build/views/baryte_chip_min.spef"]
