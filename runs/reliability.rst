Per-bit reliability (release 1.2)
=================================

Releases 1.0 and 1.1 keep one rival for each next state, the best candidate
of that state whose member differs, and send every other bit at reliability
63. A 16 dB burst of the model's own channel showed the cause: 14 of its 116
16QAM symbols were wrong, every one a nearest neighbour, and 18 of the 24
wrong bits left at 63. Set partitioning puts a point's nearest neighbours in
other subsets, so in other states, and the per-state rival never sees them.
Release 1.2 takes each bit's reliability from the best candidate of the step
that decides the other value of the bit, through any state (specification,
"Bit reliabilities").

Figure
------

``python3 model/reliability.py`` runs 40 bursts of each modulation on the
reliability channel (five wanted taps of 1, 0.27, 0.15, 0.072 and 0.036, a
GMSK interferer 6 dB down, RMS 500 after ``in_shift``, the reset SCALE):

====== ====== ========================= =========================
SNR    mod    per-state (1.0, 1.1)      per-bit (1.2)
====== ====== ========================= =========================
16 dB  16QAM  1,147 of 18,248 (6.29%)   10 of 9,267 (0.11%)
16 dB  32QAM  4,868 of 20,350 (23.92%)  12 of 3,914 (0.31%)
20 dB  16QAM  169 of 18,484 (0.91%)     2 of 10,428 (0.02%)
20 dB  32QAM  1,650 of 20,973 (7.87%)   6 of 4,119 (0.15%)
24 dB  16QAM  10 of 18,512 (0.05%)      0 of 11,005
24 dB  32QAM  166 of 21,274 (0.78%)     0 of 4,672
====== ====== ========================= =========================

Each entry is the wrong bits among the bits sent at 63. Fewer bits reach 63
with the per-bit rule: at ``so_shift`` 2 a bit needs md of 252 or more, and
in 32QAM at 24 dB only a fifth of the bits get there.

Design
------

The first RTL kept five 16-bit rivals in every lane, one for each label bit,
copied them at capture and reduced them over the eight states in a second
pass after the normalisation, with the bank write moved 18 cycles later.
Its review found that the last step's late write came after ``done``, when
``jdet_ctrl`` had moved on to the next descriptor (DR-R2), and the flow's
synthesis put it at 46.52% of the fixed core against the floorplan check's
46% (DR-R3): ``u_acs`` grew from 106,883 to 179,244 um2 and from 1,875 to
3,066 registers. Both lanes of a pair see a candidate of the same symbol in
every cycle, so the released design keeps one set of 13-bit minima per pair
and takes the step's values through a compare over the four pairs at
capture. The bank write, ``done`` and the clock gate stay where release 1.1
has them.

=============================== ============ ============ ============
figure                          release 1.1  per-lane     pair design
=============================== ============ ============ ============
``u_acs`` area (um2)            106,883      179,244      146,557
``u_acs`` registers             1,875        3,066        2,301
utilization at the floorplan    44.89%       46.52%       45.77%
=============================== ============ ============ ============

Layout ``rel-1.2``
------------------

A clean clone of commit 5194134 with an empty build folder ran ``make
reliability-layout`` at eight threads, with release 1.0's settings and
constraints. It took 87 minutes to the views. The flow's reports:

============== ======================================= ===================
stage          setup at ss, hold at ff (ns)            cells, utilization
============== ======================================= ===================
placement      +0.521 (ideal clocks)                   45.77% at floorplan
clock tree     +0.475, +0.040 after repair             65,399, 48.8%
global route   +0.697, +0.043 after repair; overflow 0 68,769, 49.2%
detailed route +0.887, +0.023; 0 markers               n/a
routed repair  +0.887, +0.050; 40 cells, 80 nets       n/a
final          +0.887, +0.050 (tt hold +0.093)         68,988, 49.2%
============== ======================================= ===================

The ``clk_core`` tree at ss has a mean insertion of 6.05 ns over its 10,079
registers (5.51 to 6.90 ns), and the worst of the 105 port registers sits
0.30 ns from the mean (bound 0.5 ns).

Sign-off
--------

In the same clone, after it took the committed views (commit 298566b), the
own checks (``make reliability-checks``, ``make reliability-floorplan`` and
its spoiled copy, ``make reliability-proofs``) ran beside ``signoff run
signoff/jdet-reliability.toml -j 8 --record``, rather than one after the
other as ``make reliability-signoff`` runs them. The sign-off run took 31
minutes and gave::

    SIGNOFF PASS jdet-reliability: 29 passed; not applicable: lock, frozen, levels, faults, record

With the recorded figures committed (e12a17c), the clone took them and
``signoff run signoff/jdet-reliability.toml -j 8 --release`` on the same build
gave::

    SIGNOFF PASS jdet-reliability: 30 passed; not applicable: lock, frozen, levels, faults

At the README's commit (59e3056) the clone's ``make reliability-layout``
found every stage up to date.

============================== ==========================================
figure                         sign-off of ``rel-1.2``
============================== ==========================================
setup at ss, tt, ff            +0.887, +3.344, +4.147 ns
hold at ff, tt, ss             +0.050, +0.093, +0.276 ns
cells at synthesis, routed     61,882, 68,988 (release 1.0: 57,108, 64,086)
utilization after routing      49.2% (release 1.0: 48.1%)
power on ``test=workload``, tt 87.4 mW, 52.8 mW of it the SRAMs' assumed 6 mW each
IR drop                        0.35%
DRC, LVS, router markers       0, clean, 0
coverage, mutants              98.8% lines, 96.6% branches; 28 of 30, 17 of 20
============================== ==========================================

Every own check passed: scan shift through the 8 chains (10,157 flops) and
the four-state reset check in Icarus, the stage margins, the RC correlation
(+1.26% mean, -1.31% to +3.75%, no path beyond 5% of 500), the views within
0.0051 ns of flat timing, the floorplan against release 1.1 (outline, 207
pins and feed points equal, the copy with ``res_valid`` moved rejected), and
the six proofs on the patched RTL with their spoiled variants failing.
