Views with the block's sign-off timing
======================================

Release 1.0 shipped one Liberty model per mode and corner, as OpenROAD's
write_timing_model wrote it. That writer drops derates: a model written
with 50% derates came out byte for byte equal to one without. A chip that
timed the block with those models therefore read the block's port paths
without the 5% (10% on the SRAMs) that sign-off applies, up to 0.46 ns of
setup at ss that the block does not have, and optimistic hold at ff.

Release 1.0.1 keeps the writer for the arcs and tables but replaces every
delay and constraint value by the block's own timing with the mode's SDC,
derates included (flow/layout/liberty.tcl). Each mode and corner now has a
late model (setup, latest clock-to-output) and an early model (hold,
earliest clock-to-output), which the chip loads with ``read_liberty -max``
and ``-min``. With derates off the same search gives back the writer's
constraint and clock tree arcs within 0.00001 ns. Three further causes
came up on the way to the 0.010 ns that the read-back allows:

- A load set after the SPEF is not timed until the SPEF is read again, so
  the clock-to-output tables are measured with one SPEF read per load.
- The writer leaves the block's own wire behind an output's last cell out
  of the arc and puts it on the pin as capacitance, which the chip then
  counts again (0.11 ns on ``scan_out[5]`` at ss). The tables now hold the
  wire and the output pins carry no capacitance.
- Sign-off counts a budget from its reference register's late arrival on
  setup and early arrival on hold, for outputs too. The chip side of the
  read-back (flow/chip_sdc.tcl) does the same. Counting output capture
  from the early arrival put every ``clk_core`` output 0.58 ns short at ss.

The writer also gave ``rst_core_n`` only its rising edge, and an arc that
ignored its set_max_delay (6 ns off at ss). Its arcs now hold the bounded
delay, and its falling edge, which the same bound covers, has its own.

Read-back
---------

``make check-views`` on ``full-pass-7`` (build/jdet, these views): every
one of the 355 setup and hold figures of each mode and corner (every port
with a timed path) against flat timing of the final database with the
committed SDC, derates included. Largest difference in ns:

========= ====== ============================= =====================
mode      corner models without derates        release 1.0.1 models
========= ====== ============================= =====================
func      ss     0.4564                        0.0051
func      tt     0.2428                        0.0041
func      ff     0.1567                        0.0025
shift     ss     0.4564                        0.0051
shift     tt     0.2428                        0.0041
shift     ff     0.1567                        0.0025
========= ====== ============================= =====================

The left column is the same search with derates off (build/jdet/views/
plain), read back the same way. The spoiled runs (``make
check-views-spoiled``) fail as they should:

- models without derates: 355 of 355 figures fail at ss in func mode,
  largest difference 0.4564 ns (``res_ready`` setup);
- late model 5% slower on every clock-to-output table: 76 failures, for
  example ``FAIL res_valid setup at ss_100C_1v60 in func mode: model
  3.3982 ns, flat 3.8039 ns, difference -0.4057 beyond 0.010``;
- both models without pin limits: 414 failures, each a pin without its
  ``max_transition`` or ``max_capacitance``;
- abstract with one VDD strap on met4: ``FAIL VDD has a shape on met4``.

The release 1.0 abstract, without partial antenna figures, fails the LEF
read-back with 183 failures (run by hand, not part of the target).

The flat side is this flow's own timing with the flow's extraction, not
sign-off's report. Sign-off extracts afresh; its port figures of the
release run were not compared port by port here.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on commit 78ebdaa, with
build/jdet holding the release 1.0 build. Make reran the final timing
report (its rule had just become content-based, so its hash file was new)
and nothing else of the layout. Every own check passed: the three proofs,
scan shift (8 chains, 0 mismatches), four-state reset, RC correlation
(+1.22% mean, no path beyond 5%), stage margins, block report and
check-views. The sign-off run then failed its rebuilt check on the six
model files of release 1.0 that the build folder still held beside the
twelve new ones. No rule removes a view that the flow no longer writes, so
they were moved out of the build folder by hand and the sign-off run alone
was repeated on the same commit and build:

    SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults

Earlier in the same build folder, before extraction was content-based, a
fresh checkout reran extraction of 5_2_drt by file date, whose SPEF date
line reran the ECO stage. The ECO stage gave 5_3_eco.odb and 6_final.odb
byte for byte equal to release 1.0, so every layout figure is that of 1.0.

Pin limits and antenna data
---------------------------

Every input carries ``max_transition`` (1.2 ns, 0.6 ns on the two clocks;
no first cell behind a pin needs less) and every output
``max_capacitance``, the output buffer's limit less the block's own wire,
capped at the load where the pin's transition reaches 1.2 ns (0.280 to
0.281 pF at ss). The abstract gives 182 pins the partial metal, side and
cut areas of the block's own wire from the pin's layer up (387 figures),
and its pin openings now leave the wide-metal spacing, without which the
router found no access point on ``clk_core`` in the integration trial
(run record "Integration trial of the abstract").

Not done
--------

- The models do not carry the chip's view of common-path pessimism: a
  chip whose registers at these ports hang on a tree of their own loses up
  to the reference register's spread (0.58 ns for ``clk_core`` at ss) on
  outputs, which sign-off's budgets credit.
- No top-level route of a real chip, and no DRC or LVS of the wrapper.
- The integration trial routes to the new abstract with 0 markers and 0
  antenna nets and times 355 figures per mode and corner within 0.0092 ns
  of the flat figures, the wrapper's wires included (run record
  "Integration trial of the abstract").
