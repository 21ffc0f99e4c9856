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
function. ``eco-4`` was the first release 1.1 layout.

Result of eco-4
---------------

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

Sign-off of eco-4
-----------------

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

Not run on eco-4: ``make signoff`` from a clean checkout in one go,
``signoff run --release`` on the ECO's configuration, and the RC correlation
and stage margin checks on the ECO.

Runs eco-5 and eco-6
--------------------

Both ran in a build folder that was empty at the start: make rebuilt
release 1.0 from the committed sources (its final timing and cell count are
those of the release, and its views equal the committed ones byte for
byte), and the ECO's stages then ran on it.

``eco-5`` gave the cone copy the load that a reused net already carries.
A new step, flow/eco/reuse_loads.tcl, reads the worst slew and the
capacitance at ss of every candidate net from the release's database and
SPEF, in a session of its own, and the cone copy predicts each candidate's
slew with the new pins and their wire (see the flow baseline, "Functional
ECO"). Its report showed at once why eco-4 had failed::

    reuse: u_ahb.config_copy\[11\]_reg/RESET_B on net5628 (1161.2 um),
      slew at ss 0.441 ns, predicted 1.170 ns, over the budget
    reuse: u_output.frame_signed_reg/RESET_B on net5626 (1496.4 um),
      slew at ss 0.535 ns, predicted 1.292 ns, over the budget

The net had room for pins, but not for 1.2 mm of new wire: every candidate
offered for the reset lay over a millimetre away. cones.py proves
candidates until eight are equal, and took them in name order, while the
reset tree has hundreds of buffers. Candidates that reach a load in the
unit of the pin's own cell are now proved first, and the resets went to
the buffers of their bus's other bits (1.0, 20.6 and 10.4 um away, predicted
0.199, 0.184 and 0.573 ns). The detailed route then stopped in its second
pass with DRT-1231 on ``u_ctrl.frames[6]_reg/RESET_B``, a pin that the
patch had not touched, as the release's repair stage once did. The cone
copy now handles it as that stage does: the cell's nets lose their wires
and a new session routes them.

The routed eco-5 met setup and hold in the flow's own timing, but its final
report listed one new net over the slew limit, the output of
``u_intake.in_config[11]_reg``::

    u_estimator.lower_re[8][7]_reg/SCD      1.200    1.205   -0.005 (VIOLATED)
    u_intake.open_config[11]_reg/D          1.200    1.203   -0.003 (VIOLATED)
    u_intake.in_config[11]_reg/Q            1.200    1.202   -0.002 (VIOLATED)

The chains stay within one register of each other, so that register joined
chain 3 361 um from its nearest member, and its drive-2 scan flop drove the
scan wire, the functional load and 16 antenna diodes. ``eco-6`` gives every
scan link in or out of a new register that is longer than 100 um a buffer
beside its driver. A first start of eco-6 measured only the link in, and
its report showed ``u_ctrl.settings[2][11]_reg`` driving a 193 um link out
unbuffered; it was stopped and the rule now measures both links.

Result of eco-6
---------------

Figures from the flow's own timing with its extraction at three corners
(6_final.rpt of build/jdet-soft-signed and of build/jdet):

===================== =============== =============== ===============
figure                release 1.0     eco-4           eco-6
===================== =============== =============== ===============
setup at ss           +0.783 ns       +0.783 ns       +0.783 ns
setup at tt           +2.972 ns       +2.972 ns       +2.972 ns
setup at ff           +3.882 ns       +3.882 ns       +3.882 ns
hold at ss            +0.199 ns       +0.199 ns       +0.199 ns
hold at tt            +0.070 ns       +0.102 ns       +0.102 ns
hold at ff            +0.050 ns       +0.051 ns       +0.051 ns
cells (no fill)       64,086          64,291          64,295
utilization           48.1%           48.2%           48.2%
port register offset  0.288 ns        0.325 ns        0.319 ns
===================== =============== =============== ===============

The cone copy added 264 cells: 232 of the cones, 9 registers as scan flops,
16 buffers for reused nets and 7 on scan links, and its final report
lists no pin over the slew limit. It removed the same 84
cells as eco-4, kept 6 cells of the old cones for reuse, put 290 pins on
reused nets and routed 463 nets again, with no router marker and no antenna
net after one antenna round and the new session after DRT-1231. The
release's repair stage added 4 cells for hold, which read -0.327 ns at ss
after the cone copy, and routed 8 nets. The core chains hold 1,374 or 1,375
registers, and the hclk chain 84.

The slew prediction is pessimistic for lightly loaded nets, because it
scales the whole released slew with the capacitance. Four nets got a buffer
for one or two new pins on that account (``u_ahb.write_index[7]``, for
example, at 0.084 ns released and 0.972 ns predicted), and those buffers
add their nets to the count of rerouted nets. The abstract LEF of 1.1
differs from that of 1.0 in the partial metal areas of one pin,
``haddr[11]``, whose input net the ECO rerouted.

Sign-off of eco-6
-----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 7d8179b ran the
flow's own checks on both databases, all passing, and both sign-off runs
(82 min). Release 1.0 gave ``SIGNOFF PASS jdet: 30 passed; not applicable:
frozen, levels, faults, record``. The ECO's run failed on a missing file,
build/jdet-soft-signed/src/tb/jdet_tb.sv, since ``make signoff`` did not make
the patched bench (only ``make eco-bench`` did); commit a4cdf87 adds it, and
``signoff run signoff/jdet-soft-signed.toml -j 8 --record`` then gave::

    PASS  electrical   19 of 19 items passed
    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 84 changes
        note: clock_tree: frozen.except allows 9 changes
    OPEN  goals        7 of 8 items passed
        fail nets_rerouted: 611 (at most 600) [open: ...]
    SIGNOFF OPEN jdet-soft-signed (not signed off): 30 passed; open: goals;
    not applicable: levels, faults, record

The goal on rerouted nets was set at 600 from the estimate, before the
first run, and the buffers that the slew limit needed took the count to
611. This is the sixth attempt, so the miss stands in signoff/pending and
eco-6 is the release 1.1 database. Sign-off's figures against release 1.0
(runs/signoff.csv):

============================ =============== =============== ===============
figure                       release 1.0     eco-4           eco-6
============================ =============== =============== ===============
setup at ss                  +0.783 ns       +0.783 ns       +0.783 ns
hold at ff                   +0.046 ns       +0.036 ns       +0.036 ns
hold at tt                   +0.070 ns       +0.102 ns       +0.102 ns
hold at ss                   +0.199 ns       +0.199 ns       +0.199 ns
slew over 1.2 ns             0 pins          26 pins         0 pins
power on test=workload, tt   84.10 mW        84.13 mW        84.13 mW
IR drop, VDD                 0.35%           0.35%           0.35%
DRC                          0               0               0
cells added                  n/a             254 (goal 300)  268 (goal 300)
cells removed                n/a             84 (goal 110)   84 (goal 110)
cells moved, resized         n/a             0, 0 (goal 10)  0, 0 (goal 10)
nets rerouted                n/a             583 (goal 600)  611 (goal 600)
============================ =============== =============== ===============

Equivalence with the new synthesis, the RTL comparison, the bench of both
formats, gate simulation, LVS, routing and antennas passed. The flow's own
checks on the ECO's database passed: scan shift through all eight chains
(9,705 scan flops, new ones included), the four-state check, the block
report, and the read-back of its views (largest model difference 0.0051 ns
at ss). Worst paths through the ECO's logic (7_eco_paths.rpt, ns)::

    ss_100C_1v60   setup  through     10.650  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    ss_100C_1v60   setup  to           7.166  u_reset_sync.stage2_reg/Q -> u_output.res_data[31]_reg/RESET_B
    ss_100C_1v60   setup  from        11.132  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    ss_100C_1v60   hold   through      0.681  g_lane[6].u_lane.carry_row[23]_reg/Q -> u_ctrl.settings[1][11]_reg/SCD
    ss_100C_1v60   hold   to           1.107  hresetn -> u_ahb.hrdata[1]_reg/RESET_B
    ss_100C_1v60   hold   from         0.728  u_ctrl.settings[1][11]_reg/Q -> g_lane[6].u_lane.carry_row[25]_reg/SCD
    tt_025C_1v80   setup  through     11.575  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    tt_025C_1v80   setup  to           9.489  u_reset_sync.stage2_reg/Q -> u_output.res_data[31]_reg/RESET_B
    tt_025C_1v80   setup  from        11.836  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    tt_025C_1v80   hold   through      0.326  g_lane[6].u_lane.carry_row[23]_reg/Q -> u_ctrl.settings[1][11]_reg/SCD
    tt_025C_1v80   hold   to           0.596  hresetn -> u_ahb.ctrl_soft_signed_reg/RESET_B
    tt_025C_1v80   hold   from         0.330  u_ctrl.settings[1][11]_reg/Q -> g_lane[6].u_lane.carry_row[25]_reg/SCD
    ff_n40C_1v95   setup  through     11.965  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    ff_n40C_1v95   setup  to          10.403  u_reset_sync.stage2_reg/Q -> u_output.res_data[1]_reg/RESET_B
    ff_n40C_1v95   setup  from        12.099  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    ff_n40C_1v95   hold   through      0.125  u_ctrl.settings[1][11]_reg/Q -> g_lane[6].u_lane.carry_row[25]_reg/SCD
    ff_n40C_1v95   hold   to           0.401  hresetn -> u_ahb.ctrl_soft_signed_reg/RESET_B
    ff_n40C_1v95   hold   from         0.125  u_ctrl.settings[1][11]_reg/Q -> g_lane[6].u_lane.carry_row[25]_reg/SCD

Not run: ``signoff run --release`` on the ECO's configuration (it fails
while an item is open), one uninterrupted ``make signoff`` from an empty
build folder (the stages ran in three make invocations while the ECO
scripts changed, then ``make signoff`` ran the checks and sign-off), and the
RC correlation and stage margin checks on the ECO, which judge stages it
does not run.

Run eco-7
---------

eco-6 missed the goal on rerouted nets by 11. Sign-off's count of 611 is
the 268 nets that the ECO made, the 84 that went with the removed cells,
and 263 released nets whose wires changed, of which 62 kept their pins.
Three causes in the cone copy were found in its report and in the frozen
check's two DEF files, and ``eco-7`` removes each of them:

- Slew prediction. Scaling the released slew with the capacitance made a
  lightly loaded net look weak: ``u_ahb.write_index[7]``, at 0.084 ns and
  a few femtofarads, was predicted at 0.972 ns for one new pin. The rise
  now comes from the driver's own ss Liberty table at its input slews
  (flow/eco/reuse_slews.py). That table gives 7 to 16 ps a femtofarad for
  the usual drivers. With the load modelled, the rule that gave every net
  with four or more new pins a buffer is dropped. eco-6 had 16 reuse
  buffers, of which 10 served four to eight pins or sat on a light net.
- Scan assignment. Each register went to its nearest free chain in turn,
  and one buffer was left driving a 17 um link once a second register went
  in behind it. Costing every assignment that keeps the chains within one,
  on eco-6's places, gives 4 links over 100 um in place of 7.
- DRT-1231. The new session after the router's stop rerouted all six nets
  of ``u_ctrl.frames[6]_reg``. Three of them (its Q, SCD and clock leaf)
  changed only for that reason. Only the failing pin's net loses its wires
  now.

Estimate before the run: 3 scan buffers and up to 10 reuse buffers fewer,
so 10 to 16 nets and cells fewer than eco-6, about 3 more if DRT-1231
comes again, and a reused net's slew up to the 0.8 ns budget where a
buffer used to sit.

Result of eco-7
---------------

The cone copy put the same 290 pins on reused nets with 10 buffers in place
of 16 (4 of them on a net over the budget, for one to five pins), and the
scan assignment gave 4 scan buffers in place of 7. The router did not stop
on DRT-1231 this time. The release's repair stage added 3 hold buffers,
where hold after the cone copy read -0.301 ns at ss. Flow figures
(6_final.rpt of build/jdet-soft-signed):

===================== =============== =============== ===============
figure                release 1.0     eco-6           eco-7
===================== =============== =============== ===============
setup at ss           +0.783 ns       +0.783 ns       +0.784 ns
hold at ss            +0.199 ns       +0.199 ns       +0.199 ns
hold at tt            +0.070 ns       +0.102 ns       +0.074 ns
hold at ff            +0.050 ns       +0.051 ns       +0.051 ns
cells (no fill)       64,086          64,295          64,292
port register offset  0.288 ns        0.319 ns        0.322 ns
===================== =============== =============== ===============

The new registers now sit in runs where they cost least: both new hclk
registers and ``u_ctrl.settings[0][11]``/``[1][11]`` go in pairs, and
``u_intake.in_config[11]_reg`` moved from chain 3, 361 um away, to chain 5,
43 um away. Chain 3 has no member within 100 um of any new register, so its
two long links stay. The core chains hold 1,374 or 1,375 registers and the
hclk chain 84. Paths through the ECO's logic (7_eco_paths.rpt, ns)::

    ss_100C_1v60   setup  through     10.651  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    ss_100C_1v60   setup  to           7.190  u_reset_sync.stage2_reg/Q -> u_output.res_data[31]_reg/RESET_B
    ss_100C_1v60   setup  from        11.120  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    ss_100C_1v60   hold   through      0.949  res_ready -> u_output.res_data[25]_reg/D
    ss_100C_1v60   hold   to           1.109  hresetn -> u_ahb.hrdata[1]_reg/RESET_B
    ss_100C_1v60   hold   from         0.626  u_ctrl.settings[2][11]_reg/Q -> u_intake.open_config[11]_reg/SCD
    tt_025C_1v80   setup  through     11.575  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    tt_025C_1v80   setup  to           9.497  u_reset_sync.stage2_reg/Q -> u_output.res_data[31]_reg/RESET_B
    tt_025C_1v80   setup  from        11.830  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    tt_025C_1v80   hold   through      0.335  res_ready -> u_output.res_data[25]_reg/D
    tt_025C_1v80   hold   to           0.593  hresetn -> u_ahb.ctrl_soft_signed_reg/RESET_B
    tt_025C_1v80   hold   from         0.325  u_ctrl.settings[2][11]_reg/Q -> u_intake.open_config[11]_reg/SCD
    ff_n40C_1v95   setup  through     11.965  u_ahb.status_hold[1]_reg/Q -> u_ahb.hrdata[1]_reg/D
    ff_n40C_1v95   setup  to          10.409  u_reset_sync.stage2_reg/Q -> u_output.res_data[7]_reg/RESET_B
    ff_n40C_1v95   setup  from        12.096  u_ahb.config_hold[12]_reg/Q -> u_ahb.config_copy[11]_reg/D
    ff_n40C_1v95   hold   through      0.165  res_ready -> u_output.res_data[25]_reg/D
    ff_n40C_1v95   hold   to           0.400  hresetn -> u_ahb.ctrl_soft_signed_reg/RESET_B
    ff_n40C_1v95   hold   from         0.192  u_ctrl.settings[2][11]_reg/Q -> u_intake.open_config[11]_reg/SCD

The abstract LEF of eco-7 equals that of release 1.0 byte for byte, since
the input net of ``haddr[11]`` is no longer routed again.

Sign-off of eco-7
-----------------

``signoff run signoff/jdet-soft-signed.toml -j 6 --record`` on commit
a85b73b, in the build folder where eco-7 was made, passed every check::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 84 changes
        note: clock_tree: frozen.except allows 9 changes
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS jdet-soft-signed: 31 passed; not applicable: levels,
    faults, record

Sign-off's figures against release 1.0 and eco-6 (runs/signoff.csv holds
eco-7's):

============================ =============== =============== ===============
figure                       release 1.0     eco-6           eco-7
============================ =============== =============== ===============
setup at ss                  +0.783 ns       +0.783 ns       +0.784 ns
hold at ff                   +0.046 ns       +0.036 ns       +0.051 ns
hold at tt                   +0.070 ns       +0.102 ns       +0.074 ns
hold at ss                   +0.199 ns       +0.199 ns       +0.199 ns
slew over 1.2 ns             0 pins          0 pins          0 pins
power on test=workload, tt   84.10 mW        84.13 mW        84.13 mW
IR drop, VDD                 0.35%           0.35%           0.35%
DRC                          0               0               0
cells added                  n/a             268 (goal 300)  258 (goal 300)
cells removed                n/a             84 (goal 110)   84 (goal 110)
cells moved, resized         n/a             0, 0 (goal 10)  0, 0 (goal 10)
nets rerouted                n/a             611 (goal 600)  590 (goal 600)
============================ =============== =============== ===============

``signoff run signoff/jdet-soft-signed.toml -j 6 --release`` on the same
build then gave ``SIGNOFF PASS jdet-soft-signed: 32 passed; not applicable:
levels, faults``, its record check included.

The worst slew at ss is now an SRAM address pin (0.591 ns), so no reused
net came near the 1.2 ns limit. The flow's own checks on the ECO's
database passed: scan shift through all eight chains (9,705 scan flops),
the four-state check, the block report, the read-back of its views
(largest model difference 0.0051 ns at ss) and the paths above. The RC
correlation and stage margin checks were not run on the ECO, since they
judge stages that it does not run.

A fresh clone of a85b73b with an empty build folder ran ``make signoff
THREADS=8`` beside these runs. In 5,809 s it rebuilt release 1.0 and its
views, the ECO and 12 of the ECO's 13 views, and its ECO database equals
eco-7 byte for byte. A kill aimed at an older run stopped its last view, and
the same command, started again in the clone, made that view and ran the
own checks and both sign-off runs in 5,926 s::

    SIGNOFF PASS jdet: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS jdet-soft-signed: 31 passed; not applicable: lock, levels,
    faults

The lock check does not apply in a clone outside the project's folder. Not
run: one uninterrupted ``make signoff`` from a clean checkout, since the
clone's run was stopped once as described.
