Power baseline of release 1.1
=============================

Release 2.0's power target is set against release 1.1 measured by sign-off
itself, with the settings that 2.0 will be judged with. Release 1.1's final
database was built again from its release commit (5f7429f, ``make gds
finish eco-patch eco-gds eco-paths`` in a worktree of that commit). Its base
layout passed the release 1.0 digest, and the ECO's final DEF has the wiring
digest ``53151d0c980ddc3b64248cff2a7f3449`` of 36,765 nets, the same as
release 1.1's record. Sign-off's power item then ran on that database from
commit 39afe69, whose RTL, bench and constraints are release 1.1's, once in
each configuration::

    signoff run signoff/baryte_chip_workload.toml --only power -D flow=$release/eco
    signoff run signoff/baryte_chip.toml --only power -D flow=$release/eco

where ``$release`` is the 1.1 worktree's build folder. Both runs passed
their five items. The two configurations differ only in the power workload,
so extraction (sign-off's own, at the typical corner), corner, loads and
clocks are the same, and they will be the same for release 2.0.

=======================  =================================  ===============================
figure (mW)              workload, steady state             BIST
=======================  =================================  ===============================
window                   8,206.1 to 52,118.3 ns             163,500 to 188,000 ns
power_mw                 88.143                             75.081
pad_power_mw             42.780                             0.119
core (power less pads)   45.363                             74.962
internal_power_mw        49.252                             66.854
switching_power_mw       38.876                             8.212
leakage_power_mw         0.015                              0.015
clock_power_mw           16.681                             16.831
sequential_power_mw      24.848                             25.121
combinational_power_mw   2.350                              0.680
macro_power_mw           1.483                              32.329
=======================  =================================  ===============================

The workload window is the testbench's steady state (``FIGURE
steady_start_ns`` and ``steady_end_ns`` of the workload run). Activity
comes from a run without cell delays, so glitch power is left out, as
sign-off notes.

Targets
-------

The workload configuration carries release 2.0's goal: core power, that is
``power_mw - pad_power_mw``, at most 80% of 45.363 mW, so 36.290 mW. The
main configuration keeps BIST as its workload and carries a goal of
``power_mw`` at most 75.081 mW, release 1.1's BIST figure.

Sign-off's core figure on the workload is lower than the 52.4 mW of
runs/power.rst. That record used the nominal SPEF of the hand-off views
(the kit's OpenRCX rules) and the bench's window of 12 to 20 us, while
sign-off extracts with its own rules and counts the whole steady state.
Only sign-off's figures enter the ratio.

Breakdown by unit and group
---------------------------

``make views ir-loads power-breakdown`` then ran in the same 1.1 worktree.
The units sum to 71.014 mW on the workload and 80.027 mW in BIST, and the
unit, group and gating tables are those of runs/power.rst figure for
figure, so that record stands as the baseline's breakdown. Its IR loads
were 41.09 mW (workload) and 70.84 mW (BIST) on the platform rules, with
a worst drop at 1.25 times of 0.855% (BIST, VDD).
