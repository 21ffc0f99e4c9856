JDET integration notes
======================

JDET is delivered to the chip as one flat hard block, ``jdet``, with its own
power grid, clock trees and scan chains. The chip places it, feeds its grid
at the west and east edges, drives its two clocks and two resets, and times
its ports against the budgets below. What the block does at its ports and
registers is in the JDET interface document, and how its outline, grid and
trees were derived is in the JDET specification.

Unless a line says otherwise, every figure here comes from the layout
``full-pass-7`` (the run table (Runs)) and its sign-off run. Figures that
rest on the SRAM model are marked as estimates. The kit gives the
sky130_sram_1kbyte_1rw1r_32x256_8 macro a Liberty view at the typical corner
only, so every path through a macro at ss and ff is timed with that view
and a 10% derate, and the macro's power is taken as 6 mW each, as the
specification's limits assume.

Outline and placement
---------------------

The outline was fixed at RTL freeze from 45% utilization at 1.6:1 (JDET
specification, section "Floorplan"), and the floorplan script sets it
directly, so later runs keep the same die, pins and feed points. The block
is drawn for placement in R0, with the derotator to its west, the decoder
to its east and the AHB fabric to its south. A mirrored placement works,
but the pin edges move with it.

================================ ===================================
quantity                         value (um)
================================ ===================================
die                              2,679.04 x 1,675.52 (1.60:1)
core                             2,658.80 x 1,653.76
core offset, west and east       10.12 (22 sites)
core offset, south and north     10.88 (4 rows)
standard cell rows               unithd, 2.72 high, 0.46 site
================================ ===================================

The block uses met1 to met4 for signals and met4 and met5 for its grid, so
no chip wire may cross it. The chip's met5 straps meet the block's at the
west and east edges (see "Power" below).

The seven SRAMs sit in two rows along the north and south core edges. The
origins below are the lower-left corners of the placed instances, read from
the final database. Each macro is 479.78 x 397.50 um.

============= ===================== ====== ====================================
instance      origin (um)           orient use
============= ===================== ====== ====================================
``u_bb0``     128.80, 1,238.60      R0     burst buffer 0
``u_sv0``     688.58, 1,238.60      R0     survivor bank, states 0 to 3
``u_md0``     1,248.36, 1,238.60    R0     metric-difference bank, states 0 to 3
``u_ob``      1,808.14, 1,238.60    R0     output buffer
``u_bb1``     128.80, 38.00         MX     burst buffer 1
``u_sv1``     688.58, 38.00         MX     survivor bank, states 4 to 7
``u_md1``     1,248.36, 38.00       MX     metric-difference bank, states 4 to 7
============= ===================== ====== ====================================

Pin map
~~~~~~~

There are 207 signal pins. West and east pins are met3 rectangles of
1.2 x 0.3 um at the die edge, 11.56 um apart. South pins are met2
rectangles of 0.14 x 1.2 um, about 10 um apart. Positions are pin centres,
measured from the die's south-west corner along the edge, and a bus runs
from its first listed bit to its last. The table was read from the
database of ``full-pass-4`` with OpenROAD (every BTerm's box, layer and
edge). The final DEF of ``full-pass-7`` has every pin on the same layer,
box and position.

===== ===== ======================================= ======================
edge  layer pins, in order along the edge           position (um)
===== ===== ======================================= ======================
west  met3  ``smp_q[0]`` to ``smp_q[23]``           y 461.38 to 727.26
west  met3  ``smp_itsc[0]`` to ``smp_itsc[2]``      y 738.82 to 761.94
west  met3  ``smp_tsc[0]`` to ``smp_tsc[2]``        y 773.50 to 796.62
west  met3  ``smp_slot[0]`` to ``smp_slot[2]``      y 808.18 to 831.30
west  met3  ``smp_carrier[0]``, ``smp_carrier[1]``  y 842.86, 854.42
west  met3  ``smp_mod``                             y 865.98
west  met3  ``rst_core_n``                          y 877.54
west  met3  ``clk_core``                            y 889.10
west  met3  ``smp_ready``                           y 900.66
west  met3  ``smp_last``                            y 912.22
west  met3  ``smp_first``                           y 923.78
west  met3  ``smp_valid``                           y 935.34
west  met3  ``smp_i[0]`` to ``smp_i[23]``           y 946.90 to 1,212.78
east  met3  ``res_data[0]`` to ``res_data[15]``     y 466.14 to 793.22
east  met3  ``res_ready``                           y 814.98
east  met3  ``res_last``                            y 836.74
east  met3  ``res_valid``                           y 859.18
east  met3  ``res_data[16]`` to ``res_data[31]``    y 880.94 to 1,208.02
south met2  ``scan_en``                             x 83.95
south met2  ``test_mode``                           x 191.13
south met2  ``scan_in[i]``, ``scan_out[i]``,        x 298.77 to 1,694.41,
            i = 0 to 6, in that order               107.2 um apart
south met2  ``hrdata[31]`` to ``hrdata[0]``         x 1,773.07 to 2,079.89
south met2  ``hreadyout``, ``hresp``, ``hready``    x 2,090.01 to 2,109.79
south met2  ``htrans[1]``, ``htrans[0]``            x 2,119.45, 2,129.57
south met2  ``hsel``, ``hwrite``                    x 2,139.23, 2,149.35
south met2  ``hclk``                                x 2,159.01
south met2  ``hresetn``                             x 2,169.13
south met2  ``hsize[2]`` to ``hsize[0]``            x 2,178.79 to 2,198.57
south met2  ``haddr[11]`` to ``haddr[0]``           x 2,208.69 to 2,317.25
south met2  ``hwdata[31]`` to ``hwdata[0]``         x 2,327.37 to 2,634.19
south met2  ``scan_in[7]``, ``scan_out[7]``         x 2,643.85, 2,653.97
===== ===== ======================================= ======================

The sample and result pins face the middle of the centre band between the
SRAM rows. Chain 7 is clocked by ``hclk``, so its pins sit with the AHB
group under the south-east corner.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, with the SRAM
rings (``vccd1``, ``vssd1``) tied to them inside. Its grid has met1 rails,
met4 straps of 1.6 um and horizontal met5 straps of 3.2 um, both every
54.4 um (flow/layout/pdn.tcl, derived in the JDET specification, section
"Power grid"). The met5 straps run from the west to the east die edge, and
each end is a met5 pin of 3.2 x 3.2 um (x 0 to 3.2 and 2,675.84 to
2,679.04). These 122 pins are the only way in.

====== ========= ===================================== ==========
net    straps    centre heights (um)                   pins
====== ========= ===================================== ==========
VDD    30        51.68 + 54.4 k, k = 0 to 29           60
                 (51.68 to 1,629.28)
VSS    31        24.48 + 54.4 k, k = 0 to 30           62
                 (24.48 to 1,656.48)
====== ========= ===================================== ==========

The chip's grid must reach every one of these pins on met5, on both edges,
with its own straps at the same heights. Sign-off's IR-drop check feeds the
block at exactly these points, which signoff/jdet.toml lists under
``[power]`` (copied from 2_3_power_sources.toml of the grid stage). The
floorplan check holds the placed design's pins to that list. A chip grid
that feeds one edge only doubles the length that each strap carries, which
roughly quadruples the drop.

=============================================== ==========================
figure (sign-off of ``full-pass-7``, tt, 1.8 V)  value
=============================================== ==========================
power, ``test=workload`` of the testbench        84.1 mW (estimate), of
                                                 which 52.8 mW the SRAMs
supply current                                   about 47 mA (estimate)
static drop, VDD                                 0.35%, 6.37 mV (estimate)
static drop, VSS                                 0.30%, 5.33 mV (estimate)
worst point                                      inside ``u_md0``, at
                                                 (1,488.25, 1,437.35)
limit of the specification                       3% per rail
=============================================== ==========================

The drop is the block's own, measured from ideal supplies at the 122 pins.
It is only the block's share of the chip's drop, since the chip's grid
drops further between the pads and these pins, and the two add. The chip
therefore has to hold its own drop to the block's pins within its budget
less the block's 3%. The grid was sized for 150 mW at an estimated 0.45%
(JDET specification, section "Power grid"), which leaves room if the SRAMs
draw more than the assumed 6 mW. Both the power and the drop figures are
estimates, because the SRAM power is assumed, not modelled.

Clocks
------

``clk_core`` (80 MHz) and ``hclk`` (40 MHz) are asynchronous to each other.
Each clock pin drives a ``clkbuf_16`` placed next to the pin, which
drives the block's tree. The chip's driver must give at most 0.6 ns of
transition at the pin (the SDC's clock limit). The port budgets count from
the mean clock arrival at the block's registers, so the chip must treat
the block's clock pins as sinks with the insertion delay below and balance
the clocks of the derotator, the decoder and the AHB fabric to it.

============ ============== ======= ======= ======= ========
clock        corner         least   mean    most    spread
============ ============== ======= ======= ======= ========
``clk_core`` ss_100C_1v60   5.257   5.818   6.928   1.671
``clk_core`` tt_025C_1v80   2.892   3.233   3.867   0.975
``clk_core`` ff_n40C_1v95   1.886   2.123   2.585   0.699
``hclk``     ss_100C_1v60   1.604   1.702   1.756   0.152
``hclk``     tt_025C_1v80   0.872   0.942   0.960   0.088
``hclk``     ff_n40C_1v95   0.581   0.634   0.652   0.072
============ ============== ======= ======= ======= ========

Insertion delays are in ns, from the clock pin to the register and SRAM
clock pins (9,627 for ``clk_core``, 88 for ``hclk``), as the block report
of ``full-pass-7`` (7_block.rpt) gives them with the extracted parasitics
of each corner. The ``clk_core`` figures include the seven SRAM clock
pins, whose pin load comes from the typical-only view, so the ss and ff
rows of ``clk_core`` are estimates. The spread is wide because the gated
branches sit deeper than the ungated ones. Only the port registers must
sit near the mean, and they do: by sign-off on ``full-pass-7``, the worst
of the 118 ``clk_core`` port registers is 0.30 ns from the mean at ss
(limit 0.5 ns), the worst of the 88 ``hclk`` registers 0.10 ns (limit
0.75 ns).

Resets
------

Each clock domain has its own active-low reset. Either may be asserted at
any time, without a clock, and no order between the two is required.

============== ============================================================
reset          what the chip must provide
============== ============================================================
``rst_core_n`` Asynchronous assertion. Release at any time: the block
               releases its core flops through its own two-flop
               synchronizer (``jdet_reset_sync``), two ``clk_core`` edges
               later. The pin has no port budget. Its path to the
               synchronizer is bounded to 12.5 ns without hold.
``hresetn``    Asynchronous assertion. Release synchronous to ``hclk``,
               as AMBA requires, within the AHB input budget (11 ns). It
               drives the ``hclk`` flops directly, so the slave takes a
               transfer in the first cycle after release.
============== ============================================================

A reset of one domain alone leaves the other running:

- ``rst_core_n`` alone clears every burst, frame, counter and the core's
  copy of the configuration. ``smp_ready`` and ``res_valid`` go low at
  once, so a frame on the result port may stop in mid-frame and the
  decoder must drop it. The AHB slave keeps working, and a status read that
  meets the reset ends with data 0 and BUS_STATUS bit 0 set. When the core
  leaves reset it fetches the configuration from the AHB registers by
  itself, and samples are taken again within 32 ``clk_core`` cycles,
  provided ``hclk`` runs and ``hresetn`` is high. ``hclk`` may stop while
  the core runs, but it must run while ``rst_core_n`` is low and in the six
  ``clk_core`` cycles after it rises. A core reset that ``hclk`` misses
  leaves the detector disabled (STATUS[0] at 0 while CTRL[0] reads 1) until
  CTRL or SCALE is written.
- ``hresetn`` alone returns the AHB registers to their reset values. The
  core keeps its copy of the configuration and its traffic, so the
  detector stays enabled until software next writes CTRL or SCALE.

At power-up the chip releases both resets and then software enables the
detector with a write to CTRL, since CTRL resets to disabled. The full
rules, including every case where a reset meets a transfer, are in the
JDET interface document, section "Resets".

Scan
----

Every flop except the twelve synchronizer flops is a scan flop. The chains
are stitched by location after global placement (3_2_scan_chains.rpt of
``full-pass-7``):

===== ============ ======== ================================================
chain clock        flops    first .. last flop
===== ============ ======== ================================================
0     ``clk_core`` 1,374    ``u_intake.queue_count[2]_reg`` .. ``u_intake.open_load_reg``
1     ``clk_core`` 1,374    ``u_intake.commit_reg`` .. ``u_intake.count[3]_reg``
2     ``clk_core`` 1,374    ``u_intake.count[2]_reg`` .. ``u_intake.count[4]_reg``
3     ``clk_core`` 1,373    ``u_ctrl.done_delay[1]_reg`` .. ``u_ctrl.proc_compare_reg``
4     ``clk_core`` 1,373    ``u_intake.in_config[4]_reg`` .. ``u_ctrl.cycle_count[5]_reg``
5     ``clk_core`` 1,373    ``u_ctrl.cycle_count[4]_reg`` .. ``u_intake.in_config[5]_reg``
6     ``clk_core`` 1,373    ``u_ahb.status_ack_reg`` .. ``u_ctrl.cycle_count[6]_reg``
7     ``hclk``     82       ``u_ahb.so_shift[2]_reg`` .. ``u_ahb.hrdata[28]_reg``
===== ============ ======== ================================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The ``u_ahb`` flop
at the head of chain 6 is on the core side of a crossing, which is clocked
by ``clk_core``. The chain list, with every flop in order, is
build/jdet/scan_chains.txt, written by the stitching stage.

Shift mode has ``test_mode`` and ``scan_en`` high, both resets high and
both clocks at the tester's 20 MHz (50 ns). Sign-off times this mode
(constraints/shift.sdc) with every port at 20 ns in and out, and the
gate-level shift simulation (``make scan-shift``) runs both clocks in phase
through every chain. On ``full-pass-7`` it shifted 2,848 cycles through
all 9,696 scan flops without a mismatch or an unknown bit. One load of the longest chain takes 1,374 cycles,
68.7 us. ``test_mode`` also hands the core flops' reset to the raw
``rst_core_n`` pin, so the tester controls it, and every clock gate is held
open by ``scan_en``.

Sign-off holds ``scan_en`` and ``test_mode`` constant in each mode and
times no path from them, so the tester must change them only while the
clocks are stopped, or allow them one 50 ns period to settle. ``scan_en``
reaches 9,918 scan enable pins through a buffer tree. On the final
database of ``full-pass-7`` at ss without derates, its last load switches
4.18 ns after the pin (``u_estimator.lower_im[13][9]_reg``), and
``test_mode`` reaches the last core flop's reset 4.76 ns after the pin
(``u_ahb.core_reset_state_reg``). Capture (``scan_en``
low, ``test_mode`` high) is not a separate timed mode. Its paths are those
of the functional mode, which is timed at 80 MHz, except the reset, which
shift mode times from the pin.

In functional mode the scan ports still reach the first and last flop of
each chain through the scan multiplexers, so sign-off gives them the sample
port's budget of 5 ns. The chip ties ``scan_en`` and ``test_mode`` low and
may leave ``scan_in`` at any static level.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
An input's max is the latest time after the clock edge at which the chip's
new value may reach the pin, and its min the earliest time at which the
old value may leave it. An output's max is the time the chip keeps for
itself, so the block's output settles within the period less max of the
edge, and its min is the hold the chip needs, so the output keeps its old
value for at least min after the edge. The limits are the
``[[timing.port]]`` entries of signoff/jdet.limits.toml, which
constraints/func.sdc and constraints/shift.sdc set.

====================== ============ ======= =============== ===============
ports                  clock        mode    input max, min  output max, min
====================== ============ ======= =============== ===============
``smp_*``              ``clk_core`` func    5.0, 0.0        5.0, 0.0
``res_*``              ``clk_core`` func    6.25, 0.0       6.25, 0.0
AHB and ``hresetn``    ``hclk``     func    11.0, 0.0       11.0, 0.0
``scan_in[0..6]``,     ``clk_core`` func    5.0, 0.0        5.0, 0.0
``scan_out[0..6]``
``scan_in[7]``,        ``hclk``     func    5.0, 0.0        5.0, 0.0
``scan_out[7]``
every timed port       both         shift   20.0, 0.0       20.0, 0.0
====================== ============ ======= =============== ===============

Budgets are in ns. For example, a sample launched by the derotator at a
``clk_core`` edge must reach the block's pins within 5.0 ns of that edge,
and the decoder may use 6.25 ns for the wire from the block's ``res_*``
pins to its registers, less its own setup time. Every input is assumed to
be driven by a ``sky130_fd_sc_hd__buf_2`` and every output loaded with
20 fF (50 fF on ``res_*``, whose decoder sits across the die). A weaker
driver or a heavier load must be timed at the chip with the block's
Liberty model. ``rst_core_n`` has no budget, only the 12.5 ns bound above.

The block meets every budget at every corner. The table gives the slack
against the budget in ns, from the path list of the sign-off run of
``full-pass-7`` (the worst path of every endpoint), for the paths that
start or end at each group, setup at ss_100C_1v60 and hold at
ff_n40C_1v95. Hold at tt_025C_1v80 is larger for every group.

================= =========== ========== ======================================
ports             setup, ss   hold, ff   worst setup path
================= =========== ========== ======================================
``smp_*`` in      +2.21       +0.08      ``smp_itsc`` to ``smp_ready``, through
                                         the reserved-header compare
``smp_ready`` out +5.84       +0.36
``res_ready`` in  +1.55       +0.05      ``res_ready`` to the output queue's
                                         count
``res_*`` out     +3.45       +0.44
AHB in            +6.49       +0.05      ``haddr`` to the status select
AHB out           +12.02      +0.23
``hresetn``       +11.29      +0.16      recovery and removal
``scan_in`` in    +4.80       +0.05
``scan_out`` out  +4.48       +0.33
================= =========== ========== ======================================

No path through an SRAM reaches a port, so these figures do not rest on
the SRAM model.

Views
-----

``make views`` writes the hand-off views from the final database into
build/jdet/views, beside the GDS, netlists and SPEF that the layout stages
write. ``make signoff`` builds them too. The abstract LEF and the Liberty
models are also committed in views/, and every sign-off run compares the
views just built with the committed copies.

================================= ========================================= ==========
view                              file                                      committed
================================= ========================================= ==========
GDS                               build/jdet/6_final.gds                    no
abstract LEF                      views/jdet.lef                            yes
Liberty, func mode, per corner    views/jdet_func_CORNER_late.lib and       yes
                                  jdet_func_CORNER_early.lib, CORNER
                                  ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
Liberty, shift mode, per corner   views/jdet_shift_CORNER_late.lib and      yes
                                  jdet_shift_CORNER_early.lib
netlist                           build/jdet/6_final.v                      no
netlist with supply pins          build/jdet/6_final_pg.v                   no
SPEF per corner                   build/jdet/6_final_max.spef (ss),         no
                                  6_final_nom.spef (tt),
                                  6_final_min.spef (ff)
SDC per mode, flat                build/jdet/views/jdet_func.sdc,           no
                                  jdet_shift.sdc
================================= ========================================= ==========

Release 1.1 (signed soft output, CTRL bit 1) is an ECO on this layout
with the same outline, pins, pin order and supply straps. ``make
eco-layout eco-views`` writes its database, GDS, netlists, SPEF and views
into build/jdet-soft-signed, and its abstract LEF and Liberty models are
committed in views/jdet-soft-signed/ under the same file and cell names.
A chip that takes release 1.1 loads those in place of the ones above, in
the same way. Its abstract LEF is the same as that of 1.0, byte for
byte. Its timing figures are in the run record "Signed soft output as a
functional ECO" in runs/.

The abstract LEF gives the outline, every signal pin on its edge and
layer, ``VDD`` and ``VSS`` as their 30 and 31 met5 straps from the west to
the east die edge, and obstructions over the whole die on li1 to met4 with
openings at the signal pins. Each opening leaves the kit's wide-metal
spacing around its pin (0.4 um on met3, 0.28 um on met2), since with the
minimum spacing the router merged the obstruction into one wide shape and
found no access point on ``clk_core``. Every pin carries the gate and
diffusion area of the cells on its net, and the partial metal area, side
area and cut area of the block's own routed wire on each layer from the
pin's layer up. The kit judges metal by side area (ratio 400 without a
diode), and the block's own wire already uses up to 293 of it on
``scan_en`` (met2) and 192 on ``smp_q[15]`` (met3). A sample pin with its
0.126 um2 of gate therefore takes only about 16 to 30 um of chip met3
before the chip needs a diode next to it.

Timing models
~~~~~~~~~~~~~

Each mode and corner has two models: ``jdet_MODE_CORNER_late.lib`` for
setup and ``jdet_MODE_CORNER_early.lib`` for hold. Their arcs carry the
block's own derates, 5% early and late on cells and wires and 10% on the
SRAMs, exactly as sign-off times the block. A setup arc holds the late
data path against the early clock path, a hold arc the early data path
against the late clock path, and the clock-to-output arcs hold the latest
arrival (late model) or the earliest (early model). The chip loads one
corner in a session:

.. code-block:: tcl

   read_liberty -max views/jdet_func_ss_100C_1v60_late.lib
   read_liberty -min views/jdet_func_ss_100C_1v60_early.lib
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells {jdet_*/jdet}]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells {jdet_*/jdet}]

The two ``set_timing_derate`` lines come after the chip's own derates,
which then act on the chip's cells and wires only and not again on the
block's arcs. The models are written from the block's own timing (the
flat database and the SPEF of the corner), because OpenROAD's model
writer drops derates. Compared with that writer, an output's arcs also
include the block's own wire behind its last cell (up to 0.18 ns on the
scan outputs at ss), so an output pin carries no capacitance of its own
and its tables count the chip's load alone. The arcs of ``rst_core_n``
hold its delay to the synchronizer with the check's margin and without
clock latency, for the chip to bound with the same ``set_max_delay 12.5
-ignore_clock_latency``, and its falling edge has an arc of its own,
since that bound also covers the path into the test-mode reset
multiplexer.

Every input pin carries ``max_transition``, 1.2 ns on data and 0.6 ns on
``clk_core`` and ``hclk`` (no first cell behind a pin needs less), and
every output ``max_capacitance``: what its output buffer may still drive
beyond the block's own wire, and no more than the load at which the
pin's transition reaches 1.2 ns (about 0.28 pF on every output at ss).

The budgets count from the block's reference register of each clock (the
register nearest the mean arrival, which sign-off picks at each corner).
Sign-off counts them from that register's late arrival on setup and its
early arrival on hold, inputs and outputs alike, so a chip that balances
its clocks to the block must give its own registers at these ports those
two arrivals. ``make check-views`` writes them into
build/jdet/check_views/flat_MODE_CORNER.tsv (``# references``), for
example at ss in func mode 6.109 and 5.527 ns for ``clk_core`` and 1.789
and 1.619 ns for ``hclk`` (``full-pass-7``).

``make check-views`` reads the LEF and every model back. For each mode
and corner it times the final database flat with the mode's SDC, as
sign-off does, and a wrapper around the block through the two models with
the same SDC, moved to the reference arrivals and with the chip-side
derate lines above (flow/chip_sdc.tcl). Every port's worst setup and hold
slack must agree within 0.010 ns. It also requires the pin limits in both
models and the side area of its own wire on every pin with gate area. The
check fails on the models written without derates, on a late model 5%
slower, on models without pin limits and on an abstract with a supply
strap on met4 (``make check-views-spoiled``), and the abstract of release
1.0, without partial antenna figures, fails it too. The integration trial
(``make integration-trial``, run record "Integration trial of the
abstract" in runs/) routes a wrapper to every pin of the abstract and
times it through the models. The committed LEF and Liberty files are
those of ``rel-1.0.3`` (release 1.0.3), whose models agree with flat timing
within 0.0054 ns.
The flat SDC views are the mode files as the chip reads them, without the
sign-off procedures (``at_mean_arrival``) that the committed SDC sources.
GDS, netlists, SPEF and SDC are built, never committed, and are rebuilt
from a checkout with ``make signoff``. From an empty build folder at eight
threads it took 5,254 s in the run ``signoff-clean``. The time varies with
the machine: the same run on another machine of the same kind took 2 h
44 min, with detailed route at 1,662 s against 941 s.

Release 1.2
-----------

Release 1.2.2 (``jdet-reliability``) is the block to take: it carries the
per-bit reliability, which releases 1.0 and 1.1 lack (JDET specification,
"Bit reliabilities"), and its GDS meets the antenna rule with the SRAMs'
and cells' own metal and its clock nets the SDC's 0.6 ns of clock-path
slew, which the layouts of releases 1.0 and 1.2 break (release 1.1's was
not measured). It is a new layout in the same outline, with every pin
on the same layer and at the same position and the same supply feed points
as release 1.1, which ``make reliability-floorplan`` compares with release
1.1's abstract and sign-off configuration. Its ports, registers, port
budgets, modes and scan chains are those of release 1.1, and its views are
in views/jdet-reliability. Its clock tree is its own, so the chip balances
its neighbours to the figures below (block report of the layout
``rel-1.2.2``, register and SRAM clock pins, extracted parasitics of each
corner):

============ ============== ======= ======= ======= ========
clock        corner         least   mean    most    spread
============ ============== ======= ======= ======= ========
``clk_core`` ss_100C_1v60   5.414   6.248   7.168   1.754
``clk_core`` tt_025C_1v80   2.988   3.484   4.005   1.016
``clk_core`` ff_n40C_1v95   1.934   2.297   2.652   0.718
``hclk``     ss_100C_1v60   1.571   1.685   1.741   0.171
``hclk``     tt_025C_1v80   0.855   0.933   0.959   0.105
``hclk``     ff_n40C_1v95   0.569   0.629   0.653   0.084
============ ============== ======= ======= ======= ========

Against release 1.0.3 the mean ``clk_core`` arrival is 0.19 ns later at ss.
The worst ``clk_core`` port register sits 0.29 ns from the mean at ss (bound
0.5 ns). The other figures of this document (power, IR drop, port slacks)
are release 1.0's unless they name another run. Release 1.2.2's own are in
its sign-off record (runs/signoff.csv) and its run record "Antenna buffers
at global route".

100 MHz grade
-------------

The grade ``jdet100`` takes the place of release 1.1 in the chip's
floorplan without change: the same outline (2,679.04 x 1,675.52 um), every
pin on the same layer and at the same position, and the same supply feed
points, which ``make grade-floorplan`` compares with release 1.1's abstract
and sign-off configuration. Its ports, registers and port budgets (5.0,
6.25, 11 and 20 ns) are those of release 1.1, and ``clk_core`` runs at
10.0 ns.

The grade's clock tree is its own, so the chip balances the derotator's,
the decoder's and the fabric's clocks to the grade's mean arrival and not to
release 1.1's. The grade is not signed off, so the figures below are those
of its final database ``jdet100-p8`` as the block report gives them, with
the extracted parasitics of each corner (register and SRAM clock pins).
That database carries release 1.1's function. The grade's sources now carry
release 1.2's, and its layout has not been done again.

============ ============== ======= ======= ======= ========
clock        corner         least   mean    most    spread
============ ============== ======= ======= ======= ========
``clk_core`` ss_100C_1v60   3.366   3.972   5.025   1.659
``clk_core`` tt_025C_1v80   1.895   2.221   2.793   0.897
``clk_core`` ff_n40C_1v95   1.254   1.460   1.824   0.570
``hclk``     ss_100C_1v60   1.591   1.711   1.762   0.171
``hclk``     tt_025C_1v80   0.866   0.947   0.970   0.104
``hclk``     ff_n40C_1v95   0.576   0.636   0.658   0.083
============ ============== ======= ======= ======= ========

Against release 1.1 the mean ``clk_core`` arrival moves 1.85 ns earlier at
ss and 0.66 ns at ff. The SRAM clock pins lead their readers by design (up
to 0.8 ns, the grade's ``SRAM_CLOCK_LEAD``), which widens the spread above
over the registers' own 1.44 ns. The worst of the 105 ``clk_core`` port
registers sits 0.36 ns from the mean at ss (bound 0.5 ns). The grade's
port slacks, power and IR drop are in its sign-off record (runs/signoff.csv)
and its run record; the views in views/jdet100 carry its timing.
