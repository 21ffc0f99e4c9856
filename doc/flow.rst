JDET flow
=========

The flow takes the RTL of ``jdet`` to a GDS with Yosys and OpenROAD. Each
stage is one Tcl script that reads the previous stage's database from
build/jdet and writes its own, so any stage can be rerun from its
predecessor, and GNU make drives the whole. This document is the flow as
the production baseline: the stage split, the cell lists, the RC table and
the margin table, each with its reason. How the outline, the power grid and
the clock tree were derived is in the JDET specification (sections
"Floorplan", "Power grid", "Scan" and "Clock tree and routing"), and the
flow's own checks are described there too (sections "Gate-level checks" and
"Timing checks").

Figures come from the layout ``full-pass-7`` (the run table (Runs)) unless a
line says otherwise.

Stages
------

================= ======================= ============================= ===================================
stage             make target             script                        writes (build/jdet)
================= ======================= ============================= ===================================
technology set-up ``make tech``           flow/tech/setup.tcl           build/tech: Liberty, LEF, cell lists
synthesis         ``make synth``          flow/synth/synth.tcl          1_synth.v, and the constraint check
                                          flow/synth/check.tcl          of both modes, 1_synth_check.txt
floorplan         ``make floorplan``      flow/layout/floorplan.tcl     2_1_floorplan.odb
scan flops        ``make scan``           flow/layout/scan.tcl          2_2_scan.odb
power grid        ``make pdn``            flow/layout/pdn.tcl           2_3_pdn.odb, feed points
global placement  ``make gpl``            flow/layout/gpl.tcl           3_1_gpl.odb
chain stitching   ``make stitch``         flow/layout/stitch.tcl        3_2_stitch.odb, scan_chains.txt
repair, detailed  ``make place``          flow/layout/dpl.tcl           3_3_dpl.odb
placement
clock tree        ``make cts``            flow/layout/cts.tcl           4_1_cts.odb
global route      ``make grt``            flow/layout/grt.tcl,          5_1_grt.odb, 5_1_antenna.rpt
                                          antenna_buffers.tcl,
                                          predict_antennas.py
detailed route    ``make drt``            flow/layout/drt.tcl           5_2_drt.odb
extraction        (with ``make eco``)     flow/layout/extract.tcl       5_2_drt_max, _nom and _min.spef
ECO repair        ``make eco``            flow/layout/eco.tcl           5_3_eco.odb
antenna repair    ``make antenna``        flow/layout/antenna.tcl,      5_4_antenna.odb, 5_4_antenna.rpt
                                          antenna_buffers.tcl, gds.py,
                                          check_gds_antennas.py
final views       ``make final``          flow/layout/views.tcl,        6_final.odb, .def, .v, _pg.v,
                                          extract.tcl, final.tcl        _max, _nom and _min.spef,
                                                                        6_final.rpt
GDS               ``make gds``            flow/layout/gds.py            6_final.gds
hand-off views    ``make views``          flow/layout/abstract.tcl,     views/jdet.lef, twelve Liberty
                                          liberty.tcl, sdc_views.tcl    models, jdet_func.sdc and
                                                                        jdet_shift.sdc
================= ======================= ============================= ===================================

Extraction writes one SPEF for each corner, from the kit's OpenRCX rules
(max for ss_100C_1v60, nom for tt_025C_1v80, min for ff_n40C_1v95), with
the via resistances that sign-off sets. The ECO stage always runs, and the
antenna stage after it gives the final database. The ECO stage times the routed database with
that extraction at all three corners and repairs only when setup at ss or
hold at any corner is short of its targets (see "Margin table"). The
repairs are routed incrementally: every net whose pins were added or moved
is rerouted with the filler in place and the detailed router's settings,
and the stage then extracts and judges again, for at most two repair
passes. On ``full-pass-7`` the first pass added 15 hold buffers and
rerouted 30 nets, which raised the worst hold from +0.036 to +0.050 ns at
ff and from +0.047 to +0.070 ns at tt. It left no router marker and no
antenna net, and the second pass found nothing to repair (5_3_eco.rpt).

Antennas and clock-path slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

check_antennas judges each piece of a layer's wire together with what it
reaches upwards, while the rule counts every piece of the layer that the
layers below join to the gate. Our routes run horizontally on met3 and
vertically on met2, so a long net's met3 is often several pieces joined
through met2, and the flow's own antenna repair passed nets that the GDS
breaks. The kit's abstracts also leave out the metal and gates inside the
SRAMs and cells. ``scripts/check_gds_antennas.py`` therefore checks the GDS
itself. For each of li1, met1 to met5 and their cuts it extracts the
connectivity of diffusion, poly and every layer up to that one, and each
net of the top cell compares the layer's side area (cuts: area) over its
gate area with the technology LEF's limit for the diffusion joined so far.
A driver or diode therefore counts only from the layer that joins it.
``make antenna-cases`` runs it on three small layouts, two of which must
fail on met3 (tests/cases, "Antenna layouts").

Every net that breaks the rule gets a buffer (buf_4, buf_8 or buf_12; the
kit excludes buf_16 for DRC) at the centre of its loads, whose gate area
brings the long wire's ratio down to 70% of its limit, and the buffer's own
short net takes the loads (flow/layout/antenna_buffers.tcl). The buffers go
in at global route, where the estimate, the stage's repairs and its
margins see them. After the repairs and the diodes of repair_antennas, the
stage writes its guides and the pins of each net, and
``scripts/predict_antennas.py`` gives each net the rule's ratio on every
metal step from them. Each guide box stands for a wire along its long
side, from the centre of its first g-cell to the centre of its last; on
each layer's step, the boxes of that layer and the layers below are joined
where they touch on one layer or overlap on two adjacent ones, a pin joins
the boxes of its own layer at its centre, and each group's side area over
its gate area is judged against the PWL limit for its diffusion, as the
GDS check judges a net. Gate and diffusion areas are the LEFs', except that
a diode counts as diffusion only and the SRAM's input pins take the gate
area that its own metal joins to them in its GDS
(``scripts/macro_antenna_areas.py``, 0.6 um2 for the data, address and
control pins and 0.222 um2 for the clocks, in place of the run-time LEF's
0.06). Each net over ``ANTENNA_SHARE`` (0.85) of its limit on met3 to met5
gets its buffer. Clock nets are reported and left to the routed check,
since a buffer there would change the tree, and so are nets over the share
on met1 or met2 alone, where the guides are mostly pin access and do not
settle how the router joins the driver; every net that the GDS check found
on four layouts was over on met3 or met4. Setup and hold are then repaired
again, and a second prediction buffers the nets that the repair
lengthened; a net whose only load is an antenna buffer has that buffer
sized up instead. The buffers are dont_touch, so that no later repair
removes them. ``make
antenna-cases`` also runs the prediction on four nets, of which only a long
met3 run to a cell's gate must be named (tests/cases, "Antenna guides").

The antenna stage checks the GDS of the ECO stage's database and buffers
any net still over the rule in the same way. Only the new buffers are
legalised, the touched nets are routed again incrementally, and
check_antennas and the router's markers are judged as in the ECO stage. The
next round checks the new GDS in a new session, and the stage fails if a
violation is left after three repair rounds or if the check gives no
verdict. ``make gds-antennas`` runs the same check on 6_final.gds as one of
the own checks.

The SDC limits clock-path slew to 0.6 ns, which neither the resizer nor
report_check_types applies to clock pins (they keep the design's 1.2 ns).
The clock tree stage mends every clock net whose worst load pin is over
``CLOCK_SLEW_TARGET`` (0.5 ns) at ss with placement parasitics, in up to
ten rounds. A clkbuf_4 or clkbuf_8 driver becomes a clkbuf_16. A clkbuf_16
or clock gate with several loads is copied from its own inputs, and the
copy, placed at their centre, takes the half of the loads farther from the
driver, so that every load keeps its depth in the tree. A buffer that is a
net's only load moves halfway towards its driver. The net of a clock port
buffer feeds the roots of the register and macro trees, where a copy and a
moved root put release 1.2's port registers 0.52 ns ahead of the mean, past
sign-off's 0.5 ns. Such a net gets a clkbuf_16 repeater halfway to its
loads instead, which takes them all and delays every register alike. The clock tree, global route and final
reports list the clock-path pins over 0.6 ns (``clock-path slew``), and
the clock tree and final stages fail on any.

``make views`` writes the abstract LEF, a late and an early Liberty model
of each mode (func and shift) at each corner into build/jdet/views, and
also the flat SDC of each mode. Each pair of models is written in a session
of its own with only its corner loaded. write_timing_model gives the arcs
and tables, and every delay and constraint value is then replaced by the
block's own timing with the mode's derates. The same search without
derates gives back the writer's constraint and clock tree arcs within
0.00001 ns, which the script checks. The LEF and the twelve Liberty files
are committed in views/. ``make check-views`` reads them back: the LEF into
OpenROAD, with its antenna figures, and each pair of models in a wrapper
with the mode SDC (flow/chip_sdc.tcl), timed against the flat database
with the same SDC at its corner. Every port's setup and hold slack must
agree within 0.010 ns. The largest difference on ``full-pass-7`` is given
in the run record "Views with the block's sign-off timing".

Every stage has a hash file of its inputs (scripts, netlist or database,
kit views, constraints and the listed settings), and make reruns a stage
only when that content changes, so a fresh checkout beside an existing
build folder redoes nothing. Up to release 1.0 extraction, the final
report and the GDS were redone on file dates, which on a fresh checkout
reran extraction and, through the date line of the SPEF, the ECO stage. ``BUILD_DIR`` moves the whole build and
``THREADS`` sets the thread count of every tool (8 by default).

Two targets run the flow as a whole:

- ``make test`` is the landing check that CI runs: the model self-test,
  the proofs of the estimator's constant Booth bits and of the mutants that
  change no output, sign-off's checks of the designs and testbenches,
  release 1.2's flow through detailed placement with ``signoff run
  --early`` and the floorplan checks and their spoiled copies, and the GDS
  antenna check on its three small layouts (``antenna-cases``).
- ``make signoff`` builds the block from a clean checkout to the GDS and
  the hand-off views, runs the flow's own checks (the proofs,
  ``scan-shift``, ``xcheck``, ``rc-correlation``, ``check-margins``,
  ``block-report``, ``check-views``, ``gds-antennas``) and then ``signoff
  run signoff/jdet.toml``, and does the same for the grade and release 1.2.
  Every part runs, and the target fails if any part failed.

Before the antenna stage, one ``make signoff THREADS=8`` from a clean checkout (``signoff-clean``)
took 88 minutes: 1.5 for set-up and synthesis, 13 for placement, 23 from
the clock tree to the routed database, 5 for the repair on the routed
database, 6 for the final database, GDS and views, 14 for the own checks
and 26 for the sign-off run. The run record "Sign-off from a clean
checkout" has the time of every stage.

Technology set-up
-----------------

flow/tech/setup.tcl reads the installed kit under ``$PDK_ROOT`` at build
time and writes run-time copies into build/tech. Nothing from the kit is
committed. The copies differ from the kit as follows:

============================== ============================================= ==========================================
copy                           change                                        reason
============================== ============================================= ==========================================
sky130_fd_sc_hd Liberty at     cells of the kit's drc_exclude.cells removed  they have layout faults, so no stage may
ss_100C_1v60, tt_025C_1v80,    (53 of 428)                                   place them
ff_n40C_1v95
SRAM Liberty (typical only)    the 0.04 ns max_transition of ``addr0``,      no kit cell drives that over the wire to
                               ``addr1`` and ``wmask0`` removed, so the      the macro. Sign-off lists these pins
                               SDC's 1.2 ns applies                          under ``[[timing.macro_pin]]``
SRAM LEF                       ``ANTENNAGATEAREA 0.06`` added to every       the kit gives the pins no antenna data,
                               input pin                                     so antenna repair would miss long nets
                                                                             into the macro
============================== ============================================= ==========================================

The SRAM change is the one place where the set-up relaxes a kit value
rather than removing or tightening one, and it is confined to those three
pins.

Cell lists
~~~~~~~~~~

The same script sorts the remaining 375 cells into lists, and each stage
frees only the lists it needs (``use_cells`` in flow/tech/tech.tcl). A cell
that the Liberty marks ``dont_use`` stays out of every list (none is marked
at these corners).

========== ====== =============================== ==========================================
list       cells  used by                         contents and reason
========== ====== =============================== ==========================================
synth      193    synthesis (mapping and ABC)     every cell except those of the kit's
                                                  no_synth.cells, delay cells, clock buffers
                                                  and inverters, clock gates and physical
                                                  cells. ``sdlclkp_1`` is the exception: the
                                                  clock gate wrapper instantiates it and
                                                  synthesis infers it from register enables.
repair     338    port buffers, design and setup  every cell except delay cells, clock
                  repair at placement, tree,      buffers and inverters, clock gates and
                  global route and ECO            physical cells. The kit's no_synth list
                                                  restricts mapping, not sizing, so repair
                                                  may size a scan flop to ``sdfxtp_4``.
hold       350    hold repair only                repair plus the 12 delay cells
                                                  (``dlygate``, ``dlymetal``, ``clkdlybuf``),
                                                  which nothing else may use
clock      5      the clock tree only             ``clkbuf_1`` to ``clkbuf_16``. The tree
                                                  builder takes ``clkbuf_4``, ``_8`` and
                                                  ``_16``
========== ====== =============================== ==========================================

Four kinds of cell enter outside the lists, each by name in one stage. The
scan stage swaps every flop but the synchronizers' for its scan twin
(``dfxtp`` to ``sdfxtp_2`` and so on). The tree stage makes every clock
gate ``sdlclkp_4`` and adds the ``clkbuf_16`` at each clock pin and at each
SRAM clock pin, and the buffers of split leaves. Taps, decap, fill and
antenna diodes come from the floorplan, routing and antenna stages, and the
antenna buffers (buf_4, buf_8 and buf_12) from the global route and antenna
stages. While
the tree is built the repair list is free as well, because the tree
builder stops without plain buffers, and cts.tcl then checks that every
cell of the trees is a clock gate or comes from the clock list.

On the final netlist of ``full-pass-7``, the cells of the kit's no_synth
list are exactly these: the clock buffers (1,485 ``clkbuf_16``, 163
``clkbuf_8``), 222 ``sdlclkp_4``, the scan flops, 962 ``dlygate4sd3_1``
from hold repair, the diodes and the decap.

Corners
~~~~~~~

flow/tech/tech.tcl defines ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
the corners that sign-off times. The SRAM has a Liberty view at the typical
corner only, which serves all three with a 10% derate in the SDC instead
of 5%. Every timing figure through an SRAM at ss or ff is therefore an
estimate.

RC table
--------

Until the detailed route exists, the stages estimate wire parasitics from
flow/tech/rc.tcl, for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Wire
resistance is the table at minimum width in the kit's OpenRCX rules
(maximum for ss, nominal for tt, minimum for ff), the rules that extract
the routed block, and via resistance is the value per cut that sign-off
sets. Placement and the clock tree estimate Steiner trees with the drawn
wire's capacitance from the same rules: a minimum-width wire over the
layer below with a neighbor one free track away on each side, signals on
met3 and met2, clocks on met3 and met4.

The per-layer capacitance that the global-route estimate reads is fitted
to extraction through that estimate (``make rc-fit``). The estimate runs
each net from gcell center to gcell center and adds a met1 wire from every
pin to the center of its 6.9 um gcell, which the router never draws. With
the drawn wire's capacitance, the estimate on ``full-pass-4`` held 1.74
times the routed met1, put each net 2.1 fF above extraction, and made the
500 worst paths 4.6% slow. On met2 to met4 the estimated lengths came
within 9% of the routed ones, so the global routes themselves were not the
cause. The fit on ``full-pass-4`` (61,096 nets) gives, as a ratio to the
drawn wire's value:

============= ====== ====== ====== ====== =====
corner        met1   met2   met3   met4   R^2
============= ====== ====== ====== ====== =====
ss_100C_1v60  0.771  0.845  1.017  0.861  0.983
tt_025C_1v80  0.802  0.887  1.054  0.944  0.983
ff_n40C_1v95  0.791  0.903  1.068  0.968  0.985
============= ====== ====== ====== ====== =====

``make rc-correlation`` holds the table to extraction on the routed block
(method in the JDET specification, section "Timing checks"). It compares
the global-route estimate of the 500 worst setup paths at ss with the same
paths on the extracted final database, and requires every path within 5%
and a mean bias under 2%:

================= ========== ============ ================= ============ ======
run               table      mean bias    range             beyond 5%    result
================= ========== ============ ================= ============ ======
full-pass-2       rules      +4.60%       +0.31% to +12.6%  139 of 500   fail
full-pass-4       rules      +4.56%       -0.15% to +7.57%  190 of 500   fail
full-pass-2       fitted     +1.09%       -1.41% to +4.92%  0 of 500     pass
full-pass-4       fitted     +1.02%       -1.26% to +3.49%  0 of 500     pass
full-pass-7       fitted     +1.22%       -2.23% to +3.56%  0 of 500     pass
================= ========== ============ ================= ============ ======

The +0.55% once reported for ``full-pass-2`` came from an estimate about
15% lighter than the one its own global route stage timed with, and does
not repeat with the committed scripts. ``full-pass-7`` is the first layout
that was built with the fitted table, and the fit never saw it. Its largest
errors are +3.56% on a carry-save row of a metric lane and +3.49% on the
short path from ``res_ready``. On such short nets a linear table cannot
remove the pin wires, which still add about 0.95 fF to every net under
20 um on ``full-pass-7``.

Margin table
------------

Each layout stage repairs to its own setup margin at ss_100C_1v60, so that
what the later stages take away cannot push an endpoint below zero at
sign-off. From the clock tree on, each stage also repairs hold to a margin
at ss, tt and ff together, on top of the SDC's 0.05 ns hold uncertainty.
The margins are in flow/margins.tcl, which the stages and the check read:

============== ======== ======= ===============================================
stage          setup    hold    derivation
============== ======== ======= ===============================================
placement      0.50     n/a     Ideal clocks hide the tree. With nested clock
                                gates the tree has about 6 ns of insertion at ss
                                and a spread of 1.6 ns, which took 1.1 to 1.4 ns
                                from the worst placed paths. Repair after the
                                tree closed that with a few dozen cells, so
                                placement keeps only 0.5 ns rather than
                                oversizing paths that the tree does not hurt.
clock tree     0.45     0.05    Global routing took 0.37 to 0.61 ns from the
                                worst repaired paths of the tree trials (run
                                record "Clock tree and global route trials").
                                The rest is left to repair at global route.
global route   0.70     0.05    With the fitted capacitance the estimate is no
                                longer slow on every path. Of the 500 worst
                                endpoints, 27 on full-pass-2 and 12 on
                                full-pass-4 read more than 0.10 ns more slack
                                here than after extraction, at most 0.20 ns
                                (SRAM reads into traceback and the res_ready
                                paths). The block also keeps the 0.656 ns of
                                setup slack that full-pass-4 was accepted with
                                and that its slow estimate had hidden. On
                                full-pass-6, repaired to 0.20 ns here, the
                                routed block read only +0.240 ns, so the
                                stage repairs to 0.70 ns.
ECO repair     0.66     0.05    The routed database is timed with the
                                extraction that sign-off uses, and setup keeps
                                the accepted 0.656 ns. Hold keeps the earlier
                                stages' margin, because sign-off once read two
                                scan-in hold paths 2 ps short where this stage
                                had cleared 0.02 ns.
============== ======== ======= ===============================================

Margins are in ns. The hold margin covers the few fast paths that detailed
routing and extraction shorten, because a hold repair after sign-off would
cost another routing pass.

``make check-margins`` (scripts/check_margins.tcl) holds the table to
sign-off: no endpoint that met its stage target may fail on the final
database. An endpoint meets the target of a stage when its setup slack
there is at least that stage's setup margin, or, from the tree on, its
hold slack at least the hold margin. The check fails on any such endpoint
with negative setup or hold slack on the final database, on an endpoint
that the final database does not time, and on a margin file without a
stage's margin. ``make timing-checks-spoiled`` shows it failing on doubled
parasitics and on a margin file without the global route margin. An
endpoint's hold slack is the worst of ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 at every stage.

======== ======= ======= ============ ================== ==========
stage    check   margin  worst slack  endpoints that     failing at
                                      met the target     sign-off
======== ======= ======= ============ ================== ==========
place    setup   0.50    +0.489       30,517 of 30,519   0
cts      setup   0.45    +0.460       20,601 of 20,601   0
grt      setup   0.70    +0.669       20,602 of 20,604   0
cts      hold    0.05    +0.044       30,483 of 30,500   0
grt      hold    0.05    +0.045       30,496 of 30,500   0
======== ======= ======= ============ ================== ==========

The figures are from 7_margins.rpt of ``full-pass-7``, where the check
passed against a final database at +0.783 ns setup (ss) and +0.050 ns hold
(the worst of the three corners, at ff). The worst slack is the stage's
own, over every endpoint that the stage times. An endpoint below the
stage's margin there, such as the two at placement, has not met that
target and is not held to it.

Sign-off read the same worst setup on ``full-pass-7`` and a worst hold 4 ps
lower, +0.046 ns at ff (``haddr[4]`` to ``u_ahb.write_index[2]_reg``). The
ECO stage's hold target of 0.05 ns is therefore met by the flow's own
timing but not quite by sign-off's, although no path fails.

Functional ECO
--------------

A change of function after a release is built as an ECO on the released
database, so the release's sources, constraints and stage scripts stay as
they are and ``make`` still rebuilds the release. The first one is release
1.1, the signed soft output (``make eco-layout``, build/jdet-soft-signed,
rules in flow/eco.mk).

================= ========================= ====================================
step              script                    writes (build/jdet-soft-signed)
================= ========================= ====================================
patched sources   ``make eco-sources``      src/rtl and src/tb, the release's
                                            sources with eco/soft_signed.patch
                                            and eco/jdet_tb.patch applied
synthesis         flow/synth/synth.tcl      1_synth.v, with the release's
                                            settings
cones             flow/eco/cones.py         eco_patch.tcl, 5_1_cones.rpt
released loads    flow/eco/reuse_loads.tcl  reuse_loads.txt, reuse_loads.tcl
                  flow/eco/reuse_slews.py
cone copy         flow/eco/cone_copy.tcl    5_2_drt.odb, scan_chains.txt,
                                            5_2_cone_copy.rpt
extraction,       the release's stage       5_2_drt and 6_final SPEF,
repair, final     scripts with this folder  5_3_eco.odb, 6_final.odb, .v, .def,
views, GDS        as RESULTS_DIR            6_final.gds, views/
================= ========================= ====================================

flow/eco/cones.py compares the new synthesis with the released final
netlist. Register names match between the two, but gate and net names do
not, so every net gets a signature: its values under 8,192 random
assignments of the register outputs, input ports and SRAM outputs, shared
by name between the two netlists (a quarter of them uniform, the rest with
ones at 1/8, 1/32 and 31/32, so that decodes see their rare cases).
Synthesis numbers a few registers, and those numbers move when an earlier
unit changes size, so numbered registers are paired within their unit in
the order of their numbers, and the netlist that sign-off compares with
(1_synth_named.v) gives them their released names. A register input is
unchanged when its structure is the same in both netlists, buffers, drive
strengths and swaps of like pins aside, and changed when its signature
differs. Yosys proves every other input, because a signature can miss a
difference behind a wide decode: on the release 1.1 ECO 4,361 inputs went
to a proof and one of them, ``u_ahb.hrdata[1]``, had changed. A register
that the release lacks is new. A changed clock or gate enable, SRAM input or
output port stops the script, since the method does not handle them. The
cone of each changed input is copied from the new netlist back to the
nearest nets whose function a released net already carries, and Yosys
proves each such net equal before it is reused. Proofs stop at eight equal
nets, so the candidates that reach a load in the unit of the pin's own cell
are tried first. Sign-off's equivalence
check of the final netlist against the new synthesis has the last word.

flow/eco/cone_copy.tcl applies the patch to the released database. It
creates the copied cells, connects each changed register input to its new
cone, and removes every cell that then drives nothing, back to the
registers, ports and SRAMs that stay. New registers become scan flops of
the same drive. New cells start at the mean place of the cells they
connect to, and new registers at the mean of their bus's other bits. A pin
that reuses a released net takes the nearest of the nets with that function
whose load allows it, and an SRAM output only when no other is left, since
its pins allow little load. The load comes from flow/eco/reuse_loads.tcl,
which reads each candidate net's worst slew and capacitance at ss from the
release's database and SPEF in a session of its own, with the driver's cell
and the slews at its inputs (reuse_loads.txt in the ECO's folder).
flow/eco/reuse_slews.py looks up the driver's output transition tables in
the ss Liberty at those input slews, and tabulates how much the output slew
rises with added load (reuse_loads.tcl). The cone copy predicts a net's slew
as its released slew plus that rise for 5 fF a new pin and 0.2 fF a micron
of new wire, and takes a candidate only under 0.8 ns, two thirds of the
1.2 ns limit, and under its driver's capacitance limit. The prediction
leaves out the new wire's resistance, which on 200 um of met2 adds about
20 ps. Where no candidate fits, the lowest prediction is taken and the
net's new pins get a buffer, and so does any pin behind an SRAM output.
``detailed_placement`` then legalizes the new
cells with every released cell locked. A
new register takes its clock from the leaf net of the nearest register
that shares its clock and gate enable in the new netlist. New hclk
registers join the hclk chain. New clk_core registers join the core chains
so that those stay within one register of each other. Every assignment
that allows is costed, and the one with the fewest scan links over 100 um,
then the least new scan wire, is taken. A chain's new registers go in as
one run at its cheapest link, or each at its own, whichever costs less.
Once every register is in, a link into or out of a new register that is
longer than 100 um gets a buffer beside its driver. Cells of the old cones are removed before the incremental global route
starts and everything new is made after it, so that the router sees every
net the patch changes. Every net with a changed pin loses its wires, and
the incremental global and detailed route then route them with the rest in
place, followed by up to three antenna rounds. The stage fails on a router
marker, an antenna net or a signal net left without wires. Where the
detailed router stops on a pin without access (DRT-1231), that pin's net
loses its wires and a new session finds the access again and routes it. The release's
repair stage (flow/layout/eco.tcl) then times the result at three corners
and repairs it to the release's stage margins.

Release 1.2
-----------

Release 1.2 (``jdet-reliability``) is a new layout of the whole block, not
an ECO, since its per-bit reliability adds about 430 registers and 4,800
cells to the ACS. A make of its own runs the release's stage rules with
build/jdet-reliability as the results folder and build/jdet-reliability/src
as the sources (the release's RTL with eco/soft_signed.patch and
reliability/rtl.patch). Every other setting is release 1.0's: constraints,
synthesis target, floorplan script and outline, pins, macro places, power
grid and feed points, stage margins, and eight threads
(``RELIABILITY_THREADS``). ``make reliability-floorplan`` holds the placed
outline, pins and feed points to release 1.1's abstract, and ``make
reliability-signoff`` builds the layout and views, runs the own checks and
proofs on it and then sign-off (flow/reliability.mk).

100 MHz grade
-------------

The grade ``jdet100`` runs the release's stage rules a second time, in a
make of its own with the grade's results folder (build/jdet100), sources
(build/jdet100/src, the release's RTL with eco/soft_signed.patch,
reliability/rtl.patch and jdet100/rtl.patch), functional SDC
(constraints/jdet100/func.sdc) and these settings:

========================== ================ ========================= ============================================================
setting                    release          grade                     effect
========================== ================ ========================= ============================================================
``ABC_DELAY_PS``           10000            7400                      synthesis delay target at ss, in ps
``CLOCK_GATE_DATA_ENABLE`` none             ACS ``best*``             registers that keep a data enable
``MARGINS``                flow/margins.tcl flow/jdet100/margins.tcl  stage margins
``CTS_GATE_MAX_SINKS``     0                64                        gates copied to at most this many registers
``CTS_TRIM_WINDOW``        0                0.5                       late delay chains taken out after the tree, in ns
``CTS_TRIM_FLOOR``         0                3.3                       arrival that the trim counts from in place of the earliest, in ns
``SRAM_CLOCK_LEAD``        0                0.8                       SRAM clock taken from an earlier tree net, in ns
``PORT_BUFFERS``           none             ``res_ready``             inputs given a ``buf_8`` at their pin
``PORT_REGIONS``           none             none                      units kept at their ports (tried, see the run record)
``THREADS``                8                6                         threads of the layout, so that both layouts run side by side
========================== ================ ========================= ============================================================

The grade's margin table is release 1.0's scaled by 0.8 after the tree
(0.36 ns after the tree, 0.56 ns at global route, 0.53 ns as the routed
repair target), with 0.50 ns kept at placement and 0.05 ns of hold from
the tree on. The specification derives them (section "100 MHz grade").

``make grade-trial`` and ``make grade-profile`` are the trial of release
1.1's RTL at 10 ns and its path classes. ``make grade-place``, ``make
grade-cts`` and ``make grade-layout`` build the grade, ``make grade-bench``
and ``make grade-early`` judge its sources and placed database, ``make
grade-floorplan`` compares its outline, pins and feed points with release
1.1 (``make grade-floorplan-spoiled`` moves a pin and must fail), ``make
grade-checks`` runs the own checks on its final database, and ``make
grade-proofs`` the proofs of its surviving mutants.
