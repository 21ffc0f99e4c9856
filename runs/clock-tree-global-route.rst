Clock tree and global route trials
==================================

The placed trial design (``trial-placement``) taken through the clock tree,
timing repair at both corners and global route with ``make grt THREADS=8``.
Five tree trials and four full runs decided the tree's structure. Figures
are setup at ss_100C_1v60 and hold at ff_n40C_1v95, in ns.

What the tree needed
--------------------

The stock tree (``tree-trial-1``) read -5.97 ns of setup and -630 ns of TNS.
The clock port's own driver (the SDC's buf_2) pushed 2.0 ns of wire delay to
a root in mid-die, and the builder balanced the ungated registers against
the gated ones with 17 delay buffers (4 ns), so SRAMs hung beside them sat
1.3 ns after the mean arrival. The fixes, each kept in flow/layout/cts.tcl:

- a clkbuf_16 at each clock pin, which cut the root arrival from 2.0 to
  0.66 ns;
- part of the delay chain ahead of the ungated registers taken out, leaving
  them 0.2 ns ahead of the mean;
- every clock gate sized up to sdlclkp_4;
- each SRAM clock pin on its own clkbuf_16 beside a leaf buffer of the
  register tree (a leaf being a net with register loads and no further
  buffer), so the SRAMs sit within 0.22 ns of the registers' mean.

``-no_insertion_delay`` was tried and rejected: insertion fell to 5.3 ns but
the spread grew to 5.2 ns, and the SRAMs and port registers ended 2.2 to
2.9 ns from the mean. ``-delay_buffer_derate`` changed nothing.

Result (``route-trial-4``)
--------------------------

::

  4_1_cts repaired: setup ss +0.445 TNS 0, ff +4.078; hold ss +0.302, ff +0.045
      clk_core insertion 6.02 ss / 2.16 ff, spread 1.61 / 0.66; hclk 1.70, spread 0.17
  5_1_grt: overflow 0; usage met1 37.5%, met2 27.2%, met3 22.9%, met4 5.9%; wirelength 3.76 m
      before repair setup ss -0.169 TNS -0.461; after: setup ss +0.107 TNS 0, hold ss +0.240, ff +0.044
      62,748 cells, utilization 48.1%; no max slew or capacitance violator

============================ ========= ============
figure                       CTS       global route
============================ ========= ============
setup WNS, ss                +0.445    +0.107
hold WNS, ff                 +0.045    +0.044
worst port register skew     +0.519    +0.571
worst SRAM offset from mean  +-0.18    -0.22..+0.14
============================ ========= ============

The drop from the tree to global route was 0.37 to 0.61 ns over the runs,
which set the tree's setup margin to 0.45 ns in flow/margins.tcl. A rebuild
from the final scripts gave identical figures, so the stages repeat exactly
at eight threads.

Open
----

- Port skew: ``u_output.res_last_reg`` is 0.57 ns after the mean at global
  route against the 0.5 ns that sign-off allows with macros. It sits behind a
  clock gate, so trimming the ungated branch does not move it.
- Clock slew: one pin of 9,660, ``u_intake.in_i[1]_reg``, reads 0.255 ns at
  tt (limit 150 ps, estimated with the LEF's nominal RC) because the builder
  hung it on a mid-level net 560 um from its driver.
- Antennas: one net (the reset into five ``u_ctrl`` flops) keeps a met1 ratio
  of 550 against 400, because it already carries diodes and repair gives up
  (GRT-0243).
- The hold margin of 0.05 ns was missed by 6 ps after legalisation.
- The 6 ns insertion delay comes from nested clock gates, which the builder
  balances with delay chains. Fewer gate levels in synthesis would shorten
  the tree.

Not run: detailed routing, extraction, the shift-mode SDC on these
databases and any sign-off check.
