Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with
the flow's constraints (functional SDC, test pins free), with ideal clocks
before the clock tree. Slack and TNS are in ns. Area is the utilization at
the floorplan, counting cells, taps and macros over the core.

================= ============ ======== ======= ======== ========== ===== ==================
run               stage        WNS      TNS     hold     overflow   DRC   area
================= ============ ======== ======= ======== ========== ===== ==================
first-synthesis   synthesis    -0.106   n/a     n/a      n/a        n/a   61,750 cells
gpl-plain         placement    -2.99    n/a     n/a      n/a        n/a   44.9%
trial-placement   placement    0.000    0.000   -0.477   n/a        n/a   44.87%, 56,542 cells
tree-trial-1      clock tree   -5.97    -630    -0.76    n/a        n/a   n/a
route-trial-4     clock tree   +0.445   0.000   +0.045   n/a        n/a   47.6%, 59,310 cells
route-trial-4     global route +0.107   0.000   +0.044   0          n/a   48.1%, 62,748 cells
route-trial-5     routed       +0.653   0.000   +0.023   0          0     48.1%
full-pass-2       global route +0.068   0.000   +0.048   0          n/a   48.3%, 65,643 cells
full-pass-2       routed       +0.426   0.000   +0.029   0          0     48.3%, 65,712 cells
full-pass-4       global route +0.045   0.000   +0.048   0          n/a   48.2%, 64,187 cells
full-pass-4       routed       +0.656   0.000   +0.029   0          0     48.2%, 64,410 cells
full-pass-5       global route +0.020   0.000   -0.011   0          n/a   48.4%, 64,849 cells
full-pass-6       global route +0.199   0.000   +0.042   0          n/a   48.1%, 63,901 cells
full-pass-6       routed       +0.240   0.000   +0.050   0          n/a   48.1%, 64,115 cells
full-pass-7       global route +0.669   0.000   +0.045   0          n/a   48.1%, 63,898 cells
full-pass-7       routed       +0.783   0.000   +0.050   0          0     48.1%, 64,086 cells
signoff-clean     routed       +0.783   0.000   +0.046   0          0     48.1%, 64,086 cells
views-1.0.1       views        +0.783   0.000   +0.046   0          0     models within 0.0051 ns
eco-1             ECO routed   +0.785   0.000   +0.051   n/a        n/a   76 nets without wires
eco-2             ECO routed   +0.784   0.000   +0.051   n/a        n/a   slew 2.28 ns, hrdata[1]
eco-3             ECO routed   +0.702   0.000   +0.051   n/a        0     reset slew 5.77 ns
eco-4             ECO routed   +0.783   0.000   +0.051   n/a        0     48.2%, 64,291 cells
rebuild-1.0       routed       +0.783   0.000   +0.050   0          n/a   48.1%, 64,086 cells
eco-5             ECO routed   +0.784   0.000   +0.051   n/a        n/a   slew 1.205 ns, scan link
eco-6             ECO routed   +0.783   0.000   +0.051   n/a        0     48.2%, 64,295 cells
eco-7             ECO routed   +0.784   0.000   +0.051   n/a        0     48.2%, 64,292 cells
jdet100-trial     placement    -1.447   -354.8  n/a      n/a        n/a   47%, 59,950 cells
jdet100-trial     clock tree   -0.512   -61.35  +0.043   n/a        n/a   48.1%, 62,674 cells
jdet100-p1        placement    +0.016   0.000   n/a      n/a        n/a   46.89%, 70,900 cells
jdet100-p3        placement    -0.162   -0.934  n/a      n/a        n/a   45.94%, 64,498 cells
jdet100-p3        clock tree   -0.320   -7.197  +0.042   n/a        n/a   48.8%, 67,719 cells
jdet100-p4        clock tree   -0.401   -12.56  +0.044   n/a        n/a   48.7%, 67,064 cells
jdet100-p6        clock tree   +0.351   0.000   +0.042   n/a        n/a   48.8%, 67,288 cells
jdet100-p6        global route +0.307   0.000   +0.013   0          n/a   49.2%, 70,647 cells
jdet100-p6        routed       +0.240   0.000   -0.006   0          n/a   router markers 0; repair stopped (RSZ-0074)
jdet100-p8        clock tree   +0.373   0.000   +0.044   n/a        n/a   tree trial on p6's placement
jdet100-p8        routed       +0.558   0.000   +0.050   0          n/a   49.1%, 70,704 cells
rel-1.2           placement    +0.521   0.000   n/a      n/a        n/a   45.77%, 61,882 cells
rel-1.2           clock tree   +0.475   0.000   +0.040   n/a        n/a   48.8%, 65,399 cells
rel-1.2           global route +0.697   0.000   +0.043   0          n/a   49.2%, 68,769 cells
rel-1.2           routed       +0.887   0.000   +0.050   0          0     49.2%, 68,988 cells
base-1.0          routed       +0.783   0.000   +0.050   0          n/a   48.1%, 64,086 cells
base-1.2          routed       +0.887   0.000   +0.050   0          n/a   49.2%, 68,988 cells
rel-1.0.2         clock tree   +0.322   0.000   +0.042   n/a        n/a   47.7%, 60,355 cells
rel-1.0.2         global route +0.568   0.000   +0.041   0          n/a   48.1%, 63,810 cells
rel-1.0.2         routed       +0.563   0.000   +0.026   0          0     48.2%, 64,155 cells
rel-1.2.1         clock tree   +0.475   0.000   +0.040   n/a        n/a   48.8%, 65,437 cells
rel-1.2.1         global route +0.625   0.000   +0.047   0          n/a   49.2%, 68,768 cells
rel-1.2.1         routed       +0.749   0.000   +0.048   0          0     49.2%, 69,396 cells
rel-1.0.3         global route +0.703   0.000   +0.050   0          n/a   48.1%, 63,862 cells
rel-1.0.3         routed       +0.675   0.000   +0.033   0          0     48.2%, 64,174 cells
rel-1.2.2         global route +0.707   0.000   +0.050   0          n/a   49.2%, 68,850 cells
rel-1.2.2         routed       +0.747   0.000   +0.051   0          0     49.2%, 69,141 cells
================= ============ ======== ======= ======== ========== ===== ==================

From the clock tree on, setup is at ss_100C_1v60 and hold at ff_n40C_1v95
(from ``full-pass-5`` on, the worst hold of ss, tt and ff, which was at ff in
every row), after repair, with propagated clocks; routed rows use the flow's extraction
and DRC is the count of sign-off's DRC run. ``route-trial-5`` routes the
netlist of ``route-trial-4``; the ``full-pass`` runs are recorded in the
run record "First full pass", and sign-off keeps its own figures of
``full-pass-4`` in its record file (runs/signoff.csv). ``first-synthesis`` excludes the unbuffered reset net, which reads -15.4 ns
before placement buffers it. Hold before the clock tree is not a result and
is listed only to show what hold repair faces.

``full-pass-5`` builds the new RTL (product registers without their
constant bits) in the fixed outline with hold repaired at all three
corners, still with the unfitted RC table and no wire RC at tt; its
detailed route stopped on one antenna net, which led to the rerouting
antenna rounds. ``full-pass-6`` adds the fitted RC table and the new ECO
stage with the global-route setup margin at 0.20 ns, and ``full-pass-7``
raises the setup targets to 0.70 ns at global route and 0.66 ns on the
routed database. Both are recorded in the run record "Sign-off from a clean
checkout", with the clean run that rebuilt ``full-pass-7``'s design inputs.
Its row gives sign-off's own figures, where hold at ff reads 4 ps below the
flow's extraction. ``rebuild-1.0`` is release 1.0 made again from an empty
build folder before ``eco-5``; its final timing and cell count are those of
the release, and its views equal the committed ones byte for byte.

The ``eco`` rows are the release 1.1 functional ECO on the release database
(build/jdet-soft-signed), with the flow's own timing after the repair stage
and the sign-off failure that sent each run back; they are recorded in the
run record "Signed soft output as a functional ECO". Overflow does not apply,
since the ECO routes incrementally, and DRC is sign-off's count where its
DRC ran.

Rows named ``jdet100-*`` are the 100 MHz grade, timed at 10.0 ns with constraints/jdet100/func.sdc.
``jdet100-trial`` is release 1.1's RTL through release 1.0's flow at that clock (run record
"100 MHz trial profile"); the other ``jdet100`` runs are the grade's own RTL and flow (run
record "100 MHz grade: synthesis, placement and the clock tree"). Their utilization at
placement is the floorplan check's, and ``jdet100-p4``'s WNS is that of ``res_ready`` with
the SDC read again after repair, as sign-off reads it.

Rows named ``rel-1.2`` are release 1.2, the per-bit reliability, laid out from a clean clone
with release 1.0's flow and settings (run record "Per-bit reliability (release 1.2)"). Its
routed row gives sign-off's figures and DRC count.

``base-1.0`` and ``base-1.2`` are releases 1.0 and 1.2 built again from a
clean clone of cf62e16 at eight threads, which gave the released figures;
their GDS breaks the antenna rule on 17 and 33 nets and 52 and 23 clock
pins carry more than 0.6 ns at ss. ``rel-1.0.2`` and ``rel-1.2.1`` are the
same sources laid out with the clock-net slew mend and the antenna stage
(run record "Antennas in the GDS and clock-path slew"); their routed rows
give sign-off's figures and DRC count. ``rel-1.0.3`` and ``rel-1.2.2`` are the same
sources again from those clock trees with the antenna buffers at global
route (run record "Antenna buffers at global route"); their routed rows give
sign-off's figures and DRC count.
