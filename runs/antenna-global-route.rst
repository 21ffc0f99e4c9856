Antenna buffers at global route (releases 1.0.3 and 1.2.2)
==========================================================

On ``rel-1.2.1`` the antenna stage after the ECO stage put 36 buffers on
the nets that broke the antenna rule in the GDS. The global-route estimate
and the repairs that rest on it never had them, and ``make rc-correlation``
on that database, run again here before any change, gives::

   paths estimated 500, matched by start and end point 500, not found on the final database 0
   delay error (estimate - extracted) / extracted: mean +1.02%, least -5.18%, most +2.79%, mean magnitude 1.11%
   paths beyond 5%: 1
   rc_correlation: FAIL

The path beyond 5% is ``u_sv1.u_macro/dout0[2]`` to
``u_traceback.member[0]_reg/D`` (10.090 ns estimated, 10.640 ns
extracted), through ``antenna_buffer9251`` and ``antenna_buffer9248``. On
``rel-1.0.2`` the same stage's 19 buffers took 0.22 ns of setup at ss after
the last stage that judged it.

The prediction
--------------

``scripts/predict_antennas.py`` gives each net the rule's ratio from the
global route's guides (flow baseline, "Antennas and clock-path slew"). On
the final guides of ``rel-1.0.2`` and ``rel-1.2.1`` (5_1_grt.guide, with
the diodes of repair_antennas) and the pins of their 5_1_grt.odb, it named
every net that the GDS check of those layouts later found, on the same
layer:

============ ================== ============================ ============================
layout       GDS check's nets   predicted ratio against the   nets over 0.85 of the limit
                                GDS check's, least to most    on met3 to met5
============ ================== ============================ ============================
rel-1.0.2    19                 -2.1% to +1.4%               56
rel-1.2.1    36                 -1.7% to +4.8%               74
============ ================== ============================ ============================

The least share of its limit that any of those nets reached in the GDS was
1.004, so a buffer on every net over 0.85 in the guides leaves a margin of
about three times the largest error. Three points of the first form were
wrong and were mended before these figures: a diode's LEF gives its
diffusion as a gate area too, which counted it twice; an SRAM pin on met4
was joined at the met3 step, where the macro's gates are not yet joined to
the net; and the SRAM pins took the run-time LEF's 0.06 um2, where their
GDS joins 0.6 um2 to each data, address and control pin and 0.222 um2 to
each clock (``scripts/macro_antenna_areas.py``).

Two forms of the stage were stopped at global route. Judged on the first
route, before repair_design, 524 nets were over the share; after the
repairs but before the diodes, 510, most with no diffusion joined on the
layer's step, which the diodes then give. The prediction therefore follows
the diodes. In a third form the second pass buffered the short met1 output
net of an antenna buffer (four spread loads, no driver joined in its
guides) and stopped on a net whose only load was an antenna buffer
(RSZ-3017). Nets over the share on met1 or met2 alone are now only
reported, and such a net has its buffer sized up. A stopped run's
openroad.bin outlived its make and wrote lines into the next run's global
route report of release 1.0's sources, so that stage was run once more
from the same inputs; it gave the same figures.

Layouts ``rel-1.0.3`` and ``rel-1.2.2``
---------------------------------------

Both ran with the flow of commit 01af53e at eight threads, side by side
(``make signoff-layout THREADS=8`` and ``make reliability-layout``), from
the clock tree databases of ``rel-1.0.2`` and ``rel-1.2.1``, whose stage
hashes were unchanged, so the global-route stage is the first that differs.
Each took 85 minutes from there to the views.

===================================== ============ ============ ============ ============
figure                                rel-1.0.2    rel-1.0.3    rel-1.2.1    rel-1.2.2
===================================== ============ ============ ============ ============
nets over 0.85 on met3 to met5        n/a          56           n/a          74
of which clock nets, left             n/a          11           n/a          5
antenna buffers at global route       none         45           none         69
second pass: buffers                  n/a          0            n/a          0
global route, repaired: setup at ss   +0.568       +0.703       +0.625       +0.707
GDS check after the ECO stage         19 nets      0            36 nets      0
antenna buffers after routing         19           0            36           0
setup at ss (sign-off)                +0.563       +0.675       +0.749       +0.747
hold at ff (sign-off)                 +0.026       +0.033       +0.048       +0.051
clock-pin slew at tt (sign-off)       not kept     125.7 ps     149.1 ps     148.0 ps
cells after routing                   64,155       64,174       69,396       69,141
clock-path slew at ss, worst          0.502        0.569        0.526        0.526
RC correlation, mean                  +1.47%       +1.39%       +1.02%       +1.07%
RC correlation, least                 -2.88%       -1.51%       -5.18%       -1.24%
RC correlation, most                  not kept     +4.19%       +2.79%       +2.71%
RC correlation, paths beyond 5%       0            0            1            0
===================================== ============ ============ ============ ============

The GDS check of the ECO stage's database passed in the antenna stage's
first round on both, so no buffer came after global route. The clock nets
over the share in the guides (``delaynet_113_clk_core`` at 2,173 against
400 on met3, for one) are under the rule in the GDS. The worst setup path
of ``rel-1.0.3`` is ``u_sv1.u_macro/dout0[2]`` to
``u_traceback.members[2]_reg/D`` (+0.675 ns at ss), and its worst hold at
ff is still the input ``res_ready`` to ``u_output.queue_count[0]_reg``
(+0.033 ns). Its worst clock-path pin is now ``u_sv0.u_macro/clk0`` at
0.569 ns. The ECO stage changed 24 and then 2 cells of ``rel-1.0.3`` in two passes,
and 25 of ``rel-1.2.2`` in one.

Checks
------

``signoff run --record`` gave ``SIGNOFF PASS jdet: 30 passed`` and
``SIGNOFF PASS jdet-reliability: 30 passed`` (not applicable: frozen,
levels, faults, record), whose figures are in runs/signoff.csv. With
``--release`` at commit 90609f7, against those figures, each gave 31 passed
(not applicable: frozen, levels, faults). The own checks:

================== ================================ ================================
check              rel-1.0.3                        rel-1.2.2
================== ================================ ================================
gds-antennas       pass, 0 violations               pass, 0 violations
scan-shift         pass                             pass, 10,157 flops in 8 chains
xcheck             pass                             pass
rc-correlation     pass                             pass
check-margins      pass                             pass
check-views        within 0.0054 ns                 within 0.0049 ns
floorplan          pass, spoiled macro and pin      equal to release 1.1's, spoiled
                   copies rejected                  copy rejected
proofs             not run                          all six pass, their spoiled
                                                    variants fail
================== ================================ ================================
