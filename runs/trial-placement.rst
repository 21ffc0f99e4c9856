Trial placement
===============

The trial netlist taken through floorplan, scan replacement,
power grid, timing-driven global placement, chain stitching, repair and
detailed placement with ``make place THREADS=8``. A fresh clone of commit
8d9962b, built by ``make test`` from an empty build folder, gave the same
netlist and the same figures.

.. image:: trial-placement.png

Outline and placement
---------------------

::

  outline: core = (cells + macros x (1 - taps)) / (utilization - taps) = 4380059 um2
  outline: die 2674.90 x 1672.80 um, aspect 1.599
  utilization: (cells + taps + macros) / core = (585288 + 46471 + 1334988) / 4382950 = 44.87%
  replaced 9017 dfxtp -> sky130_fd_sc_hd__sdfxtp_2
  chain 0  clk_core  1364 flops     21626 um
  chain 7  hclk        82 flops      2639 um

Global placement took 672 s and repair with detailed placement 121 s.

Timing
------

At ss_100C_1v60 with ideal clocks, 5% derates and 0.375 ns of uncertainty::

  tns max 0.000
  wns max 0.000
  worst slack max 0.284
  worst slack min -0.477

============================================ ========= ===========
path                                         arrival   slack
============================================ ========= ===========
ACS loop, ``u_acs.broadcast_metric`` to      8.707 ns  +2.892 ns
``u_acs.best[1][51]`` (add, compare, select)
traceback read, ``u_sv0.u_macro`` falling    10.299 ns +1.345 ns
edge to ``u_traceback.state[1]``
============================================ ========= ===========

The ACS loop (DR-9) leaves almost 3 ns, so the registered predecessor metric
and the prefix adder did what the review asked. The traceback figure rests on
the SRAM's typical-only Liberty with a 10% derate, so it is an estimate.

Before this run, global placement without timing-driven mode (``gpl-plain``,
an earlier netlist of the same RTL) left -2.99 ns on the path from
``u_ctrl.proc_pointer`` through the burst-buffer read mux into
``u_estimator.vector_*``, because the mux select fans out across the band.
Timing-driven placement keeps the path short, at the cost of about 11
minutes of run time, and stays on.

Not run
-------

No clock tree, routing, extraction or sign-off timing. Hold is unrepaired
until the tree exists, and the power and IR figures in the specification are
estimates before routing.
