Integration trial of the abstract
=================================

We placed the abstract of ``full-pass-7`` in a wrapper die a little larger
than the block and routed every pin to a port of the wrapper, as a chip
would, to see whether the chip's router reaches the pins, whether its
antenna check sees the block's own wire, and whether port timing through
the Liberty models gives the figures that ``make check-views`` reads back.
The trial is ``make integration-trial`` (flow/trial.mk), which neither CI
nor ``make signoff`` runs. It was run on the abstract and models that
``make views`` wrote from the final database of ``full-pass-7`` for release
1.0.1, and routed in 8 s at four threads.

============== ==============================================================
item           trial set-up
============== ==============================================================
wrapper die    2,699.28 x 1,695.92 um, the block at (10.12, 10.20) in R0
ports          207, each facing its pin across the margin, on the pin's layer
               and at its size
supply         one met5 strap of the wrapper at each of the block's 61 strap
               heights, from each wrapper edge to 3.2 um over the strap's end
routing        met1 to met4, global and detailed route
timing         func and shift at ss, tt and ff, the committed Liberty models,
               the wrapper's wires extracted with the block's rules, a buf_2
               on every input, 20 fF on every output (50 fF on ``res_*``)
============== ==============================================================

The margins are 11 met4 pitches in x and 15 met3 pitches in y, so the
block's pins stay on the wrapper's tracks.

Pin access
----------

With the committed abstract the detailed router stopped in pin access::

    [ERROR DRT-0073] No access point for u_jdet/clk_core (jdet).

The abstract opened each pin in the obstruction by the minimum spacing of
its layer (0.3 um on met3, 0.14 um on met2). The router joins the
obstruction rectangles of a layer into one shape, which is wide, so it asks
for the kit's wide-metal spacing (0.4 um on met3, 0.28 um on met2) between
that shape and the access stub on the pin. On a copy without the met3
obstruction the met3 pins passed and ``haddr[0]`` stopped the same way on
met2. An opening one spacing deeper at the pin's inner end did not help.
flow/layout/abstract.tcl now opens each pin by the wide-metal spacing to
either side, and every pin was reached. A pass over the routed wires of the
final database found no shape of another net inside the wider openings, so
the obstruction still covers all of the block's metal on the pin layers.

Antenna data
------------

The kit's technology LEF has one antenna model (OXIDE1). Metal is judged by
its side area against the diffusion on the net (ANTENNADIFFSIDEAREARATIO,
400 without diffusion on met1 to met5), and cuts by their area
(ANTENNADIFFAREARATIO, 6 without diffusion on via to via4). It has no plain
area ratio and no cumulative ratio. The abstract now gives each pin the
partial metal area, side area and cut area of the block's own wire, layer
by layer from the pin's layer up: 387 figures on 183 pins. The other 24
pins have no wire inside.

check_antennas in this OpenROAD reads the abstract's gate and diffusion
areas, but not its partial areas. On a copy with the met3 figures of
``clk_core`` set to 99,999 um2, it still gave the ratio of the wrapper's
wire alone::

    Net: clk_core
      Pin:   u_jdet/clk_core (jdet)
        Layer: met3
          Partial area ratio:   18.70
          Required ratio:  400.00 (Side area)

The trial therefore adds the block's partial area over the pin's gate area
to every ratio that check_antennas gives, and fails above the ratio it
requires. The wrapper's ports bring no diffusion, so every ratio is held to
400. A chip whose driver is joined to the net below the layer gets more.

============== ===== ============ ============== ========= =======
pin            layer block's wire wrapper's wire together  allowed
============== ===== ============ ============== ========= =======
``smp_q[15]``  met3  192.3        126.5          318.7     400
``scan_en``    met2  292.6        13.2           305.8     400
``smp_i[7]``   met3  28.7         126.5          155.2     400
``clk_core``   met3  26.7         18.7           45.4      400
============== ===== ============ ============== ========= =======

The sample pins' gates are small (0.126 um2), so each takes only about 30 um
of chip met3 without a diode, and ``smp_q[15]``, whose own wire runs 15 um on
met3, about 16 um.

Route
-----

::

    global route: Total 62678 207 0.33% 0 / 0 / 0
    [INFO GRT-0014] Routed nets: 207
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1948 um.
    Total number of vias = 0.
    router markers: 0
    antenna nets: 0
    antenna ratio with the block's wire on 106 gate pins: worst 318.7 of 400.0, smp_q[15] on met3, 0 over
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

check_power_grid failed (PSM-0069) on a copy with both wrapper straps of one
VDD strap removed, so it does see the joins.

Timing
------

The wrapper is timed with the late and early models of release 1.0.1
(``read_liberty -max`` and ``-min``) and the mode SDC moved to the
reference arrivals (flow/chip_sdc.tcl), as the integration notes give it,
and compared with the flat figures of ``make check-views`` (every port with
a timed path, 355 figures in each mode and corner). With the wrapper's
extracted wires, the largest differences were:

============== ================= ================
corner         difference        wires alone
============== ================= ================
ss_100C_1v60   0.0092 ns         0.0086 ns
tt_025C_1v80   0.0056 ns         0.0054 ns
ff_n40C_1v95   0.0039 ns         0.0037 ns
============== ================= ================

The limit is 0.020 ns. Both modes gave the same figures. From func at
ss_100C_1v60::

    timing: smp_ready    setup alone   5.8446  wired   5.8365  read-back   5.8444  difference -0.0079 ns
    timing: smp_ready    hold  alone   1.1052  wired   1.1135  read-back   1.1052  difference  0.0083 ns
    timing: res_valid    setup alone   3.8035  wired   3.7961  read-back   3.8039  difference -0.0078 ns
    timing: hsel         setup alone   9.1183  wired   9.1167  read-back   9.1178  difference -0.0011 ns
    timing: func ss_100C_1v60, 207 ports timed, 355 figures compared, largest difference 0.0092 ns, wires move slack by 0.0086 ns at most

Most of the shift comes from the clock pin. Each wrapper net adds about
0.9 fF, and on ``clk_core`` the buf_2 of the constraints then takes 76.3 ps
instead of 71.0 ps at ss, which moves every ``clk_core`` launch and capture
alike.

``make integration-trial-spoiled`` gives the trial an abstract with the met2
side area of ``scan_en`` doubled and flat figures with the setup slack of
``res_valid`` 0.05 ns larger, and passes only when both fail (run on the
first models of the trial)::

    FAIL scan_en on met2: ratio 598.4 with the block's wire, 400.0 allowed
    FAIL res_valid setup at ss_100C_1v60 in func mode: 3.8953 ns with the wrapper, read-back 3.9525 ns, difference -0.0572 beyond 0.020

Before and after
----------------

====================================== ================= =================
figure                                 committed         new abstract
                                       abstract
====================================== ================= =================
pin access                             DRT-0073 on       every pin
                                       ``clk_core``
router markers, antenna nets           not routed        0, 0
partial antenna figures                none              387 on 183 pins
opening beside a pin, met3 and met2    0.3, 0.14 um      0.4, 0.28 um
obstruction over met2 and met3         99.9988%,         99.9980%,
(check-views)                          99.9976%          99.9970%
====================================== ================= =================

Not done
--------

- The wrapper's wires are straight stubs of about 10 um on the pins' own
  layers, without a via. A chip that comes from further away or changes
  layer next to the block was not tried, and the block has no north pins.
- No GDS of the wrapper was written, so there is no DRC or LVS of the
  joined layout. The markers are the router's own.
- The supply check is connectivity only. There is no IR drop at the
  wrapper.
- The ratio with the block's wire is the trial's own sum, because
  check_antennas leaves the partial areas out. The partial areas add the
  block's wire rectangle by rectangle, so overlaps at joints count twice.
