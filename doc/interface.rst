JDET interface
==============

This document says what is seen at the ports and registers of ``jdet``,
cycle by cycle where it matters, so that a testbench can check the block from
outside. The detector's function (what the soft bytes are) is in the JDET
specification. A "handshake" on a valid/ready port is a rising clock edge at
which both are high. Cycle k is the clock period that ends with edge k.

Every statement was read against the RTL in rtl/, and each section names
the modules it was read against. Wherever two requests can meet on one
port, register or memory, the outcome is given, or the order is said to be
free. The section "Where requests meet" collects these cases.

Ports
-----

=============== ===== ====== ==================================================
port            dir   width  meaning
=============== ===== ====== ==================================================
clk_core        in    1      core clock, 80 MHz
rst_core_n      in    1      core reset, active low, asynchronous assert
smp_valid       in    1      a sample is offered
smp_first       in    1      the sample is the first of a burst (header valid)
smp_last        in    1      the sample is the last (148th) of a burst
smp_i, smp_q    in    24     sample, two's complement
smp_carrier     in    2      header: carrier 0 to 3
smp_slot        in    3      header: timeslot 0 to 7
smp_mod         in    1      header: 0 for 16QAM, 1 for 32QAM
smp_tsc         in    3      header: wanted user's training sequence code
smp_itsc        in    3      header: interferer's training sequence code
smp_ready       out   1      the block takes the offered sample
res_valid       out   1      a result word is offered
res_last        out   1      the word is the last of its frame
res_data        out   32     result word
res_ready       in    1      the decoder takes the offered word
hclk            in    1      AHB clock, 40 MHz, asynchronous to clk_core
hresetn         in    1      AHB reset, active low, released synchronously to hclk
hsel ... hready in           AHB-Lite slave inputs (haddr is 12 bits)
hreadyout       out   1      AHB-Lite transfer done
hresp           out   1      always OKAY (0)
hrdata          out   32     AHB read data
scan_en         in    1      scan shift enable (0 in functional mode)
test_mode       in    1      test mode (0 in functional mode)
scan_in         in    8      scan chain inputs, chain 7 on hclk
scan_out        out   8      scan chain outputs
=============== ===== ====== ==================================================

All outputs are driven by flops, except ``hresp``, which is tied to OKAY.
``smp_*`` and ``res_*`` belong to ``clk_core``, the AHB ports and
``hresetn`` to ``hclk``. Port timing is in the JDET integration notes.

Read against: ``jdet``.

Sample port
-----------

A burst is exactly 148 samples, with ``smp_first`` on the first and
``smp_last`` on the 148th. The header fields are sampled at the first
sample's handshake and ignored otherwise. ``smp_valid`` may go low between
samples for any number of cycles.

The block takes two samples in three cycles at most, because two 48-bit
samples fill three words of the burst buffer. Let f be the edge of the first
sample's handshake. ``smp_ready`` is then low in the cycles that end with
edges f + 3, f + 6, f + 9 and so on, until the burst ends, so the 148th
sample is taken at edge f + 220 at the earliest.

``smp_ready`` is also held low in these cases, and the offered sample waits:

- No burst is open and either both burst buffers are in use, the three-entry
  descriptor queue is full, or the detector is disabled. A burst buffer is
  in use from its burst's first sample until the trellis has finished with
  it. A descriptor is in use from the first sample until the frame's last
  word has left.
- The next sample is the 148th of the burst and an earlier burst is still
  waiting for, or in, channel estimation, table loading or the trellis.
  This keeps every release deadline, since the burst can then be processed
  at once. At the nominal spacing of 11,540 cycles it never holds the port.

When the cause goes away (a buffer or descriptor is freed, the trellis
finishes), ``smp_ready`` rises within 8 cycles. For example, when the
oldest frame's last word is taken at edge L, a first sample waiting for its
descriptor can be taken at edge L + 3.

A burst takes the core's copy of SCALE and of the soft format (CTRL[1]) as
it stood before the edge of its first sample's handshake and keeps it to
its end. The enable of CTRL acts only on first samples: a burst that is
already open runs to its last sample when the detector is disabled, and
every accepted burst is processed and sent. A first sample inside an open
burst is taken whatever the enable, and starts a new burst. Because ``smp_ready`` is registered, a first sample can still be
taken in the cycle after the core's copy turns the detector off.

While ``rst_core_n`` holds the core in reset, ``smp_ready`` is low.

Framing errors
~~~~~~~~~~~~~~

A burst that breaks the framing is dropped and adds one to the DROPPED
counter, and nothing of it reaches the result port. Up to the error its
samples are taken at the rate of a good burst. Samples discarded after it
are taken under the rule for a first sample (a free burst buffer, a free
descriptor and the detector enabled), because the next one may be a first.

===================================== =========================================
event                                 outcome
===================================== =========================================
``smp_first`` with ``smp_itsc`` equal  reserved header: the burst is dropped and
to ``smp_tsc``                        its samples are discarded up to its last,
                                      or up to the next ``smp_first``, which
                                      starts a new burst
``smp_last`` before the 148th sample  early last: dropped, the port is idle again
148th sample without ``smp_last``     missing last: dropped, later samples are
                                      discarded up to the next ``smp_last`` or
                                      ``smp_first``
``smp_first`` inside an open burst    the open burst is dropped and a new burst
                                      starts with this sample
a sample without ``smp_first`` while  missing first: discarded; the run of such
no burst is open                      samples counts once, at its ``smp_last``
                                      (a run cut short by ``smp_first`` is not
                                      counted)
===================================== =========================================

A sample with both ``smp_first`` and ``smp_last`` is a burst with an early
last. A ``smp_first`` inside an open burst that is itself a reserved header
or carries ``smp_last`` drops two bursts at once, and DROPPED rises by two
in one cycle. DROPPED changes two edges after the handshake of the sample
that causes the drop.

Read against: ``jdet_intake`` (framing, ``smp_ready``) and ``jdet_ctrl``
(buffers, descriptors, enable).

Result port
-----------

Each accepted burst produces one frame: the header word and then the soft
words, all with ``res_valid`` high, ``res_last`` on the final word, in
consecutive cycles while ``res_ready`` is high. A word stays on the port
until the decoder takes it. The frame of a 16QAM burst is 117 words and
that of a 32QAM burst 146 words.

The soft bytes of a frame come in one of two formats, which the burst took
with the rest of its configuration at its first sample (see
"Configuration"). Header bit 7 gives the frame's format. The hard bit and
the 6-bit reliability rel of a label bit are the same in both (JDET
specification, "Bit reliabilities" and "Traceback and soft output"). From
release 1.2, rel of a bit measures how far the best candidate that decides
the other value of the bit lies behind the best one, over every state, and
is 0 where the traced path disagrees with the step's best candidate.
Releases 1.0 and 1.1 take rel from a rival inside the decided state only,
and send most wrong bits at rel 63.

========= ========== ================================= ==========================
format    header [7] soft byte                         examples
========= ========== ================================= ==========================
unsigned  0          bit 7 the hard bit, bit 6 zero,   0x3F (hard 0, rel 63),
                     bits 5:0 rel                      0xBF (hard 1, rel 63),
                                                       0x85 (hard 1, rel 5)
signed    1          two's complement, +rel for a      0x3F (hard 0, rel 63),
                     hard 0 and -rel for a hard 1      0xC1 (hard 1, rel 63),
                                                       0xFB (hard 1, rel 5),
                                                       0x00 (rel 0, either)
========= ========== ================================= ==========================

In the signed format a byte of rel 0 reads 0x00 whatever its hard bit, so
the hard decision of such a bit is not sent. The signed format and header
bit 7 exist from release 1.1, which adds them to the released layout as an
ECO. Release 1.0 reads CTRL[1] as 0, ignores a write to it, and always
sends the unsigned format with header bit 7 at 0. What this document says
about the soft format was read against the release 1.1 RTL, which is
rtl/ with the patch eco/soft_signed.patch applied.

If the last sample's handshake is at edge k, the header's handshake can
first happen at edge k + 11,000, and it does whenever ``res_ready`` is high
and the frame was complete by edge k + 10,996 (PROC at most 10,996). That is
the block's latency of exactly 11,000 cycles, for both modulations. Frames
leave in the order of their bursts.

- A frame complete later (the decoder held an earlier frame) is late. Its
  header is first offered four cycles after the frame is complete, or in
  the cycle after the last word of the frame ahead, whichever is later. The
  late bit is set in its header and LATE rises by one. The late bit is set
  exactly when the header is first offered after edge k + 11,000.
- If ``res_ready`` is low while a word of the frame is offered, the words
  wait. LATE rises by one for that frame and the header's late bit is not
  changed. A frame counts once in LATE however often it waits.

Back-pressure reaches back into the block in steps. The output buffer is
read only as far as a three-word queue ahead of the port allows, and the
traceback of the next burst starts writing the buffer only after the last
word of the frame in it has been read into that queue. A decoder that holds
``res_ready`` low therefore first delays the next frame, which is then
late. Each frame keeps its descriptor until its last word has left, so a
longer hold fills the three descriptors, and the sample port then holds the
next burst's first sample. Nothing is dropped.

While ``rst_core_n`` holds the core in reset, ``res_valid`` is low, and every
burst and frame in the block is lost. ``res_valid`` falls as soon as the
reset is asserted, so a frame can end without ``res_last``, and the decoder
must discard it.

Read against: ``jdet_output`` and ``jdet_ctrl`` (descriptors, due flags).

AHB-Lite slave
--------------

The slave decodes ``haddr[11:2]`` and answers OKAY to every transfer. A
transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high, so
IDLE and BUSY are ignored. ``haddr[1:0]`` are not decoded, so every access
addresses the whole word. Writes take effect only with ``hsize`` = 2 (word),
and a write of another size has no effect. Reads return the whole word for
any ``hsize``. Reads of the hclk registers take no wait state. Reads of the
core's registers take between 2 and 24 wait states (``hreadyout`` low),
while the core answers through a four-phase handshake, and fewer when the
read is abandoned (see "Status reads"). Unmapped addresses
read 0 without wait states and ignore writes. Writes take no wait state.
Writes to read-only registers are ignored.

A read in the data phase of a write to the same hclk register returns the
value being written, because the read data is taken from the register's
next value. BUS_STATUS bits 1 and 2 are status, not written values, and
read as they stood before the edge that ends the address phase (bit 2 with
a write in that data phase).

Registers
~~~~~~~~~

====== ============ ====== ====================================================
offset name         access fields (reset value)
====== ============ ====== ====================================================
0x000  CTRL         rw     [0] enable (0), [1] soft_signed (0):
                           the signed soft format, from release 1.1
0x004  SCALE        rw     [3:0] in_shift (8), [11:8] bm_shift (8),
                           [18:16] so_shift (2)
0x008  BUS_STATUS   ro/w1c [0] read abandoned, sticky, write 1 to clear (0);
                           [1] core in reset, as seen on hclk; [2] refresh
                           in progress
0x00C  ID           ro     0x4A444554
0x040  STATUS       core   [0] enable as the core holds it, [1] busy
                           (a burst in estimation, tables, trellis or
                           traceback, or waiting between tables and trellis;
                           0 while a burst waits between trellis and
                           traceback, so the block is idle only when
                           STATUS[3:2] reads 0), [3:2] descriptors in use,
                           [4] a burst is open at the sample port (0 while
                           samples are discarded)
0x044  FRAMES       core   [15:0] frames whose last word has left
0x048  DROPPED      core   [15:0] bursts dropped for framing or header
0x04C  LATE         core   [15:0] frames late, as above
0x050  PROC         core   [15:0] cycles from the last sample's handshake to
                           the frame complete in the output buffer, for the
                           latest frame; [31:16] the largest since reset.
                           Both fields count modulo 65,536
0x054  ACCEPTED     core   [15:0] bursts taken whole (``smp_last`` on the
                           148th sample); dropped bursts are not counted
====== ============ ====== ====================================================

Fields not listed read 0. The "core" registers live in the clk_core domain
and are cleared by ``rst_core_n``. Counters wrap. BUS_STATUS bit 1 is the
core's reset state through a synchronizer. It rises within three ``hclk``
cycles of ``rst_core_n`` falling, and falls six ``clk_core`` cycles and up
to three ``hclk`` cycles after ``rst_core_n`` rises. Bit 2 is set from the data
phase of a write to CTRL or SCALE, and while the core is in reset, until
the core has acknowledged the refresh that carries the new values.

Configuration
~~~~~~~~~~~~~

CTRL and SCALE live in the hclk domain. The core holds a copy, which a
four-phase request and acknowledge refreshes after every write to either
register. Each refresh carries both registers as they stood at one ``hclk``
edge, so the copy never mixes two writes. A write during a refresh starts
another refresh once the first has finished. The copy changes within 32
``clk_core`` cycles of the end of the write's data phase. A burst takes the
copy into its descriptor at its first sample's handshake (the copy as it
stood before that edge) and uses it to the end, so a write never changes a
burst in progress. The next burst whose first sample comes after the
refresh uses the new values. This holds for the soft format as well: a
frame is sent in the format of its own burst even when CTRL[1] is written
while the frame is in traceback or on the result port, and a frame never
mixes the two formats.

Two writes in a row (SCALE, then CTRL) may reach the core as two refreshes,
and a burst that starts between them uses the first write's values with
the old value of the other register. To give the next burst both values,
write SCALE while the detector is disabled and then enable it.

After a core reset the copy holds its own reset value, with the detector
disabled and the unsigned format, and ``smp_ready`` stays low until the
copy is refreshed from the registers, which also brings back CTRL[1]. That
refresh starts by itself when the core leaves reset and ends within 32
``clk_core`` cycles. ``hclk`` may stop while the core runs, but it must run
while ``rst_core_n`` is low and in the six ``clk_core`` cycles after it
rises. A core reset that ``hclk`` misses leaves the detector disabled
(STATUS[0] at 0 while CTRL[0] reads 1) until CTRL or SCALE is written. An AHB reset alone leaves the core's
copy as it was, and the core goes on with its traffic. The registers return
to their reset values and the copy is refreshed at the next write.

Status reads
~~~~~~~~~~~~

A read of a core register asks the core for a snapshot of that one register,
so the value is consistent even while it counts. The snapshot is taken at
one ``clk_core`` edge, and a counter that changes at that same edge is read
with its value from before the edge. Values lag the ports by a few cycles:

- FRAMES and LATE change one edge after the handshake of the frame's last
  word, DROPPED two edges after the handshake of the sample that causes the
  drop, and ACCEPTED two edges after the handshake of the 148th sample.
- A snapshot taken at the edge where ACCEPTED changes reads STATUS[3:2] one
  less than the descriptors in use, because the burst has left the count
  of open bursts one edge before it enters the queue's count.
- PROC[31:16] follows PROC[15:0] one cycle later, so a snapshot in that
  cycle can read a latest time above the largest.

If the core is in reset, or enters reset before it answers, the read ends
within 8 ``hclk`` cycles with data 0, and BUS_STATUS bit 0 is set. This also
holds for a read while BUS_STATUS bit 1 is still high after the core has
left reset. A read that meets a core reset just after the core answered
returns the snapshot, which the reset does not change. A read that follows
an abandoned one waits until the core has withdrawn the old request, and
then takes a fresh snapshot.

Read against: ``jdet_ahb`` (registers, both handshakes) and ``jdet_ctrl``
(status and counters).

Resets
------

Each domain has its own reset, asserted asynchronously. ``rst_core_n`` is
released through a two-flop synchronizer (the raw pin in test mode), so the
core flops leave reset two ``clk_core`` edges after the pin rises.
``hresetn`` is released synchronously to ``hclk`` by the AHB system and goes
straight to the hclk flops. No port accepts a transfer while the logic
behind it is in reset: the sample port's ``smp_ready`` is low, the result
port's ``res_valid`` is low, and a read of a core register is answered as
abandoned.

=========================================== ====================================
case                                        outcome
=========================================== ====================================
``rst_core_n`` low                          ``smp_ready`` and ``res_valid`` low;
                                            bursts, frames, counters and the
                                            core's copy of the configuration
                                            cleared; AHB keeps working and
                                            status reads end as abandoned
``rst_core_n`` during a burst or a frame    the burst is lost, and ``res_valid``
                                            falls at once, possibly inside a
                                            frame (no ``res_last``)
first cycle after ``rst_core_n`` rises      a sample offered waits (the detector
                                            is disabled) until the refresh ends
                                            within 32 ``clk_core`` cycles, and a
                                            status read ends as abandoned while
                                            BUS_STATUS bit 1 is high
``hresetn`` low                             ``hreadyout`` high, ``hresp`` OKAY,
                                            registers at reset values; the core
                                            keeps its copy and its traffic
``hresetn`` during a wait-stated read       the transfer ends with the reset, and
                                            the core finishes its side of the
                                            handshake by itself
first cycle after ``hresetn`` rises         an AHB transfer is taken normally
                                            (no synchronizer delays the slave),
                                            and a core read may take up to 3 more
                                            wait states while the slave waits
                                            for the core's acknowledge to show
core reset during a configuration refresh   the copy is cleared, then refreshed
                                            with the registers' values
AHB reset during a configuration refresh    the copy is the old or the new
                                            value, never a mixture
core reset during a status read             read ends as abandoned, data 0, or
                                            with the snapshot if the core had
                                            already answered
core reset that ``hclk`` misses (``hclk``    no refresh starts, and the detector
stopped while ``rst_core_n`` is low or in   stays disabled (STATUS[0] 0 while
the six ``clk_core`` cycles after it rises) CTRL[0] reads 1) until CTRL or SCALE
                                            is written
AHB write in the cycle a burst takes its    the burst uses the copy from before
descriptor                                  the write
=========================================== ====================================

Read against: ``jdet_reset_sync``, ``jdet_sync``, ``jdet_ahb``,
``jdet_intake`` and ``jdet_output``.

Where requests meet
-------------------

The cases above, and the others where two requests can meet, in one table.
"Same edge" means both arrive at one clock edge of the domain named.

=========================================== ===========================================
meeting                                     outcome
=========================================== ===========================================
AHB write to CTRL or SCALE while the core   the core copies the holding register, which
takes its copy                              does not change during a refresh, and the
                                            write starts another refresh afterwards
core's copy changing and a first sample's   the burst takes the old copy
handshake, same ``clk_core`` edge
write of CTRL[1] while a frame is in        the frame keeps the format of its burst,
traceback or on the result port             and the next burst whose first sample
                                            follows the refresh takes the new one
write to BUS_STATUS bit 0 and an abandoned  the bit stays set (the abandon wins)
read, same ``hclk`` edge
read of an hclk register in the data phase  the read returns the written value
of a write to it
status read while its counter changes       the snapshot holds the value from before
                                            that ``clk_core`` edge
two status reads in a row                   each gets its own snapshot, and the second
                                            waits for the first handshake to return to
                                            zero
first sample while the descriptor queue is  ``smp_ready`` is low, and the sample waits
full or no buffer is free                   until a frame has left or a trellis has
                                            finished
148th sample while an earlier burst is not  ``smp_ready`` low until that burst's trellis
through its trellis                         ends
two drops in one cycle                      DROPPED rises by two
frame sent and late in one cycle            FRAMES and LATE both rise by one
result back-pressure while the output       reads stop while the queue is full, and the
buffer is read                              next traceback waits for the last read, not
                                            for the last handshake
``rst_core_n`` while ``hclk`` runs          the AHB side answers core reads as abandoned
                                            and refreshes the copy afterwards (see
                                            "Resets")
``hresetn`` while ``clk_core`` runs         the core keeps its copy and its traffic
                                            (see "Resets")
=========================================== ===========================================

Inside the block, four resources have more than one user. None of them is
visible at the ports except through the timing above, and their order is
fixed by the sequencing, as below.

================================ ================================= =============================================
resource                         requesters                        order
================================ ================================= =============================================
burst buffers ``u_bb0``,         intake writes, estimator and      The intake writes only the buffer that no
``u_bb1``                        trellis read                      processing owns, and processing starts only
                                                                   after the burst's last word is written.
                                                                   Estimation and trellis run one after the
                                                                   other, never together.
survivor and metric-difference   trellis writes once a step,       The trellis write wins and the traceback read
banks ``u_sv0``, ``u_sv1``,      traceback reads                   waits one cycle. The two never meet on one
``u_md0``, ``u_md1``                                               address, since address bit 7 is the burst's
                                                                   sequence parity and the trellis of the burst
                                                                   after next waits until this traceback ends.
output buffer ``u_ob``           traceback writes, output stage    The traceback of a burst starts only after
                                 reads                             the last read of the frame ahead, and a
                                                                   frame is read only once its traceback is done.
hypothesis tables                table load, trellis lookups       The next burst's estimation and table load
                                                                   start only when the trellis has finished.
================================ ================================= =============================================

Read against: ``jdet``, ``jdet_ctrl``, ``jdet_intake``, ``jdet_traceback``
and ``jdet_output``.

Scan
----

In shift mode (``scan_en`` and ``test_mode`` high) the flops form eight
chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
``clk_core`` flops and chain 7 the ``hclk`` flops. Synchronizer flops are in
no chain. The chains are stitched in the layout, so in the RTL ``scan_out``
is 0. Chain lengths and the test protocol are in the JDET integration notes.

Read against: ``jdet`` and ``jdet_clock_gate``.
