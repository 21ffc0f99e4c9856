JDET specification
==================

JDET is the uplink detector of a four-carrier GSM/EDGE small-cell baseband
chip. It takes symbol-spaced I/Q bursts from the derotator, estimates the
channel of the wanted 16QAM or 32QAM user and of one GMSK co-channel
interferer over the 26 training symbols, and runs a joint reduced-state
trellis over both halves of the burst. Hard decisions and 6-bit
reliabilities leave for the channel decoder exactly 11,000 ``clk_core``
cycles after the last sample of the burst was accepted.

The block is one flat level, ``jdet``, in sky130 (sky130_fd_sc_hd cells and
seven sky130_sram_1kbyte_1rw1r_32x256_8 macros) at 80 MHz. Ports, registers
and their cycle-level behaviour are given in the interface document (JDET
interface, all sections). This document defines the function bit for bit,
the schedule, the clocking and the floorplan. The Python reference model
under ``model/`` follows it exactly and writes the test vectors.

Burst and symbols
-----------------

A burst is 148 symbols, numbered n = 0 to 147: 3 tail, 58 data, 26 training,
58 data and 3 tail symbols. Training occupies n = 61 to 86, the left data
n = 3 to 60 and the right data n = 87 to 144.

The derotator has already removed the wanted user's symbol rotation (3pi/8
for 16QAM, -pi/4 for 32QAM). The GMSK interferer keeps its own pi/2 per
symbol, so relative to the wanted user it turns by pi/8 (16QAM) or 3pi/4
(32QAM) a symbol. We write this as a phase index in steps of pi/8::

    phi(n) = (kappa * n) mod 16      kappa = 1 (16QAM), 6 (32QAM)

and rho(n) = exp(j pi phi(n) / 8).

Constellation
~~~~~~~~~~~~~

Points are s = a + jb with integer a, b. 16QAM uses a, b in {-3, -1, 1, 3}.
32QAM is the cross constellation with a, b in {-5, -3, -1, 1, 3, 5} less the
four corners where abs(a) = abs(b) = 5. With ia = (a + 5) / 2 and
ib = (b + 5) / 2 (0 to 5), the point belongs to the set-partition subset::

    q = (ia mod 2) + 2 * (ib mod 2)

Within a subset the members are numbered m = 0, 1, ... in order of ib, then
ia, both ascending. A subset has 8 members in 32QAM and 4 in 16QAM. The
symbol index is the 5-bit value u = 8q + m (m below 4 in 16QAM).

Each symbol carries a label of 4 bits (16QAM) or 5 bits (32QAM), sent most
significant bit first:

- 16QAM: label = 4 * gray((a + 3) / 2) + gray((b + 3) / 2), with
  gray(v) = v xor (v >> 1).
- 32QAM: label = the position of the point in row-major order, rows by b
  ascending and points in a row by a ascending (so the point a = -3, b = -5
  has label 0 and a = 3, b = 5 has label 31).

Known symbols
~~~~~~~~~~~~~

The training code bits d[0..25] of code TSC (0 to 7) are the normal-burst
training sequences of 3GPP TS 45.002, section 5.2.3 (the GMSK table):

=== ==========================
TSC bits d[0] .. d[25]
=== ==========================
0   00100101110000100010010111
1   00101101110111100010110111
2   01000011101110100100001110
3   01000111101101000100011110
4   00011010111001000001101011
5   01001110101100000100111010
6   10100111110110001010011111
7   11101111000100101110111100
=== ==========================

The wanted user's training symbol at n = 61 + i is (1 - 2 d[i]) (3 + 3j),
with the bits of ``smp_tsc``. Its tail symbols (n = 0, 1, 2, 145, 146, 147)
are 3 + 3j. Both points exist in both constellations: 3 + 3j is u = 3 in
16QAM and u = 7 in 32QAM, and -3 - 3j is u = 24 in both.

The interferer's symbols are beta[n] in {+1, -1}. In its training part
(n = 62 to 86) they are differentially coded from the bits e[0..25] of
``smp_itsc``: beta[61 + i] = 1 - 2 (e[i] xor e[i-1]) for i = 1 to 25. Its
tail symbols are +1.

These mappings of the training and tail symbols are the block's own and
stand in for the 16QAM and 32QAM training symbols of 3GPP TS 45.002,
section 5.2.3. The decoder and the test vectors use the same ones.

Fixed-point notation
--------------------

All arithmetic is on integers. ``x >> k`` is an arithmetic shift (floor).
``sat_N(x)`` clips x to the N-bit two's-complement range. ``usat_N(x)``
clips to 0 .. 2^N - 1. A complex value is a pair of integers, and a complex
product is exact: (p + jq)(r + js) = (pr - qs) + j(ps + qr).

Sample scaling
~~~~~~~~~~~~~~

A received sample arrives as 24-bit I and Q. Every unit that reads a sample
scales it with the burst's ``in_shift`` (0 to 15)::

    x[n] = sat_12(I >> in_shift) + j sat_12(Q >> in_shift)

Channel estimate
----------------

The estimator solves the joint least-squares problem over the 22 equations
n = 65 to 86, in which every unknown symbol is training::

    x[n] = sum_{k=0..4} h_k s[n-k] + sum_{k=0..2} g_k beta[n-k] rho(n-k)

The normal matrix is 8 x 8 Hermitian. It is factored as L D L^H with one
real reciprocal per pivot and the taps are found by forward and back
substitution. The exact integer steps, the widths and the pivot test are
given in the section "Estimator arithmetic" below. The result is eight
complex taps h_0..h_4 and g_0..g_2, each component a 16-bit signed value in
units of 1/16 of a scaled sample (Q4). A burst whose pivot test fails is
processed with all taps zero and its frame header carries the estimate flag.

Hypothesis tables
-----------------

For every tap and every symbol index (k = 0 to 4, u = 0 to 31)::

    T_k[u] = sat_14((h_k * s_u + 8) >> 4)        (each component)

For every interferer tap and every phase (k = 0 to 2, m = 0 to 15), with
c_m = round(16384 cos(pi m / 8)) and s_m = round(16384 sin(pi m / 8))::

    C_k[m] = sat_14((g_k * (c_m + j s_m) + 2^17) >> 18)

The sixteen values c_m are 16384, 15137, 11585, 6270, 0 and their
negatives and mirrors. The tables are loaded once per burst and held in
flops.

Joint trellis
-------------

The right half runs forward over n = 87 to 147 and the left half backward
over n = 60 down to 0, each in 61 steps t = 0 to 60. Each half has 8 states
sigma = 2q + b, where q is the subset of the newest wanted symbol and b is 0
for an interferer symbol +1 and 1 for -1.

For each step the newest symbol pair is hypothesised and the older symbols
come from the predecessor's survivor:

===================== ================== ===================
quantity              right half         left half
===================== ================== ===================
symbol decided        n = 87 + t         n = 60 - t
sample used           x[n]               x[n + 4]
newest wanted tap     T_0                T_4
older wanted taps     T_1..T_4 on        T_3..T_0 on
                      s[n-1]..s[n-4]     s[n+1]..s[n+4]
newest interferer     beta[n], C_0       beta[n+2], C_2
older interferer      beta[n-1], C_1;    beta[n+3], C_1;
                      beta[n-2], C_2     beta[n+4], C_0
phase of a term       phi(index of its interferer symbol)
===================== ================== ===================

Each state p keeps a survivor of its four newest wanted symbol indices
S_p1..S_p4 (S_p1 newest) and its two newest interferer signs B_p1, B_p2.
At t = 0 every state's survivor holds the known symbols next to the training
(right: s[86], s[85], s[84], s[83] and beta[86], beta[85]; left: s[61],
s[62], s[63], s[64] and beta[63], beta[64]). The path metric of the state
that those symbols name is 0 and the others start at 16384.

Branch metric
~~~~~~~~~~~~~

For each step, each predecessor p first gets a base value (17-bit exact,
then clipped)::

    base_p = sat_16(x - sum_{older wanted j} T_j[S_pj]
                      - sum_{older interferer j} (+/-) C_j[phase])

where the sign is + for B = 0 and - for B = 1. For a next state sigma = 2q + b
and a member m of subset q, the candidate's error and metric are::

    e  = sat_13(base_p - T_new[8q + m] - (+/-)_b C_new[phase])   (each component)
    bm = usat_12((e_re^2 + e_im^2) >> bm_shift)
    M  = usat_16(PM_p + bm)

Add-compare-select
~~~~~~~~~~~~~~~~~~

Each next state sees its candidates in the order c = p * K + m, predecessor
p = 0 to 7 outermost, member m = 0 to K-1 innermost (K = 8 for 32QAM, 4 for
16QAM). The state keeps the best and the second-best metric::

    c = 0:       best = M_0, idx = 0, second = 65535
    c > 0:       if M_c < best:       second = best, best = M_c, idx = c
                 elif M_c < second:   second = M_c

Ties keep the earlier candidate. After the last candidate the state's new
path metric is best, its decision is the predecessor p = idx / K with the
symbol index u = 8q + (idx mod K), and its metric difference is
``md = min(255, second - best)``. The new survivor of sigma is S1 = u,
S2..S4 = S1..S3 of p, B1 = b, B2 = B1 of p.

When all eight states are done, their metrics are normalised by subtracting
the smallest of them, and the result is the path metric of the next step of
the same half.

Traceback and soft output
~~~~~~~~~~~~~~~~~~~~~~~~~

Each half ends in a tail, so traceback of each half starts from state 0 at
t = 60 and follows the stored predecessors down to t = 0. Steps t = 58 to 60
decide tail symbols and give no output. Each data step gives the symbol
index u, hence its label, and the reliability::

    rel = min(63, md >> so_shift)

where md is the metric difference stored for the traced state at that step.
Every bit of the label becomes one soft byte: bit 7 the hard bit, bit 6
zero, bits 5:0 rel.

Result frame
------------

The frame is a header word and the soft bytes, four to a word with the
first byte in bits 7:0. Bytes run over the data symbols in time order,
n = 3 to 60 and then n = 87 to 144, each symbol's label most significant bit
first. A 16QAM frame is 1 + 116 words and a 32QAM frame 1 + 145 words.

============ ================================================
header bits  content
============ ================================================
1:0          carrier (``smp_carrier`` of the burst)
4:2          slot
5            modulation (1 for 32QAM)
6            late: the header left after its release cycle
7            estimate flag: the pivot test failed
31:8         zero
============ ================================================
