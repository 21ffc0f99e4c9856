100 MHz grade: synthesis, placement and the clock tree
======================================================

The grade's RTL (release 1.1 with jdet100/rtl.patch) went through the flow
with the grade's settings (flow/grade.mk): ``make grade-place`` and then
``make grade-cts``. Each run was judged at placement and after the tree
with the path classes of the trial profile (scripts/path_classes.tcl), and
the next run took the fix of what it found. Slack is at ss_100C_1v60 in ns.

Runs
----

============ ============================== ============ ========== ============ ==========================
run          settings                       cells, util  placed WNS tree WNS     result
============ ============================== ============ ========== ============ ==========================
jdet100-p1   ABC 6.0 ns                     70,900,      +0.016     not run      utilization at floorplan
                                            46.89%                               over the 46% bound
jdet100-p2   ABC 7.4 ns, ACS loop registers 66,782,      not run    not run      ACS without any gate
             deselected from clockgate      46.35%                               (1,000 enable muxes)
jdet100-p3   ABC 7.4 ns, loop enables       64,498,      -0.162     -0.320       tree 4.95 ns mean,
             undone before clockgate        45.94%                  after repair 1.75 ns spread
jdet100-p4   p3 with the late delay chains  as p3        as p3      +0.039 flow, tree 4.69 ns mean,
             trimmed (window 0.5 ns)                                 -0.401       0.93 ns spread;
                                                                     class        res_ready fails
jdet100-p5   p4 with a region for u_output  as p3        not run    not run      global placement
             and gates copied to 64                                              diverged (GPL-0305)
jdet100-p6   p4 with gates copied to 64     as p3        as p3      +0.351       tree 4.77 ns mean,
             and a buffer at res_ready's                                         1.04 ns spread; every
             pin                                                                 class positive
jdet100-p8   p6 with the trim measured from as p3        as p3      +0.373       tree 3.99 ns mean,
             a floor of 3.3 ns                                                   1.56 ns spread
============ ============================== ============ ========== ============ ==========================

Synthesis target
----------------

Mapped for 6.0 ns, every class of the grade's RTL kept 1.75 ns or more of
ideal-clock slack, and the placed design met 10 ns without repair
(+0.016 ns, ``res_ready`` the worst). The netlist grew to 70,900 cells and
2.02 mm2, though, and the floorplan check failed::

  FAIL utilization at floorplan 46.89% (45 +- 1)

At 7.4 ns, the room for logic on a routed path, the first run (p2) still
read 46.35%. The area report by unit showed ``u_acs`` 27% larger than in
release 1.1, with no clock gate at all and 1,706 ``mux2_1`` against 709:
yosys ``clockgate`` leaves a module alone when only part of it is selected,
so deselecting the ACS loop's registers had left the whole unit ungated.
The loop's enables are now undone with ``dffunmap -ce-only`` before
``clockgate`` runs over whole modules (p3), which gave 64,498 cells, 39
gates in the ACS and 45.94% at the floorplan.

Placement of p3
---------------

::

  Placed timing at ss_100C_1v60 with constraints/jdet100/func.sdc, test pins free
  tns max -0.934
  wns max -0.162

The ACS loop was the only failing class (9 endpoints): the metric
register drives six loads with a 1.1 ns slew from ``sdfxtp_2``, and ABC's
``or3_2`` and ``or2_2`` in the compare take 1.8 ns. Every other class held
between +0.02 ns (``res_ready``) and +8.4 ns.

Clock tree of p3 and p4
-----------------------

One level of gating took the tree from 161 to 111 delay buffers, but the
insertion stayed at 4.95 ns mean with 1.75 ns spread. The latest registers
sat behind gates of 16 registers whose clock pin came through eight delay
buffers (2.9 ns), while the earliest, behind a gate of 896 registers in
the tables, arrived at 4.26 ns: the builder balanced every branch against a
latency that it overestimated. The trim of late delay chains
(``CTS_TRIM_WINDOW`` = 0.5) removed 50 delay buffers in five rounds::

  trim round 1: earliest register 4.221 ns, 72 late delay buffers, 31 removed
  ...
  trim round 6: earliest register 4.221 ns, 0 late delay buffers, 0 removed

================== ============ ============ ============
clock at ss        trial        p3           p4
================== ============ ============ ============
least              4.871        4.256        4.256
mean               5.480        4.945        4.688
most               6.473        6.009        5.183
spread             1.602        1.753        0.927
================== ============ ============ ============

With the tree trimmed, repair after the tree left every internal class
positive (the ACS loop +0.32 ns, the estimator +0.43 ns), and hold at ff
+0.044 ns. ``res_ready`` failed by 0.40 ns on 40 of its 41 registers: the
port's first load sat 760 um from the pin at the east edge, so the pin's
own wire took 0.90 ns with a 1.17 ns slew, and its registers, 0.2 ns ahead
of the mean, captured 0.59 ns before the reference register launched.

What followed
-------------

Two changes went into the next placement, ``jdet100-p5``: the cells of
``u_output`` kept in a region of 230 x 200 um at the east edge, centred on
the result pins (``PORT_REGIONS``), and gates of more than 64 registers
copied so that each copy drives 64 or fewer (``CTS_GATE_MAX_SINKS``), which
cuts the subtree below the tables' large gates and with it the earliest
arrival that the trim works down to. Global placement of p5 stopped after
2,040 iterations on the region's group, whose overflow stayed at 1.1458
while the step grew without bound::

  2040 |   1.1458 |  3.073234e+06 |   +0.00% |  5.42e+30 |  (group_u_output)
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
  invalid step length (Inf or NaN).

The region was dropped. ``jdet100-p6`` keeps the gate copies and the trim
and gives ``res_ready`` a ``buf_8`` at its pin instead (``PORT_BUFFERS``),
which drives the 760 um of wire in place of the neighbour's ``buf_2``. The
cause of the divergence was not looked into further. ``u_output`` takes 17%
of the region's area, so density alone does not explain it.

Tree of p6
----------

Global placement at six threads gave a database byte for byte equal to
p3's at eight, so p6 starts its tree from p3's placement, and the tree
stage gave the same database at four and at six threads::

  buffer of res_ready at 2658.9 815.0 um
  clock gate copies: 78
  trim round 1: earliest register 4.308 ns, 59 late delay buffers, 44 removed
  trim round 2: earliest register 4.308 ns, 9 late delay buffers, 9 removed
  repaired ss_100C_1v60 setup: worst 0.351 ns, total negative 0.000 ns
  repaired ff_n40C_1v95 hold: worst 0.042 ns, total negative 0.000 ns

Every class now keeps its stage margin of 0.36 ns or close to it after the
tree, with the SDC read again: ``res_ready`` +0.377 ns (p4: -0.401), the
sample port +0.550, the estimator +0.351, control +0.370, the ACS loop
+0.428, traceback +0.424, and hold at ff +0.042 ns at worst. The copies did
not bring the earliest arrival down (4.31 ns against 4.26 ns), so the tree
keeps 4.77 ns mean at ss with 1.04 ns spread, short of the grade's 4.0 and
1.0 ns. The root's own path, the clock pin's ``clkbuf_16`` and the wire to
the middle of the die, takes 0.63 ns, and three levels above the gates
another 1.1 ns. The insertion target stays open.

Tree of p8
----------

The trim measured lateness from the earliest register, so the branches
that hold the earliest registers kept their own delay buffers, and those
set the mean. ``jdet100-p8`` measures it from a floor of 3.3 ns instead
(``CTS_TRIM_FLOOR``), the insertion that the specification plans for one
level of gating, so that every delay buffer whose registers all arrive
later than 3.8 ns goes. The tree stage, tried on p6's placement at four
threads, took out 116 delay buffers in six rounds::

  trim round 1: earliest register 4.308 ns, 120 late delay buffers, 60 removed
  trim round 4: earliest register 3.548 ns, 11 late delay buffers, 6 removed
  trim round 7: earliest register 3.548 ns, 0 late delay buffers, 0 removed
  repaired ss_100C_1v60 setup: worst 0.373 ns, total negative 0.000 ns
  repaired ff_n40C_1v95 hold: worst 0.044 ns, total negative 0.000 ns

================== ============ ============ ============
clock at ss        trial        p6           p8
================== ============ ============ ============
least              4.871        4.308        3.595
mean               5.480        4.771        3.990
most               6.473        5.413        5.154
spread             1.602        1.044        1.559
================== ============ ============ ============

The mean meets the grade's 4.0 ns, and every class keeps +0.37 ns or more
(``res_ready`` +0.62 ns, the result outputs +0.38 ns). The spread does not.
Of the 9,812 register clock pins, 9,752 lie between 3.5 and 4.7 ns, and 60,
the survivor word registers ``u_traceback.sv_word``, arrive at 5.15 ns on a
branch without delay buffers, which the trim cannot shorten. A late clock
there gives the half-cycle read more time, and the traceback's own paths
from those registers kept +0.62 ns, but the spread target of 1.0 ns is
missed by 0.56 ns, and by 0.1 ns without them. Why that branch is late was
not found in this session.

Release 1.0 was rebuilt after each change of a release script
(flow/layout/cts.tcl, grt.tcl, eco.tcl, floorplan.tcl, flow/synth/synth.tcl):
its synthesis netlist, 2_1_floorplan.odb, 4_1_cts.odb, 5_3_eco.odb and
6_final.odb, and release 1.1's 5_3_eco.odb and 6_final.odb, came out byte for
byte the same at THREADS=8.

Routing of p6
-------------

The layout of p6 (settings of commit 7fb030c) went on through global and
detailed routing. Global routing ended with no overflow and +0.307 ns at ss
after its repair (its target of 0.56 ns was not reached), and hold at ff
+0.013 ns. Detailed routing took 1,800 s at six threads and left no router
marker and no antenna net. With the extraction of the three corners the
routed database read::

  pass 1 ss_100C_1v60 setup: worst 0.240 ns, total negative 0.000 ns
  pass 1 tt_025C_1v80 hold: worst 0.014 ns, total negative 0.000 ns
  pass 1 ff_n40C_1v95 hold: worst -0.006 ns, total negative -0.015 ns

The repair stage on the routed database then stopped in its first setup
round, on the net between ``res_ready``'s inverter and its loads::

  [WARNING RSZ-0075] makeBufferedNet failed for driver u_output._54429_/X
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_output._54090_/Y'
  and net '_45987_' at grid (2135550, 1079850): found route to 1 pins, expected 4

So the grade has no final database yet. Its 33 endpoints under the routed
repair target of 0.53 ns are the result registers behind ``res_ready``, and
hold at ff misses by 6 ps. The cause of RSZ-0074 (an incremental global
route that reaches one of the net's four pins after the tree stage's port
buffer and repair had rebuilt that net) was not looked into in this
session.

Layout of p8
------------

``jdet100-p8`` is the committed flow: p6's placement (global placement came
out byte for byte the same again), the tree trimmed from the 3.3 ns floor,
and the routing and repair stages, built in build/jdet100-p8 with ``make
grade-layout GRADE_DIR=build/jdet100-p8``. Global routing ended with no
overflow, detailed routing took 1,057 s with no marker, and the repair on
the routed database did not meet RSZ-0074 and took 747 s. The final report,
with the extraction of the three corners::

  extracted ss_100C_1v60 setup: worst 0.558 ns, total negative 0.000 ns
  extracted tt_025C_1v80 hold: worst 0.051 ns, total negative 0.000 ns
  extracted ff_n40C_1v95 hold: worst 0.050 ns, total negative 0.000 ns
  final: 70704 cells, utilization 49.1%, 200729 filler and decap cells apart
  clk_core ss_100C_1v60: 9812 registers, insertion mean 3.973, least 3.587, most 5.025, spread 1.438 ns
  clk_core ss_100C_1v60: 105 port registers, worst offset 0.361 ns (bound 0.500) at u_output.res_last_reg

Setup at ss keeps the routed repair target of 0.53 ns, hold is met at every
corner, and the mean insertion meets the grade's 4.0 ns. The spread does
not meet 1.0 ns.
