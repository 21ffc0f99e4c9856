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

The derotator has already removed the wanted user's symbol rotation (pi/4
for 16QAM, -pi/4 for 32QAM, 3GPP TS 45.004, sections 5 and 6). The GMSK
interferer keeps its own pi/2 per symbol, so relative to the wanted user it
turns by pi/4 (16QAM) or 3pi/4 (32QAM) a symbol. We write this as a phase
index in steps of pi/8::

    phi(n) = (kappa * n) mod 16      kappa = 2 (16QAM), 6 (32QAM)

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
substitution. The exact integer steps and widths are given in the section
"Estimator arithmetic" below. The result is eight complex taps h_0..h_4 and
g_0..g_2, each component a 16-bit signed value in units of 1/16 of a scaled
sample (Q4).

The normal matrix depends only on the two training codes and the
modulation, never on the samples. Every pair of different codes gives a
well-conditioned matrix in both modulations, so no pivot test is needed. A
burst with equal codes is a reserved header and is dropped at the intake.

Hypothesis tables
-----------------

For every tap and every symbol index (k = 0 to 4, u = 0 to 31)::

    T_k[u] = sat_14((h_k * s_u + 8) >> 4)        (each component)

For every interferer tap and every phase (k = 0 to 2, m = 0 to 15), with
c_m = round(16384 cos(pi m / 8)) and s_m = round(16384 sin(pi m / 8))::

    C_k[m] = sat_14((g_k * (c_m + j s_m) + 2^17) >> 18)

The sixteen values c_m are 16384, 15137, 11585, 6270, 0 and their
negatives and mirrors. The table T_0 and the interferer terms are loaded once per burst and held
in flops. The older-tap terms T_1..T_4 are computed when the base values
need them, by the multiplier that loads the tables, so the taps stay
unchanged from the table load to the end of the trellis.

Joint trellis
-------------

Both halves run forward in time, the left half over n = 3 to 63 and the
right half over n = 87 to 147, each in 61 steps t = 0 to 60. A half that ran
backward would meet each new symbol through the last and weakest tap h_4,
and the reference model showed it misdecoding most symbols, so the left
half starts from the leading tail instead. Each half has 8 states
sigma = 2q + b, where q is the subset of the newest wanted symbol and b is 0
for an interferer symbol +1 and 1 for -1.

For each step the newest symbol pair is hypothesised and the older symbols
come from the predecessor's survivor:

===================== =========================================
quantity              both halves
===================== =========================================
symbol decided        n = 3 + t (left), n = 87 + t (right)
sample used           x[n]
newest wanted tap     T_0 on s[n]
older wanted taps     T_1..T_4 on s[n-1]..s[n-4]
newest interferer     C_0 on beta[n]
older interferer      C_1 on beta[n-1], C_2 on beta[n-2]
phase of a term       phi(index of its interferer symbol)
===================== =========================================

Each state p keeps a survivor of its four newest wanted symbol indices
S_p1..S_p4 (S_p1 newest) and its two newest interferer signs B_p1, B_p2.
At t = 0 every state's survivor holds the known symbols before the half
(left: s[2], s[1], s[0] and s[-1], all 3 + 3j, and beta[2] = beta[1] = +1;
right: s[86], s[85], s[84], s[83] and beta[86], beta[85]). Symbol s[-1] lies
before the burst and is taken as a tail symbol. The path metric of the state
that those symbols name (state 0 for the left half) is 0 and the others
start at 16384.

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
16QAM). The state keeps its best candidate, the smallest M_c, and ties keep
the earlier candidate. After the last candidate the state's new path metric
is best, and its decision is the predecessor p = idx / K and the member
m = idx mod K (symbol index u = 8q + m), idx being the best candidate's c.
The new survivor of sigma is S1 = u, S2..S4 = S1..S3 of p, B1 = b,
B2 = B1 of p.

When all eight states are done, their metrics are normalised by subtracting
the smallest of them, and the result is the path metric of the next step of
the same half.

Bit reliabilities
~~~~~~~~~~~~~~~~~

Every candidate of a step, in any of the eight next states, decides a
symbol and so a label of W bits (W = 5 for 32QAM, 4 for 16QAM; bit 0 is the
least significant). For a label bit k and a bit value v, G_k(v) is the
smallest M_c over all candidates of the step whose label has bit k equal to
v. For each bit::

    w_k  = 1 where G_k(1) < G_k(0), else 0
    md_k = min(255, |G_k(1) - G_k(0)|)
    r_k  = min(63, md_k >> so_shift)

with the ``so_shift`` of the burst. So w_k is the value that the step's best
candidate decides for bit k, and r_k tells how far behind it the best
candidate with the other value lies, through whatever state. On a tie md_k
is 0.

The lanes of states 2q and 2q + 1 see candidates of the same symbol
u = 8q + m in every cycle, so the pair's smaller candidate is all that
matters for the labels. Each pair keeps the smallest metric so far for each
label bit and value, and updates the one that the symbol's bit selects. Once
the step's last candidate is in, a compare over the four pairs gives
G_k(0) and G_k(1), and the metric-difference word is formed from them in
the cycle of the bank write. The pair registers and G hold 13 bits and
saturate at 8,191. This is exact, because the step's smallest metric is at
most 4,095 (the smallest path metric is 0 after normalisation, and a branch
metric is at most 4,095), so where the other value saturates the difference
is at least 4,096 and md_k is 255 in both cases.

Each step's decisions are written at address {parity, half, t} of the
survivor and metric-difference banks (bit 7 the burst's sequence parity,
bit 6 high for the right half, bits 5:0 the step). State sigma has one
survivor byte, byte sigma of ``u_sv0`` for states 0 to 3 and byte sigma - 4
of ``u_sv1`` for states 4 to 7. The step's bit reliabilities fill one
metric-difference word, bytes 0 to 3 of ``u_md0`` for bits 0 to 3 and
byte 0 of ``u_md1`` for bit 4:

=============== ====== ===================================
byte            bits   content
=============== ====== ===================================
survivor sigma  7:5    predecessor p
survivor sigma  4:2    member m
survivor sigma  1:0    zero
metric k        7      w_k
metric k        6      zero
metric k        5:0    r_k
=============== ====== ===================================

In 16QAM m is below 4, so its bit 2 is 0, and metric byte 4 is zero. The
other bytes of ``u_md1`` are zero. The subset q is not stored, because it
is q = sigma >> 1 of the state that is read.

Traceback and soft output
~~~~~~~~~~~~~~~~~~~~~~~~~

Each half ends on known symbols, so its traceback starts from the state
they name at t = 60 and follows the stored predecessors down to t = 0. The
right half ends on the tail (n = 147, state 0). The left half ends on the
training symbols s[63] and beta[63], so it starts from state
2 q(s[63]) + b(beta[63]), which follows from the two codes. Steps t = 58 to 60
decide known symbols and give no output. At each data step the traced state
sigma gives its symbol u = 8q + m, with q = sigma >> 1 and m from its
survivor byte. Every bit of the label of u becomes one soft byte: bit 7 the
hard bit b_k, bit 6 zero, and bits 5:0 the bit's reliability::

    rel_k = r_k     where b_k = w_k
    rel_k = 0       where b_k differs from w_k

with w_k and r_k from the step's metric-difference word. A traced path that
disagrees with the step's best candidate on a bit therefore sends that bit
with reliability 0.

For example, take a 32QAM step whose best candidate decides u = 8 (label
00000). The best candidate with a 1 in bit 1 (label 00010) is 2 higher, the
best with a 1 in bit 4 (label 10000, in another state) is 5 higher, and every
candidate with a 1 in bit 0, 2 or 3 is at least 63 higher. With
``so_shift`` = 0, w is 00000 and r_4 to r_0 are 5, 63, 63, 2 and 63. A
traceback through u = 8 sends the soft
bytes 0x05, 0x3F, 0x3F, 0x02 and 0x3F, and one through a state that decided
u = 9 (label 00010) sends 0x05, 0x3F, 0x3F, 0x80 and 0x3F.

Releases 1.0 and 1.1 keep one rival for each state instead, the best
candidate of that same state whose member differs, and send every bit that
the two labels share at reliability 63. Set partitioning puts the nearest
neighbours of a point in other subsets, so in other states, and most wrong
bits of those releases leave at 63. Their survivor byte holds that rival's
member in bits 1:0 and their metric byte of state sigma holds its bit 0 in
bit 7 and its reliability in bits 5:0. Release 1.2 computes the reliability
as above.

The reliability is specified on one named channel, the reliability
channel: a wanted channel of five taps with amplitudes 1, 0.27, 0.15, 0.072
and 0.036 at random phases, scaled to unit total power, a GMSK interferer of
three taps of random phase whose power falls by a factor e per tap at a C/I
of 6 dB, white noise at an SNR of 16 dB, an RMS of 500 per component after
``in_shift``, and every SCALE field at its reset value. On it at most 1% of
the bits sent with reliability 63 may be wrong. Over 40 bursts of each
modulation (``python3 model/reliability.py``) the reference model gives:

========== ====== ======= ================ ================
modulation SNR    bits    wrong bits at 63 release 1.1
========== ====== ======= ================ ================
16QAM      16 dB  18,560  10 of 9,267      1,147 of 18,248
32QAM      16 dB  23,200  12 of 3,914      4,868 of 20,350
16QAM      20 dB  18,560  2 of 10,428      169 of 18,484
32QAM      20 dB  23,200  6 of 4,119       1,650 of 20,973
========== ====== ======= ================ ================

So 0.11% (16QAM) and 0.31% (32QAM) of the bits at 63 are wrong at 16 dB,
against 6.3% and 23.9% in release 1.1. The testbench checks the same bound
on six bursts of each modulation on this channel (``noisy16.hex`` and
``noisy32.hex``).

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
7            soft format: 1 for signed (from release 1.1)
31:8         zero
============ ================================================

Each burst has a soft format, taken from CTRL[1] with the rest of its
configuration. In the unsigned format the soft bytes are as above. In the
signed format every soft byte of the frame becomes the 8-bit two's
complement value of +rel for a hard bit of 0 and -rel for a hard bit of
1::

    signed = rel                    hard bit 0
    signed = (256 - rel) mod 256    hard bit 1

so a bit at full confidence gives 0x3F or 0xC1, and a bit with rel 0 gives
0x00 for either hard bit. The byte of the example above with rel 2 on a
hard 0 stays 0x02, and the same reliability on a hard 1 (0x82 unsigned)
becomes 0xFE. The header word is the same in both formats apart from bit 7.
The format was added in release 1.1 as an ECO on the released layout, and
release 1.0 always sends the unsigned format.

The conversion happens at the result port. The output buffer holds the
unsigned bytes of the traceback in both formats, and the output stage
takes the format from the header word as that word passes the port
register (``frame_signed`` in ``jdet_output``) and converts each soft word
of the frame as it enters the port register. The header carries the format
of the descriptor of the frame being sent, which is not always the burst in
processing, because traceback and sending overlap the next burst's
estimation and trellis.

Schedule
--------

A burst is processed once its last sample is in and the burst before it has
left the trellis. Channel estimation, table loading and the trellis run one
after another on the burst buffer that holds the burst. Traceback follows
when the frame ahead has left the output buffer, and may overlap the next
burst's estimation and trellis, because the survivor and metric-difference
banks keep two bursts (address bit 7 is the burst's sequence parity).

Trellis
~~~~~~~

With ``LANES`` = 8, lane sigma computes the candidates of next state sigma.
A step takes K x 8 cycles (64 for 32QAM, 32 for 16QAM), one candidate of
every state in each cycle. The two halves alternate step by step (left step
0, right step 0, left step 1, ...), each with its own path metrics and
survivors. While the lanes work on one half, the other half's decisions
from its previous step drain from the lane pipeline, its metrics are
normalised, its survivors updated and its eight base values computed. No
cycle is lost between steps, so the trellis takes 2 x 61 x 8K cycles plus
the pipeline fill.

With ``LANES`` = 12 the lanes form four groups of three, each serving a pair
of states (2q and 2q + 1, which share the subset q and so the table
outputs). A pair has 2 x 8K candidates, which three lanes cover in
ceil(16K / 3) cycles (43 for 32QAM), with a compare stage in front of each
ACS that merges the three lanes' candidates of a cycle. Any count between 8
and 12 gives no shorter step, because a state's candidates cannot be spread
over fewer than 64 / ceil(LANES / 8) cycles without whole groups.

Cycle budget
~~~~~~~~~~~~

For a 32QAM burst at ``LANES`` = 8, counted from the last sample's handshake.
The bound is what each unit is built to, and the measured figure comes from
the unit testbenches and the top-level testbench (``test=mod32``).

============================================ ======== ==========
step                                         bound    measured
============================================ ======== ==========
channel estimation                           1,000    724
hypothesis tables                            250      149
trellis, 2 x 61 x 64 plus pipeline fill      7,870    7,832
traceback and soft output                    300      243
sequencing between the steps                 n/a      10
total (PROC register)                        9,420    8,958
headroom to the 11,000-cycle release         1,580    2,042
============================================ ======== ==========

A 16QAM burst takes 3,928 cycles in the trellis and 128 in traceback. A
pipeline bubble at every step would cost 122 cycles for each cycle of bubble.
With each burst offered as early as the port allows, 32QAM bursts are
accepted every 8,715 cycles on average (``test=workload``), well inside the
11,540 cycles at which the four carriers deliver them.

Descriptor queue
~~~~~~~~~~~~~~~~

``jdet_ctrl`` keeps three descriptors, one for each burst between its first
sample and its frame's last word. A descriptor holds the header, the
configuration copied at ``smp_first``, and the release cycle, which is a
free-running 16-bit cycle count at the last sample's handshake plus 11,000.
At most three bursts can be in the block at once: one filling a burst
buffer, one in processing (or waiting to be) in the other buffer, and one
whose frame waits in the output buffer. For example, with 16QAM bursts
offered as early as the port allows, releases at 11,000, about 16,000 and
about 21,000 cycles can be pending at the same time. Each descriptor has its
own due flag, set when the count reaches its release cycle, so a frame held
up behind a late one is known to be late.

Clocks and resets
-----------------

============ ============= ============ ========================
clock        functional    scan shift   uncertainty setup/hold
============ ============= ============ ========================
``clk_core`` 12.5 ns       50 ns        0.375 / 0.05 ns
``hclk``     25 ns         50 ns        0.375 / 0.05 ns
============ ============= ============ ========================

The clocks are asynchronous. Two modes are timed: ``func`` (``scan_en`` and
``test_mode`` low) and ``shift`` (both high). Sign-off corners are
ss_100C_1v60 with maximum RC and ff_n40C_1v95 with minimum RC for timing, and
tt_025C_1v80 for power, IR drop and clock slew. On-chip variation is 5% on
cells and nets, early and late, and 10% on the SRAMs, whose Liberty exists
at the typical corner only.

Only two kinds of signal cross between the clocks: the configuration copy
(hclk to core) and the status snapshot (core to hclk). Both are four-phase
handshakes whose data sits in a holding register on the sending side, so
the receiving side samples data that has been still for at least two of its
own cycles. The request and acknowledge pass through ``jdet_sync``. Every
crossing, and ``rst_core_n``, is bounded by one ``clk_core`` period
(12.5 ns) of data delay with the hold check cut.

The core reset is released through ``jdet_reset_sync``. In test mode the raw
pin drives the core flops so that the tester controls it. The AHB reset is
released synchronously to ``hclk`` by the bus and is timed as an AHB input.

Clock gating
~~~~~~~~~~~~

Units gate their own clock with ``jdet_clock_gate`` while idle: the
estimator outside estimation, the tables outside loading, the lanes and ACS
outside the trellis, and the traceback outside its run. Synthesis adds a gate
for each group of registers that share an enable. All gates are
sky130_fd_sc_hd__sdlclkp cells whose test enable is ``scan_en``, so every flop
clocks in shift mode.

Estimator arithmetic
--------------------

We multiply equation n by conj(rho(n)). Because rho(n-k) = rho(n) rho(-kappa k)
exactly, every interferer column becomes a real sign beta[n-k], while the
wanted columns pick up the rotation. The least-squares solution is unchanged,
since every row is scaled by a value of modulus one. With c[n] = 1 - 2 d[n-61]
(so s[n] = 3(1 + j) c[n]) and the columns written as (1 + j) c[n-k] conj(rho(n))
and (1 + j) beta[n-k], the normal equations become N z = P, in which N contains
only sign counts and sums of the rotation. The taps follow from z at the end.

The estimator uses its own Q16 rotation table, finer than the Q14 one of the
hypothesis tables. R(m) for m = 0 to 4 is 65536, 60547, 46341, 25080 and 0
in the real part, with the imaginary part R(4 - m) and R(m + 4) = j R(m).

Below, ``round_s(v) = (v + 2^(s-1)) >> s``. Rounding and saturation act on
the real and imaginary parts separately, and every sum is exact before it
is rounded, so the order of accumulation is free. Indices k, l run over the
unknowns 0 to 7 (0 to 4 wanted, 5 to 7 interferer) and n over 65 to 86.

Normal matrix and right-hand side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

N is exact in Q31 and P is exact in Q6 of a scaled sample::

    N[k][l]     = 2^31 sum_n c[n-k] c[n-l]                     k, l < 5
    N[5+k][5+l] = 2^31 sum_n beta[n-k] beta[n-l]               k, l < 3
    N[k][5+l]   = 2^15 sum_n c[n-k] beta[n-l] R(phi(n))         N[5+l][k] its conjugate

    y[n]   = round_10(conj(R(phi(n))) x[n])                    (Q6, 19 bits)
    P[k]   = 64 sum_n c[n-k] x[n]                              k < 5
    P[5+l] = sum_n beta[n-l] y[n]                              (23 bits)

Factorisation
~~~~~~~~~~~~~

N = L D L^H is computed column by column, j = 0 to 7. F holds the pivots
times the conjugated row j, and V the new column::

    F[k]    = sat_22(round_17(D[k] conj(L[j][k])))                     k < j
    V[i]    = sat_22(round_17(N[i][j] - sum_{k<j} L[i][k] F[k]))       i >= j
    D[j]    = real part of V[j]
    e[j]    = 19 - (bit length of D[j])
    r[j]    = floor((2^35 - 1) / (D[j] 2^e[j]))                        (17 bits)
    L[i][j] = sat_18(round_(18-e[j])(V[i] r[j]))                       i > j

L is in Q17 and D in Q14. For every combination of the two training codes
and the modulation (all 128, equal codes included) every pivot lies in
131,333 <= D[j] <= 360,448, so e[j] is 0 to 3, and no component of L
exceeds 96,630. Nothing saturates in the factorisation and no pivot test is
made, so the ``singular`` output of the estimator is always low.

Solution and taps
~~~~~~~~~~~~~~~~~

Forward substitution (w in Q4), division by the pivots (u in Q6) and back
substitution (z in Q6) are::

    w[i] = sat_22(round_17(2^15 P[i] - sum_{k<i} L[i][k] w[k]))        i = 0 to 7
    u[i] = sat_22(round_(19-e[i])(w[i] r[i]))
    z[i] = sat_22(round_17(2^17 u[i] - sum_{k>i} conj(L[k][i]) z[k]))  i = 7 down to 0

The taps in Q4 are::

    h_k = sat_16(round_19((21845 - 21845j) z[k]))                      k = 0 to 4
    g_l = sat_16(round_18(R(kappa l) z[5+l]))                          l = 0 to 2

The first line is (1 - j) z[k] / 24 and the second undoes the derotation of
the interferer taps. Against a floating-point least-squares solution of the
same scaled samples, the taps differ by at most about one Q4 step.

Floorplan
---------

The die is a 1.6:1 rectangle sized at the floorplan for 45% utilization,
counting standard cells, taps and macros over the core. The floorplan script
reads the cell area from the synthesized netlist, so the outline follows the
design until RTL freeze. From the trial netlist (run ``trial-placement`` in
runs/):

========================================== ================
quantity                                   value
========================================== ================
standard cells after synthesis             585,288 um2
SRAM macros, 7 x 190,713 um2               1,334,988 um2
taps (share of the row area)               1.67%
core = (cells + macros x (1 - taps)) /     4,382,950 um2
(0.45 - taps)
core                                       2,654.66 x 1,651.04 um
die, with 10.12 and 10.88 um margins       2,674.90 x 1,672.80 um
utilization at floorplan                   44.87%
========================================== ================

The plan assumed 38,000 cells of 14 um2. The trial netlist has 56,542 cells
(0.59 mm2), so the die came out 3% larger than the plan's 2,600 x 1,625 um.
The estimator (16,698 cells, two multipliers and the 8 x 8 factorisation in
flops) and the hypothesis tables (8,620) are the two units above their
share. ``LANES`` stays at 8, which is nearer the
plan's cell count than 12 could be.

Data flows from west to east. Four SRAMs form a north row (``u_bb0``,
``u_sv0``, ``u_md0``, ``u_ob``, orientation R0) and three a south row
(``u_bb1``, ``u_sv1``, ``u_md1``, MX), so the port-0 pins on each macro's long
edge face the centre band. The macros stand about 26 um inside the core edge,
with a hard placement blockage in the gap so that their edge-facing supply
pins stay reachable, and 80 um apart, which leaves a channel on the west
side of each for the address pins. The first column starts 118 um from the
core's west edge (the plan's 100 um scaled with the core width). Each
macro's top edge is put 0.8 um above a multiple of 6.9 um, the placement that
routed cleanly in earlier sky130 blocks with these macros.

=========== ================ ======= =========================================
instance    origin (um)      orient  use
=========== ================ ======= =========================================
``u_bb0``   127.88, 1238.60  R0      burst buffer 0
``u_sv0``   687.66, 1238.60  R0      survivor bank, states 0 to 3
``u_md0``   1247.44, 1238.60 R0      metric-difference bank, states 0 to 3
``u_ob``    1807.22, 1238.60 R0      output buffer
``u_bb1``   127.88, 38.00    MX      burst buffer 1
``u_sv1``   687.66, 38.00    MX      survivor bank, states 4 to 7
``u_md1``   1247.44, 38.00   MX      metric-difference bank, states 4 to 7
=========== ================ ======= =========================================

The centre band between the rows is about 800 um high and holds the logic in
data-flow order: the intake at the west pins, then the estimator and tables,
the lanes and ACS, the traceback between the survivor and metric-difference
pairs, and the output stage at the east pins. The AHB slave and its
crossings sit in the south-east corner under the south pins. Soft placement
blockages keep the channel mouths clear.

Pins are placed by side: ``clk_core``, ``rst_core_n`` and ``smp_*`` on the west
edge (met3), ``res_*`` on the east edge (met3), and ``hclk``, ``hresetn``, the
AHB bus and the test and scan pins on the south edge (met2).

Power grid
~~~~~~~~~~

Signals route on met1 to met4. The grid has met1 rails under the rows, met4
straps of 1.6 um and met5 straps of 3.2 um, each every 54.4 um. The met5
straps cross the SRAMs and join their met4 rings (``vccd1``, ``vssd1``). The
supplies ``VDD`` and ``VSS`` come out as met5 pins on the west and east die
edges, where the chip grid meets the block. At an assumed 150 mW for the
block, with each SRAM drawing 6 mW, the estimate of static drop is 8 mV
(0.45%) per rail against the limit of 3%. Sign-off of the layout
``full-pass-4``, fed only at the met5 edge points with the workload's 85 mW,
read 0.36% on ``VDD`` and 0.30% on ``VSS``.

Scan
~~~~

Every flop but the synchronizers' is replaced by its scan twin after the
floorplan, and the chains are stitched by location after global placement.
Chains 0 to 6 hold the ``clk_core`` flops, 1,373 or 1,374 each, and chain 7
the 82 ``hclk`` flops. Each core chain starts and ends on the ungated flop
nearest its scan pin, because the first and last flop time against the scan
ports in functional mode and must sit near the mean clock arrival like every
port register. ``scan_en`` reaches about 9,800 pins, so the scan stage gives
it a first level of buffers (one per 64 loads) before placement.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

Each clock pin drives a ``clkbuf_16``, and every clock gate is made
``sdlclkp_4`` before the tree is built from ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``. The SRAM clock pins are taken off for the tree and then hung,
each through a ``clkbuf_16`` of its own, on the register tree at leaf depth,
so an SRAM is clocked with the registers that feed it. The tree builder puts
the ungated registers behind a delay chain to meet the latest gated branch,
and the chain is shortened until they lie 0.2 ns ahead of the mean, which
keeps the port registers and SRAMs within the 0.5 ns that sign-off allows.
A leaf whose registers span more than 200 um is split into groups with a
buffer each, since a gate with a few registers spread over the die otherwise
gets a leaf wire of up to 1.2 mm. Clock nets route on met3 and met4, the
layers for which the tree was built.

Every pin of a clock net must stay within the SDC's clock-path slew of
0.6 ns at every corner. Once the tree and its buffers are in place, each
clock net over 0.5 ns at ss with placement parasitics is mended: a smaller
clock buffer becomes a ``clkbuf_16``, a buffer or gate with several loads
is copied from its own inputs so that the copy takes the farther half of
them at the same depth, a lone load buffer moves halfway towards its
driver, and a clock port buffer's net gets a repeater halfway to its loads.
The clock tree and final stages fail on any clock pin over 0.6 ns.

The layout stages keep the setup margins of flow/margins.tcl: 0.5 ns at
placement (ideal clocks), 0.45 ns after the tree, 0.1 ns at global route and
0.02 ns after extraction, and 0.05 ns of hold from the tree on.
Decap and fill go in before detailed routing, which then runs until no marker
is left, with up to three rounds of antenna repair. A last stage extracts the
routed block with the kit's OpenRCX rules (maximum at ss, minimum at ff).
When an endpoint has negative slack there, it repairs the routed database to
the margins and reroutes only the nets of the cells it touched. On the
layout ``full-pass-4`` no slack was negative, and a repair to the hold margin
alone had left the incremental route with shorts it could not clear. The
global route stage has already put a buffer at the loads of every net
that its guides put near the antenna rule (see "GDS antenna check"), so
that the global-route estimate and the repairs see it. The antenna stage
then checks the GDS of the routed block against the rule, buffers any net
still over it and routes those nets again, until the check passes, for at
most three rounds. The GDS is the final DEF merged with the kit's cell and
SRAM layouts.

Verification
------------

The reference model under ``model/`` writes the vectors in tests/cases, and
the top-level testbench (tb/jdet_tb.sv) checks every frame word against
them, together with the port and register rules of the interface document.
Its twelve runs are ``mod16``, ``mod32``, ``framing``, ``backpressure``,
``bunched``, ``bunched16``, ``config``, ``reset_core``, ``reset_ahb``,
``workload``, ``drops`` and ``disable``. ``drops`` drops two bursts at once
(a first sample that is a reserved header or carries ``smp_last`` inside an
open burst) and checks that DROPPED never reads one more, only two.
``disable`` offers a first sample in the cycle after the core's copy of the
enable falls and checks that it is taken and its frame sent, and that one
cycle later it waits. ``reset_core`` also resets the core in the middle of
a trellis and offers a burst in the first cycle after the reset. Together
the runs take about 7 s of simulation and reach 98.8% of the RTL's lines and
96.4% of its branches (sign-off's coverage check, run by ``make bench`` and
in CI).

For release 1.1 the bench is patched like the RTL (eco/jdet_tb.patch,
applied to a copy of tb/) and keeps its twelve runs. The file signed.hex of
the test vectors holds a 16QAM and a 32QAM burst in each format. ``mod16``
and ``mod32`` send their own three bursts in the unsigned format and then
that modulation's signed and unsigned bursts of signed.hex, with CTRL
written while the burst before is still open. ``config`` reads CTRL[1] back
and writes CTRL twice around one signed 32QAM frame: once while that frame
is in traceback, before the next burst (unsigned) is offered, and once while
the frame is on the port, before a third burst (signed again). Every frame
must match the model word for word, header bit 7 included, so a frame that
took its format from the burst in processing, or from the live copy, fails.
``reset_core`` resets the core in mid-traffic with CTRL[1] set and checks
that the first burst after the reset is sent signed. The ECO has its own
sign-off configuration with the block's limits.

On the release 1.1 RTL the patched runs take about 9 s of simulation and
reach 98.8% of the lines and 96.4% of the branches. The mutant draw is the
release's, and no drawn mutant lies in the new logic, so we checked the
signed runs on wrong RTL instead:

================================================ ===========================
RTL under the patched bench                      runs that fail
================================================ ===========================
release 1.0 (no signed format)                   ``mod16``, ``mod32``,
                                                 ``config``, ``reset_core``
header bit 7 from the descriptor in processing   ``mod16``, ``mod32``,
                                                 ``config``
conversion keyed on the live copy of CTRL[1]     ``mod16``, ``mod32``,
                                                 ``config``
================================================ ===========================

In ``config`` both wrong versions fail on the frame that was in traceback
when CTRL was written. The runs also fail when the write of CTRL takes the
field from bit 0, when the refresh leaves it out or its register resets to
1, when the port takes the format from the header's late bit, and when the
conversion uses the one's complement. The draw catches 28 of 30 general
mutants and 17 of 20 in control logic. The extra survivor against release 1.0 is the reset of
the tables' ``sin_bits``, which sign-off proved equivalent on the release
RTL but left undecided on the patched one. Every load sets ``sin_bits``
before it is used, so no test can reach it.

For release 1.2 the bench takes reliability/jdet_tb.patch on top of
release 1.1's, reads the vectors of tests/cases/reliability and keeps its
twelve runs. After their own bursts, ``mod16`` and ``mod32`` send the six
bursts of noisy16.hex or noisy32.hex, on the reliability channel at 16 dB,
check every frame word for word, and count the soft bits at reliability 63
against the true labels of noisy16_truth.hex and noisy32_truth.hex. A run
fails when more than 1% of those bits are wrong, or when no bit is at 63.
Release 1.2 gives 2 wrong of 1,381 (16QAM) and 4 of 605 (32QAM). Release
1.1's RTL fails both runs, on the frames and on the counts (202 of 2,718
and 686 of 3,013). Sign-off's checks of the release 1.2 bench (``make
reliability-bench``) give 98.8% of the lines and 96.6% of the branches, and
the draw catches 28 of 30 general mutants and 17 of 20 in control logic.
Both drawn mutants in the new logic are caught. The survivors are the
release's own (bit 15 of a candidate, the estimator's shift, the tables'
``load`` and ``sin_bits``, the ACS ``running`` flag), and ``make
reliability-proofs`` runs the release's proofs on the patched RTL.

The mutant draw of sign-off catches 28 of 30 general mutants and 18 of 20
in control logic (the RTL of the last freeze). The survivors cannot change
an output from a reachable state. Two are proved so, each by a proof with a
spoiled variant that must fail:

- the estimator's clip test with bit 5 of the shifted sample inverted (the
  limit -2048 sits on a 64-value boundary; ``make clip-proof``, an
  equivalence of the estimator with and without the change);
- the tables' ``load`` ignored while ``loaded`` is raised (``jdet_ctrl`` never
  sends a load in that cycle; ``make load-proof``, a property proof).

The other two rest on argument only, since neither a test nor a finished
proof reaches them:

- bit 15 of an ACS candidate metric stuck at 0 (a candidate metric is at
  most 16,384 + 4,095);
- the ACS ``running`` flag without reset (it only opens clock gates, and the
  registers it clocks are written again before they are read).

The mutant harness simulates Yosys's word-level copy of the RTL in
Verilator. A variable part-select on the left of an assignment comes out of
Yosys as a select at a negative offset, which Verilator 5.046 reads as zero.
The RTL therefore writes such targets through decoded constant
part-selects. The synthesized netlist is not affected.

Gate-level checks
~~~~~~~~~~~~~~~~~

Two short simulations run on the final netlist in Icarus Verilog with the
kit's functional cell models (``FUNCTIONAL``, unit delay of 1 ns on flops
and latches, zero on gates) and the SRAM's behavioural model. Icarus cannot
read the kit's SRAM model as it stands, because the memory array is declared
after the blocks that use it, so make writes a run-time copy with the
declaration moved up. The testbenches are in tests/gate.

``make scan-shift`` puts the block in shift mode (``scan_en`` and
``test_mode`` high, ``rst_core_n`` and ``hresetn`` high) and runs both
clocks in phase at the tester's 50 ns. A random sequence of twice the
longest chain plus 100 bits goes into each ``scan_in``, and each
``scan_out`` must give it back delayed by exactly the length of its chain,
as the chain list of the stitching stage gives it. The first output bits of
a chain come from flops that no reset has touched, so only the bits after
one chain length are compared, and an unknown bit there is a mismatch. The
check also requires every flop in the chain list to be a scan flop of the
netlist. On a failure the report gives the first bad cycle and the delay at
which the input sequence does appear, if anywhere.

``make xcheck`` is a four-state check of reset. Both resets are held low
for 16 ``clk_core`` cycles with both clocks running and every other input
at a defined idle value (``scan_en`` and ``test_mode`` low, no sample
offered, ``res_ready`` high, AHB idle with ``hready`` high). ``hresetn`` is
then released 1 ns after an ``hclk`` edge and ``rst_core_n`` 3.7 ns after
a ``clk_core`` edge, and the block idles for 500 more ``clk_core`` cycles.
The control outputs ``smp_ready``, ``res_valid``, ``res_last``,
``hreadyout`` and ``hresp`` are sampled at every falling edge of either
clock from the second ``clk_core`` edge on, through reset and release, and
any X or Z fails. The data outputs ``res_data`` and ``hrdata`` may be
unknown while ``res_valid`` is low and no read is under way, and
``scan_out`` carries the last flop of a chain, so these are counted for
information only. Flops without reset stay unknown in this simulation,
since Icarus starts them at X.

Each check writes its report under ``build/jdet/reports`` (7_scan_shift.rpt
and 7_xcheck.rpt). ``make checks-spoiled`` runs both on bad inputs and
passes only when each is rejected for the right reason:

================================================ ===========================
bad input                                        expected failure
================================================ ===========================
chain list with chain 3 one flop short           chain 3 mismatches
scan enable of the middle flop of chain 3 tied   chain 3 mismatches and is
low                                              unknown
chain list missing                               the check stops with an
                                                 error
``rst_core_n`` disconnected from its loads       ``smp_ready``, ``res_valid``
                                                 and ``res_last`` unknown
================================================ ===========================

On the final netlist of the layout ``full-pass-4`` both checks pass:

============ ========================================== ============
check        result                                     run time
============ ========================================== ============
scan shift   chains 0 to 6 of 1,373 or 1,374 flops and  about 3 min
             chain 7 of 82 flops, 2,848 cycles, no
             mismatch
xcheck       775 samples, no unknown control output      about 8 s
============ ========================================== ============

Note that after the 500 idle cycles about 8,900 of the 9,545 ``clk_core``
flops of the previous netlist still held X. These are datapath registers without reset behind
closed clock gates, and no control output depends on them while the block
is idle. All 82 ``hclk`` flops are defined.

Timing checks
~~~~~~~~~~~~~

Three scripts of our own look at the routed block beside sign-off. They
read the databases in the results folder as they stand and never rebuild
them, and each fails when a database, a SPEF or a margin is missing. The
stage databases are timed as their own stages timed them: placement
estimates for 3_3_dpl and 4_1_cts, the global-route estimate for 5_1_grt,
and the final database with its extracted SPEF (maximum RC at ss_100C_1v60,
minimum at ff_n40C_1v95). All use the flow's SDC, with setup from the test
pins dropped after the tree. Every SPEF must annotate each net that has a
load, so a SPEF of another netlist stops the check.

``make rc-correlation`` compares the global-route estimate with extraction.
It takes the worst setup path of each of the 500 worst endpoints of
5_1_grt at ss_100C_1v60 and finds the worst path between the same start
and end pins, with the same transitions, on the final database. The delay
compared is that of the data path, from the arrival of the clock at the
launching clock pin to the endpoint, so that clock-to-output delay counts.
The check passes when every path lies within 5% of its extracted delay and
the mean error is under 2%. Paths that repair after global route has
changed are still compared, and up to 25 of the 500 may be missing from
the final database (their count and names are reported). The same run
prints the unit resistance and capacitance of the routed wire on met1 to
met4, and the resistance of each via, fitted to extraction by least
squares over every routed net, and the estimated and extracted wire
capacitance of the nets by routed length. A candidate table can be tried
without editing rc.tcl with ``RC_TABLE=file``, which the estimates then
read after rc.tcl.

``make rc-fit`` fits the capacitance of rc.tcl. The global-route estimate
adds a met1 wire from every pin to the center of its gcell, which the
router never draws, so the drawn wire's own capacitance makes the estimate
too slow. The fit therefore takes each net's length per layer as the
estimate counts it (one estimate per layer, with a unit capacitance on
that layer) and fits the capacitance per layer to the extracted
capacitance of the net by least squares, at ss, tt and ff. The fitted
lines are written beside the report and copied into rc.tcl with the
figures of the fit.

``make check-margins`` holds the stage margins of flow/margins.tcl to
sign-off. It writes the setup slack at ss_100C_1v60 and the hold slack at
ff_n40C_1v95 of every endpoint at each stage, and counts an endpoint as
meeting its stage target when its setup slack there is at least the
stage's setup margin (or, after the tree, its hold slack at least the hold
margin). No such endpoint may have negative setup or hold slack on the
final database. The report lists each stage's margin, worst slack and
count of endpoints that met the target, and names every endpoint that
breaks the rule. Sign-off does not time setup from ``scan_en``, so a scan
enable pin that met the placement target is held to its hold slack alone.
An endpoint that the final database does not time at all fails the check.

``make block-report`` is a report without a pass mark. It gives the
utilization by class of cell (standard cells, well taps, antenna diodes,
decap, fill and the SRAMs) over the core, and for each clock and corner
the insertion delay over the register and SRAM clock pins (least, mean and
most, each pin taken midway between its early and late arrival, as the
port budgets take it) with the spread of arrivals. Beside these it gives
the setup skew at ss_100C_1v60 and the hold skew at ff_n40C_1v95 as
``report_clock_skew`` counts them between launch and capture of timed
paths. The setup skew of ``clk_core`` comes from a clock gate's enable
check, whose clock pin sits early in the tree, so it is much larger than
the spread of the register arrivals.

The reports are 7_rc_correlation.rpt, 7_margins.rpt and 7_block.rpt under
``build/jdet/reports``. ``make timing-checks-spoiled`` runs the first two
on bad inputs and passes only when each is rejected for the right reason:

===================================== ======================================
bad input                             expected failure
===================================== ======================================
both SPEFs with every R and C doubled rc-correlation: mean bias out of
                                      bounds
both SPEFs with every R and C doubled check-margins: endpoints that met a
                                      stage target fail at sign-off
margin file without the global route  check-margins: no setup margin for
setup margin                          global route
===================================== ======================================

On the layout ``full-pass-4`` the check failed with the table drawn from
the rules: the estimate lay +4.56% above extraction (190 paths beyond 5%),
and each net carried about 2.1 fF more than extraction gave. Split by part,
the error was +0.158 ns on the launch clock, +0.071 ns on the capture clock
and +0.416 ns in data cell delays, with data wire delays matched, so load
capacitance was the cause. The global-route guides matched the routed
lengths on every layer, but the estimate held 1.74 times the routed met1,
which is the pin wires above. The earlier pass on ``full-pass-2`` (+0.55%)
does not repeat with today's scripts, which read +4.60% there. With the
capacitance fitted on ``full-pass-4``, the same check reads +1.02% on that
layout and +1.09% on ``full-pass-2``, which the fit did not see, with no
path beyond 5% on either. The final run's figure is in the README.

GDS antenna check
~~~~~~~~~~~~~~~~~

``make gds-antennas`` checks 6_final.gds against the antenna rule of the
technology LEF, with the metal and gates inside the SRAMs and cells, which
the flow's check_antennas does not see in the abstracts. For each of li1,
met1 to met5 and the cuts between them it extracts the connectivity of
diffusion, poly and every layer up to that one, as the wafer has it when
that layer is etched. Each net of the top cell then divides the layer's
side area (perimeter times the LEF's thickness; a cut's area) by its gate
area and compares that with the layer's PWL limit at the diffusion area
that the same connectivity joins, so a driver or diode counts only from
the layer that joins it. The check fails on any net over its limit, and on
a GDS it cannot read or a LEF without a rule for every layer. ``make
antenna-cases`` runs it on three small layouts (tests/cases, "Antenna
layouts"): a gate under 300 um of met3 without a driver, which must fail on
met3, the same gate under 100 um joined on met3 to 1 um2 of driver
diffusion, which must pass, and the same driver joined only on met4, which
must fail on met3.

The global route stage predicts the same rule from its guides
(``scripts/predict_antennas.py``), so that the nets that would break it get
their buffers before the global-route estimate. A guide box stands for a
wire along its long side, the boxes of a layer and the layers below it are
joined where they touch or overlap, and each group's side area over its
gate area is compared with the limit for its diffusion. Gate and diffusion
areas are the LEFs', a diode's as diffusion only, and the SRAM's pins take
the gate area that its GDS joins to them (``scripts/macro_antenna_areas.py``).
A net over 0.85 of its limit on met3 to met5 is buffered; clock nets and
nets over it on met1 or met2 alone are reported and left to the check of
the GDS.

100 MHz grade
-------------

The grade ``jdet100`` is the same detector closed at 10.0 ns at
ss_100C_1v60, for a baseband chip that clocks the detector, the derotator
and the decoder from one 100 MHz clock. Everything that a user of the block
sees stays as in release 1.2: ports, registers, the frame format with the
signed soft output and the per-bit reliability, the latency of exactly
11,000 cycles, the cycle counts
of every unit and so the PROC figures, the outline (2,679.04 x 1,675.52 um),
every pin position and the supply feed points. The carrier field stays two
bits wide, so the grade serves the same four carriers. Only the core clock
is shorter, and the clock insertion delay, which the chip balances its
neighbours to, is the grade's own (see the integration notes).

The grade's RTL is release 1.2's patched copy with one more patch,
jdet100/rtl.patch, and its bench is release 1.2's. Every change below
answers a path class of the trial profile (run record "100 MHz trial
profile"), in which release 1.1's RTL went through release 1.0's flow at
10 ns.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

The port budgets stay absolute, because they stand for wire across the die
and the neighbours' own clock-to-output, so a port path loses the whole
2.5 ns. The room inside the block for the worst cases is:

================================== ============================================================================================ ===============
path                               budget (ns)                                                                                  room
================================== ============================================================================================ ===============
``res_ready`` to a port register   10.0 - 6.25 input - 0.375 uncertainty - 0.68 ``sdfrtp`` setup - 0.3 arrival gap              2.4 ns
``smp_*`` to ``smp_ready``         10.0 - 5.0 input - 0.375 - 0.68 - 0.3                                                        3.6 ns
SRAM read into its register        5.0 half cycle + 0.8 lead - 0.375 - 0.51 clock-to-output with derate - 0.45 setup - 0.3 wire 4.2 ns
register to register, ideal clocks 10.0 - 0.375 - 0.45 setup, less 5% on the data path                                          8.7 ns of logic
register to register, routed       the same less 0.53 repair margin, 0.34 derate on 3.4 ns of unshared clock and 0.5 wire       7.4 ns of logic
================================== ============================================================================================ ===============

A path of 8.5 ns of logic, like the descriptor select into the estimator,
therefore has no room for clock skew, and the tree's spread must stay well
under the 1.3 ns that the trial lost on it.

Clock structure
~~~~~~~~~~~~~~~

In the trial the tree builder balanced registers behind two nested gates (a
unit's ``jdet_clock_gate`` and a gate that synthesis inferred below it)
against registers behind one, with 161 delay buffers, and the insertion at
ss came to 5.5 ns mean with 1.6 ns spread. The grade has at most one gate
between the clock root and any register. The unit gates of the
estimator, the tables (five gates), the lanes, the ACS and the traceback
are removed, and each unit enable becomes part of the enable of every
register that the unit gate clocked. Synthesis then infers one
``sdlclkp`` for each group of eight or more registers that share an enable,
as before, and registers in smaller groups keep a data enable. Behaviour is
unchanged, since a gated clock and an enable both hold a register, and every
gate still clocks in shift mode through its test enable.

One level of gating alone did not shorten the tree enough (run record
"100 MHz grade: synthesis, placement and the clock tree"). The builder still
balanced every gated branch against a latency that it overestimated, with
up to eight delay buffers in front of small gates, and a gate of several
hundred registers got three levels of its own. Two steps of the tree stage
take care of that. Before the tree is built, a gate with more than 64
registers is copied, with the same inputs, until each copy drives at most 64
registers grouped by place (``CTS_GATE_MAX_SINKS``). After it is built, any
delay buffer whose registers all arrive more than 0.5 ns after 3.3 ns, the
planned insertion below, is taken out, the highest of a chain first, in
rounds until none is left (``CTS_TRIM_WINDOW`` and ``CTS_TRIM_FLOOR``). On
the grade's placement that gave 3.99 ns mean at ss, with 9,752 of the 9,812
register clock pins between 3.5 and 4.7 ns and the 60 survivor word
registers of the traceback at 5.15 ns, so the spread target of 1.0 ns is
not met yet.

The insertion delay at ss is planned as 0.6 ns for the clock pin's
``clkbuf_16`` and the wire into the die, about 1.6 ns for four levels of
``clkbuf_16`` across the outline, 0.4 ns for the one gate and 0.6 ns for one
or two leaf levels, about 3.3 ns in all. The grade's targets are at most
4.0 ns mean insertion and 1.0 ns spread for ``clk_core`` at ss over the
register clock pins, as the block report measures them.

The SRAM clock pins stay off the tree while it is built and are then hung on
it, each through a ``clkbuf_16`` of its own, as in release 1.0. In the grade
the buffer takes its clock from the highest net of the branch that lies at
most 0.8 ns ahead of the nearest leaf's parent at ss
(``SRAM_CLOCK_LEAD`` = 0.8), so that a macro is clocked up to 0.8 ns before
the registers that read it. That time comes off the half cycle's read path
and goes to the write, address and enable paths, which are full cycle and
had 2.3 ns to spare in the trial.

Logic changes within the cycle schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No change moves a cycle that a port or a status register shows. Logic is
restructured, computed ahead from registered state, or moved behind a
register where the value is first used at least one cycle later.

Each unit's change, with the class of the trial that it answers:

``jdet_output`` (``res_ready``, +0.14 ns only after repair sized its cone)
  Every register that ``res_ready`` reaches (``res_valid``, ``res_last``,
  ``res_data``, ``frame_signed``, the queue's read pointer and count, the
  late flag and ``frame_sent``) has its next value for ``res_ready`` high and
  for low prepared from registered state, and the port only selects. Both
  values are kept nets, so that synthesis does not fold the hold side back
  into a load enable in front of the select. The word read from ``u_ob``
  enters its queue entry with no logic in front: each of the three entries
  has its own ``jdet_clock_gate``, enabled for the same write as before, and
  the header byte has a register of its own with a header flag per entry.
  At most one header is in the queue at a time, because the next header is
  issued only after the frame's 116 or 145 reads.

``jdet_ctrl`` (control into the estimator, -0.51 ns, -1.45 ns placed)
  The descriptor fields of the burst in processing are copied into
  registers at ``proc_start``. The estimator starts one cycle later, and the
  descriptor in processing does not change until the processing pointer
  moves at the end of the trellis, so the descriptor select leaves the
  estimator's, the tables' and the ACS gates' paths. Each burst buffer's
  read data goes straight into a register of its own (``bb_word``), loaded
  in the cycle after a read of that buffer.

``jdet_estimator`` (estimator, -0.22 ns)
  The input capture register is replaced by ``bb_word``. Stage 6 does the
  shift and saturation and registers the 22-bit result in place of the
  44-bit total, with the shift a one-hot select over the amounts the
  sequencer uses (10 and 15 to 19) and the range check beside it. The
  sample scaling's range test is a bit test, and the training signs go into
  a 5-bit register when the vector is assembled, off the adder path.

``jdet_tables`` (tables, -0.02 ns) and ``jdet_lane`` (lanes, -0.14 ns)
  The interferer tap value is a register, loaded at ``load`` and when the
  tap advances. The wanted multiplier selects on ``loading`` after its two
  lookups instead of before. A lane's error register holds the sign and the
  one's complement, which moves the XOR in front of the register.

``jdet_acs`` (ACS loop, +0.17 ns)
  The loop stays one cycle: the 16-bit Kogge-Stone add of the registered
  path metric and branch metric, the compare beside the add, the select. The
  burst buffer words load in fetch cycles 3 and 4 and the sample is scaled
  in cycle 5 instead of 4, which the base values first read in cycle 9. The
  registers whose enable is the loop's compare (``best``, ``best_index``)
  keep a data enable in synthesis (``CLOCK_GATE_DATA_ENABLE``), because
  behind a gate the compare would have to meet the gate's clock, about 1 ns
  ahead of the registers' own. The pair minima of the per-bit reliability
  (``pair_low``) have the same kind of enable and are gated, which the
  grade's next layout has to time.

``jdet_traceback`` (traceback read, -0.18 ns)
  The 64-bit survivor and metric-difference words go into ``sv_word`` and
  ``md_word`` straight from the macros, at the edge where ``state`` and
  ``members`` used to load. ``members`` and ``subset`` are picked from
  these registers by ``state``, and w_k and r_k taken from ``md_word``, in
  the next cycle,
  and are valid in the same cycle as before. ``state`` takes its next value
  one cycle later than before (flag ``fresh``), which no read depends on,
  because the read address follows the symbol count alone. The writes to the
  output buffer and ``done`` keep their cycles, so PROC is unchanged.

``jdet_intake`` (sample port, +1.02 ns)
  Unchanged. Three forms with the port bits through one select (prepared
  arms for a reserved and a valid header, kit ``mux4`` cells, one flat
  and-or) mapped to 2.4 to 2.6 ns of ideal-clock slack against 3.0 ns for
  the release's six fast levels, because ABC maps the port side for area
  when it sees every input at time zero. The release form stays, and the
  rule of one select is not met on this port (see the review table).

The unit clock gates of the estimator, the tables (five gates), the lanes,
the ACS and the traceback are removed, as the clock structure above says.
The three queue-entry gates of ``jdet_output`` are the only gates that the
RTL instantiates.

Floorplan
~~~~~~~~~

Left to the placer, the registers that ``res_ready`` selects for sat 500 um
from the pin, and the pin's own wire took 0.9 ns of its 2.4 ns. The flow can
keep a unit's cells in a region against the edge of its ports
(``PORT_REGIONS``), but with ``jdet_output`` in a region of 230 x 200 um at
the result pins, global placement diverged (GPL-0305). The grade sets no
region and gives ``res_ready`` a ``buf_8`` at its pin instead
(``PORT_BUFFERS``), which drives that wire, so the neighbour's ``buf_2`` sees
only the pin. After the tree ``res_ready`` then kept +0.38 ns. The die, the core, the macro rows and orientations, the channels, the pin
positions and the power grid are those of release 1.0 and 1.1, built by the
same scripts. The trial showed no read or write path that is long because of
distance: the SRAM address, data and enable paths kept 2.3 ns after the tree
and the other SRAM reads 0.87 ns, and the failing traceback read lost its
time to the nested clock gates and to the select logic, not to the wire from
``u_sv1``. The macros therefore stay where they are. The grade's floorplan
check (``make grade-floorplan``) compares the outline, every signal pin's
layer and shape and the feed points with release 1.1's abstract and sign-off
configuration, and ``make grade-floorplan-spoiled`` shows it failing on a
copy with ``res_valid`` moved.

Synthesis and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A routed path has about 7.4 ns for its logic (the budget table), and
synthesis maps for that (``ABC_DELAY_PS`` = 7400). Mapped for 6.0 ns, which
left every class of the grade's RTL 1.75 ns or more of ideal-clock slack,
the netlist grew to 70,900 cells and 2.02 mm2, and the utilization at the
floorplan rose to 46.9%, past the bound of 46% that holds the growth in the
fixed outline. Mapped for 7.4 ns it had 64,498 cells and 1.97 mm2, and the
utilization was 45.9%. With release 1.2's per-bit reliability it has
69,505 cells and 2.01 mm2, and the utilization is 46.85%, past the bound,
so the grade's placement fails its floorplan check until the grade is
sized again (mapped for 8.5 ns it is still 46.28%). After the tree, the
stage margins are those of release 1.0 scaled by 0.8, the ratio of the
periods, since each covers an estimate error that grows with the length of
the paths. Placement keeps the release's 0.50 ns, because with ideal clocks
it must also cover the derate on the tree's unshared part (about 0.3 ns)
and local skew (flow/jdet100/margins.tcl):

========================== ============ =========
stage                      release 1.0  grade
========================== ============ =========
placement (ideal clocks)   0.50 ns      0.50 ns
after the tree             0.45 ns      0.36 ns
global route               0.70 ns      0.56 ns
routed, repair target      0.66 ns      0.53 ns
hold from the tree on      0.05 ns      0.05 ns
========================== ============ =========

Power
~~~~~

Each SRAM adds 7.5 mW to its own Liberty power, the 6 mW of 80 MHz scaled by
the access rate, for power and IR drop. The macros' Liberty part comes from
the workload's activity at 10 ns, and the run record gives both parts apart.
