Signed soft output as a functional ECO
======================================

Release 1.1 adds the signed soft-output format (CTRL bit 1, ``soft_signed``)
to the released layout without running the layout stages again. The RTL
change is eco/soft_signed.patch, and ``make eco-layout`` builds the ECO in
build/jdet-soft-signed from the release's final database (``full-pass-7``,
6_final.odb of release 1.0). The method is described in the flow baseline
(section "Functional ECO").

Estimate
--------

The estimate was written from the cone report of the ECO synthesis and from
a trial cone copy into a scratch folder (``eco-trial``), before the first
run of the ECO's stages in build/jdet-soft-signed, and it sets the goals of
the ECO's sign-off configuration.

The patched RTL synthesizes to 57,246 cells against the release's 57,115.
Compared register by register with the released final netlist, 32 register
inputs change (31 bits of ``u_output.res_data``, the header bit 7 of the
three ``u_output.queue`` words, and ``u_ahb.hrdata[1]``), and nine registers
are new (``ctrl_soft_signed``, bit 12 of ``config_hold``, bit 11 of
``config_copy``, ``in_config``, ``open_config`` and the three ``settings``
words, and ``frame_signed``). Their cones need 234 new logic cells. The copy
stops at 175 routed nets that already carry the same function, such as the
queue words and the ``res_ready`` decode.

The trial removed 84 cells of the old cones as dead, routed 442 nets again
without a router marker, and the release's repair stage then needed 10
cells: the copied ``res_ready`` decode drove ``frame_signed`` 1.7 ns late
at ss with unsized cells, and three hold paths at ff read below the 0.05
ns target after their nets were routed again.

=================== =========== ================================================
figure              goal        basis
=================== =========== ================================================
cells added         300 at most 234 cone cells and 9 registers, and about a
                                quarter of that again for repair
cells removed       110 at most 84 in the trial, with room for repair's removals
cells moved         10 at most  every release cell is locked; only resized cells
                                may move
nets rerouted       600 at most 442 in the trial and the repair's nets
=================== =========== ================================================

Runs
----

``eco-1``, the first run in build/jdet-soft-signed, met setup and hold in the
flow's own timing (+0.785 ns at ss, +0.051 ns at ff), but sign-off found
76 nets of the copied cones without wires (parasitics, routing and LVS)::

    fail opens: 76 of 61225 signal nets open: eco_soft_net_195
    (u_output.eco_soft_185/X on li1 at 2562.290 1066.925 um does not reach
    u_output.eco_soft_184/A0) ...

The nets had been created before ``global_route -start_incremental``. The
incremental global route only routes what changes after that call, so these
nets got no guide, and the detailed router left them out without a marker.
The cells and connections are now made inside the incremental window, and
the stage fails on any signal net without wires. Destroying the old cones'
cells inside that window had crashed the global router, so they are removed
before it. The same run showed two more faults. Sign-off's equivalence check
paired the nine registers that synthesis numbers (``u_acs._716_`` against
``_702_`` and eight in the estimator) with other cells of the same numbers,
so the netlist it reads now gives them their released names
(1_synth_named.v, from eco_rename.ys). And the reused nets had been taken
without regard to place or load: the new registers' resets went to one
buffer 1.8 ns away in slew, and a pin of the output buffer SRAM reached
65.6 fF against its 27.6 fF limit. Each pin now takes the nearest of all
the released nets with its function, SRAM outputs last.

``eco-2`` routed clean and passed routing, parasitics, LVS, gate simulation
and slack, but one decode of the release that gained 46 new pins reached
2.28 ns of slew at ss, and equivalence and the RTL comparison both failed on
``u_ahb.hrdata[1]_reg``. A Yosys miter of that register's cone gave the
counterexample: a read of SCALE in the data phase of a write to SCALE.
One reused net had matched the new function on all 8,192 uniform patterns
and differed only there. Worse, the register itself then counted as
unchanged on biased patterns, although its function had changed. So
signatures no longer decide alone. A register input is unchanged when its
structure is the same in both netlists (buffers, drive strengths and swaps
of like pins aside) and changed when its signature differs, and Yosys
proves every other input and every reused net. A reused net that gains four
or more pins, or a pin behind an SRAM output, now gets a buffer of its own
for them.

``eco-3`` passed equivalence with the new synthesis, the RTL comparison,
the frozen table, the goals, DRC, LVS and routing. It failed the electrical
check alone: three new resets had gone to the nearest reset buffer, a
``buf_1`` of the release's tree, whose net then reached 5.8 ns of slew at
ss (317.6 fF against its 81.5 fF limit). A pin now takes a delay cell or a
buffer of the smallest drive only when no other released net carries its
function. ``eco-4`` is the release 1.1 layout.

Result
------

Figures of ``eco-4`` from the flow's own timing with its extraction at
three corners (6_final.rpt of build/jdet-soft-signed and of build/jdet):

===================== =============== ===============
figure                release 1.0     release 1.1
===================== =============== ===============
setup at ss           +0.783 ns       +0.783 ns
setup at tt           +2.97 ns        +2.972 ns
setup at ff           +3.88 ns        +3.882 ns
hold at ss            +0.199 ns       +0.199 ns
hold at tt            +0.070 ns       +0.102 ns
hold at ff            +0.050 ns       +0.051 ns
cells (no fill)       64,086          64,291
utilization           48.1%           48.2%
port register offset  0.30 ns         0.325 ns (``frame_signed``)
===================== =============== ===============

The cone copy added 250 cells (232 of the cones, 9 registers as scan
flops, 9 buffers for reused nets), removed 84, kept 6 cells of the old
cones that the new logic reuses, and routed 448 nets again with no router
marker and no antenna net after one antenna round. The repair stage then
added 4 cells for hold at all three corners (the worst was -0.088 ns at
ff and tt, on new scan paths) and routed 8 nets. The new clk_core registers
went to core chains 3 to 6 and the hclk ones to chain 7, so the core chains
hold 1,374 or 1,375 registers.

Sign-off
--------

``signoff run signoff/jdet-soft-signed.toml --record`` on ``eco-4`` (signoff
1.6d) passed 30 checks and failed one::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 26 pins over; worst ANTENNA_3400/DIODE
        1.367 ns (at most 1.2), u_ahb.config_copy[11]_reg/RESET_B 1.367 ns
    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 84 changes
        note: clock_tree: frozen.except allows 9 changes
    PASS  goals        8 of 8 items passed
    SIGNOFF FAIL jdet-soft-signed (not signed off): 30 passed; failed:
    electrical; not applicable: levels, faults, record

The new registers' resets went to the nearest strong buffer of the reset
tree, place5628 (buf_6), whose net already drove 15 pins, and its slew at
ss rose over the limit. The cone copy weighs the drive of a reused net's
driver but not the load it already carries. This is the fourth attempt, each
on a different cause, so the miss stands in signoff/pending with its figure
and eco-4 is the release 1.1 database. The next change is for the cone copy
to give new pins on a loaded net a buffer of their own, as it does for nets
that gain four or more pins.

Sign-off's figures against release 1.0 (runs/signoff.csv):

============================ =============== ===============
figure                       release 1.0     release 1.1
============================ =============== ===============
setup at ss                  +0.783 ns       +0.783 ns
hold (worst, at ff)          +0.046 ns       +0.036 ns
hold at tt                   +0.070 ns       +0.102 ns
power on test=workload, tt   84.10 mW        84.13 mW
IR drop, VDD                 0.35%           0.35%
DRC                          0               0
cells added                  n/a             254 (goal 300)
cells removed                n/a             84 (goal 110)
cells moved, resized         n/a             0, 0 (goal 10)
nets rerouted                n/a             583 (goal 600)
============================ =============== ===============

Equivalence with the new synthesis and the RTL comparison passed on every
register, and the bench of both formats, gate simulation, LVS, routing and
antennas passed. The flow's own checks on the ECO's database passed: scan
shift through all eight chains (9,705 scan flops, the new ones included),
the four-state check, the block report, and the read-back of its views
(largest model difference 0.0052 ns at ss). Worst paths through the ECO's
logic (7_eco_paths.rpt, ns)::

    ss_100C_1v60   setup  through     10.654  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    ss_100C_1v60   setup  to           6.907  u_reset_sync.stage2_reg/Q -> u_output.frame_signed_reg/RESET_B
    ss_100C_1v60   setup  from        11.132  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    ss_100C_1v60   hold   through      1.099  u_output.res_data[13]_reg/Q -> u_output.res_data[13]_reg/D
    ss_100C_1v60   hold   to           1.105  hresetn -> u_ahb.hrdata[1]_reg/RESET_B
    ss_100C_1v60   hold   from         0.227  u_intake.in_config[11]_reg/Q -> u_intake.open_config[11]_reg/D
    tt_025C_1v80   setup  through     11.577  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    tt_025C_1v80   setup  to           9.316  u_reset_sync.stage2_reg/Q -> u_ahb.config_copy[11]_reg/RESET_B
    tt_025C_1v80   setup  from        11.836  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    tt_025C_1v80   hold   through      0.500  res_ready -> u_output.res_data[26]_reg/D
    tt_025C_1v80   hold   to           0.601  hresetn -> u_ahb.hrdata[1]_reg/RESET_B
    tt_025C_1v80   hold   from         0.143  u_intake.in_config[11]_reg/Q -> u_intake.open_config[11]_reg/D
    ff_n40C_1v95   setup  through     11.966  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    ff_n40C_1v95   setup  to          10.323  u_reset_sync.stage2_reg/Q -> u_output.frame_signed_reg/RESET_B
    ff_n40C_1v95   setup  from        12.100  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    ff_n40C_1v95   hold   through      0.288  res_ready -> u_output.res_data[26]_reg/D
    ff_n40C_1v95   hold   to           0.416  hresetn -> u_ahb.hrdata[1]_reg/RESET_B
    ff_n40C_1v95   hold   from         0.091  u_ctrl.settings[1][11]_reg/Q -> g_lane[6].u_lane.carry_row[25]_reg/SCD

Not run: ``make signoff`` from a clean checkout in one go (the stages and
checks ran one by one on the release build), ``signoff run --release`` on
the ECO's configuration (it would fail on the pending miss), and the RC
correlation and stage margin checks, which judge stages the ECO does not
run.
