JDET interface
==============

This document says what is seen at the ports and registers of ``jdet``,
cycle by cycle where it matters, so that a testbench can check the block from
outside. The detector's function (what the soft bytes are) is in the JDET
specification. A "handshake" on a valid/ready port is a rising clock edge at
which both are high. Cycle k is the clock period that ends with edge k.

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
``smp_*`` and ``res_*`` belong to
``clk_core``, the AHB ports and ``hresetn`` to ``hclk``.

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
finishes), ``smp_ready`` rises within 8 cycles.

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
to ``smp_tsc``                        its samples are discarded up to its last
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
last.

Result port
-----------

Each accepted burst produces one frame: the header word and then the soft
words, all with ``res_valid`` high, ``res_last`` on the final word, in
consecutive cycles while ``res_ready`` is high. A word stays on the port
until the decoder takes it. The frame of a 16QAM burst is 117 words and
that of a 32QAM burst 146 words.

If the last sample's handshake is at edge k, the header's handshake can
first happen at edge k + 11,000, and it does whenever the frame is complete
and ``res_ready`` is high. That is the block's latency of exactly 11,000
cycles, for both modulations. Frames leave in the order of their bursts.

- If the frame is not complete at its release cycle (the decoder held an
  earlier frame), it is sent as soon as it is complete, with the late bit set
  in its header, and LATE rises by one. The late bit is set exactly when the
  header is first offered after edge k + 11,000.
- If ``res_ready`` is low at the release or during the frame, the words wait.
  LATE rises by one for that frame and the header's late bit is not changed.

While ``rst_core_n`` holds the core in reset, ``res_valid`` is low, and every
burst and frame in the block is lost.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]``, takes word transfers (``hsize`` = 2) and
answers OKAY to every transfer. A write of another size has no effect. Reads
of the hclk registers take no wait state. Reads of the core's status take
between 2 and 24 wait states (``hreadyout`` low), while the core answers
through a four-phase handshake. Unmapped addresses read 0 and ignore writes.

Registers
~~~~~~~~~

====== ============ ====== ====================================================
offset name         access fields (reset value)
====== ============ ====== ====================================================
0x000  CTRL         rw     [0] enable (0)
0x004  SCALE        rw     [3:0] in_shift (8), [11:8] bm_shift (8),
                           [18:16] so_shift (2)
0x008  BUS_STATUS   ro/w1c [0] read abandoned, sticky, write 1 to clear (0);
                           [1] core in reset; [2] refresh in progress
0x00C  ID           ro     0x4A444554
0x040  STATUS       core   [0] enable as the core holds it, [1] busy
                           (a burst in estimation, tables, trellis or
                           traceback), [3:2] descriptors in use, [4] a burst
                           is open at the sample port
0x044  FRAMES       core   [15:0] frames whose last word has left
0x048  DROPPED      core   [15:0] bursts dropped for framing or header
0x04C  LATE         core   [15:0] frames late, as above
0x050  PROC         core   [15:0] cycles from the last sample's handshake to
                           the frame complete in the output buffer, for the
                           latest frame; [31:16] the largest since reset
0x054  ACCEPTED     core   [15:0] bursts whose last sample was taken
====== ============ ====== ====================================================

Fields not listed read 0. The "core" registers live in the clk_core domain
and are cleared by ``rst_core_n``. Counters wrap.

Configuration
~~~~~~~~~~~~~

CTRL and SCALE live in the hclk domain. The core holds a copy, which a
four-phase request and acknowledge refreshes after every write to either
register. The copy changes within 32 ``clk_core`` cycles of the end of the
write's data phase. A burst takes the copy into its descriptor at its first
sample's handshake (the copy as it stood before that edge) and uses it to the
end, so a write never changes a burst in progress. The next burst whose first
sample comes after the refresh uses the new values.

After a core reset the copy holds the reset values, so the detector is
disabled and ``smp_ready`` stays low until the copy is refreshed from the
registers, which starts by itself when the core leaves reset and ends within
32 ``clk_core`` cycles. An AHB reset alone leaves the core's copy as it was,
and the core goes on with its traffic. The registers return to their reset
values and the copy is refreshed at the next write.

Status reads
~~~~~~~~~~~~

A read of a core register asks the core for a snapshot of that one register,
so the value is consistent even while it counts. If the core is in reset, or
enters reset before it answers, the read ends within 8 ``hclk`` cycles with
data 0, and BUS_STATUS bit 0 is set.

Resets
------

Each domain has its own reset, asserted asynchronously. ``rst_core_n`` is
released through a two-flop synchronizer (the raw pin in test mode).
``hresetn`` is released synchronously to ``hclk`` by the AHB system and goes
straight to the hclk flops.

=========================================== ====================================
case                                        outcome
=========================================== ====================================
``rst_core_n`` low                          ``smp_ready`` and ``res_valid`` low;
                                            bursts, frames, counters and the
                                            core's copy of the configuration
                                            cleared; AHB keeps working and
                                            status reads end as abandoned
first cycle after ``rst_core_n`` rises      a sample offered waits (the detector
                                            is disabled) until the refresh ends
``hresetn`` low                             ``hreadyout`` high, ``hresp`` OKAY,
                                            registers at reset values; the core
                                            keeps its copy and its traffic
first cycle after ``hresetn`` rises         an AHB transfer is taken normally
                                            (no synchronizer delays the slave)
core reset during a configuration refresh   the copy is cleared, then refreshed
                                            with the registers' values
AHB reset during a configuration refresh    the copy is the old or the new
                                            value, never a mixture
core reset during a status read             read ends as abandoned, data 0
AHB write in the cycle a burst takes its    the burst uses the copy from before
descriptor                                  the write
=========================================== ====================================

Scan
----

In shift mode (``scan_en`` and ``test_mode`` high) the flops form eight
chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
``clk_core`` flops and chain 7 the ``hclk`` flops. Synchronizer flops are in
no chain. The chains are stitched in the layout, so in the RTL ``scan_out``
is 0.
