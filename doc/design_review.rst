Design review
=============

The plan was reviewed before design work by readers who had only the
customer's requirements and the plan. They worked concrete cases through it
and reported faults that they could show. Every finding below changed the
plan, and each has a testbench run or a flow run that covers it. Runs named
``test=...`` are the runs of the top-level testbench (tb/jdet_tb.sv).

+------+----------------------------------+----------+------------------------------------+------------------------------------+
| id   | failing case                     | severity | fix                                | covered by                         |
+======+==================================+==========+====================================+====================================+
| DR-1 | 32QAM at 8 lanes: a symbol takes | high     | The two half-bursts run outward    | ``test=mod32`` and                 |
|      | 64 + L cycles because decision   |          | from the training sequence and     | ``test=workload``: every latency   |
|      | feedback waits for the lane      |          | alternate step by step, so each    | exactly 11,000 with no late flag,  |
|      | pipeline to drain; 148 x 4 extra |          | half has the other's step time to  | and the PROC register read back    |
|      | cycles overrun the 11,000-cycle  |          | turn its decisions round (trellis  | against the cycle budget           |
|      | release by about 114 cycles.     |          | 2 x 61 x 64 cycles).               |                                    |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-2 | Bursts offered as early as       | high     | Three-entry descriptor queue with  | ``test=bunched``: mixed            |
|      | allowed leave several releases   |          | a release cycle per burst;         | modulations, every latency exactly |
|      | pending; one restarted counter   |          | ``jdet_output`` releases the head  | 11,000                             |
|      | loses the earlier ones.          |          | frame at its own cycle.            |                                    |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-3 | Three 16QAM bursts back to back  | medium   | ``smp_ready`` low at ``smp_first`` | ``test=bunched``: every frame      |
|      | overwrite a burst buffer before  |          | while no buffer is free; a buffer  | checked word for word against the  |
|      | its trellis has read it.         |          | frees only when its trellis ends.  | reference model                    |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-4 | One sample a cycle gives 222     | medium   | ``smp_ready`` low one cycle in     | ``test=backpressure``: valid held  |
|      | words in 148 cycles through one  |          | three during a burst, so a burst   | high through whole bursts, and     |
|      | write port; 74 words are lost.   |          | takes at least 222 cycles.         | random valid gaps                  |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-5 | A scaling write during a burst   | medium   | Each burst copies the              | ``test=config``: the written burst |
|      | changes the trellis halfway      |          | configuration into its descriptor  | keeps the old scaling, the next    |
|      | through.                         |          | at ``smp_first``.                  | one uses the new                   |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-6 | A synchronizer on ``hresetn``    | high     | ``hresetn`` drives the hclk flops  | ``test=reset_ahb`` and             |
|      | loses the first AHB transfer     |          | directly and is timed as an AHB    | ``test=reset_core``: an access in  |
|      | after reset.                     |          | input (11 ns).                     | the first cycle after each reset   |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-7 | A reset or a write changes       | medium   | Holding registers without reset on | ``test=reset_core`` and            |
|      | handshake data while the other   |          | the sending side; a status read    | ``test=reset_ahb``: resets during  |
|      | side samples it.                 |          | that meets a core reset ends with  | a refresh and a status read; the   |
|      |                                  |          | a status bit.                      | crossings check of sign-off        |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-8 | 9 to 11 lanes give no shorter    | medium   | ``LANES`` is 8 or 12 only.         | the cell count at first synthesis  |
|      | schedule.                        |          |                                    | and the cycles the bench measures  |
|      |                                  |          |                                    | (runs/ record of the trial         |
|      |                                  |          |                                    | netlist)                           |
+------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-9 | The ACS loop leaves about 0.2 ns | medium   | The predecessor metric is          | placed timing at ss_100C_1v60 with |
|      | at the slow corner with an 8:1   |          | registered a step ahead, so the    | scan flops, clock gates, OCV and   |
|      | select and 800 um of wire in it. |          | loop holds only the add, compare   | uncertainty; the ACS path's slack  |
|      |                                  |          | and select of registered operands. | is in the run record               |
+------+----------------------------------+----------+------------------------------------+------------------------------------+

Changes after the review
------------------------

The reference model found one fault in the plan after the review. The
changed plan was worked through the same way, with the cases below.

+-------+----------------------------------+----------+------------------------------------+------------------------------------+
| id    | failing case                     | severity | fix                                | covered by                         |
+=======+==================================+==========+====================================+====================================+
| DR-10 | The left half ran backward from  | high     | Both halves run forward: the left  | ``make model-test`` (symbol error  |
|       | the training sequence with the   |          | half from the leading tail over    | rate of the model on both halves), |
|       | taps reversed, so each new       |          | n = 3 to 63, ending on known       | and ``test=mod16``,                |
|       | symbol met only the weakest tap  |          | training symbols, the right half   | ``test=mod32``: frames checked     |
|       | h4. Over 100 bursts at 30 dB the |          | as before. Alternation, schedule   | word for word                      |
|       | model misdecoded 82% (16QAM)     |          | and cycle budget are unchanged.    |                                    |
|       | and 93% (32QAM) of left-half     |          |                                    |                                    |
|       | symbols, against under 1% on the |          |                                    |                                    |
|       | right half.                      |          |                                    |                                    |
+-------+----------------------------------+----------+------------------------------------+------------------------------------+

Second reading
--------------

A second reading of the plan worked further cases through it. DR-11 and
DR-13 needed no change, because an earlier fix or a rule of the interface
already covered them.

+-------+----------------------------------+----------+------------------------------------+------------------------------------+
| id    | failing case                     | severity | fix                                | covered by                         |
+=======+==================================+==========+====================================+====================================+
| DR-11 | The left half, run backward from | high     | Already fixed by DR-10, since both | as DR-10                           |
|       | the training sequence, decides   |          | halves now run forward.            |                                    |
|       | symbols before they are          |          |                                    |                                    |
|       | observed. With the channel h =   |          |                                    |                                    |
|       | (1, 0, 0, 0, 0), symbol x60 has  |          |                                    |                                    |
|       | weight zero at the first         |          |                                    |                                    |
|       | backward step.                   |          |                                    |                                    |
+-------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-12 | One metric difference per state  | high     | Each state keeps its best rival    | ``make model-test`` (directed      |
|       | cannot give a reliability for    |          | with a different symbol (member)   | per-bit cases), and                |
|       | each bit. The runner-up's symbol |          | and stores the rival's member      | ``test=mod16``, ``test=mod32``:    |
|       | is not kept, so a runner-up that |          | beside a 6-bit reliability. The    | frames checked word for word       |
|       | differs from the winner only in  |          | reliability is applied only to the |                                    |
|       | the last label bit and one that  |          | label bits in which winner and     |                                    |
|       | differs only in the first leave  |          | rival differ, and the other bits   |                                    |
|       | the same stored data.            |          | get 63.                            |                                    |
+-------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-13 | Three descriptors and 16QAM      | high     | No change. The interface already   | ``test=bunched16`` (the fourth     |
|       | bursts offered as early as the   |          | holds ``smp_ready`` low at a first | burst waits for the first frame,   |
|       | port allows. When the second     |          | sample while the three-entry       | three descriptors in use, every    |
|       | burst's trellis ends, about      |          | descriptor queue is full, so the   | frame right at exactly 11,000      |
|       | 9,600 cycles after the first     |          | fourth burst waits for the first   | cycles), and the descriptor count  |
|       | burst's last sample, its buffer  |          | frame to leave.                    | checked at every first sample of   |
|       | is free while the first frame    |          |                                    | every run                          |
|       | still waits for its release at   |          |                                    |                                    |
|       | 11,000. A rule on buffers alone  |          |                                    |                                    |
|       | takes a fourth first sample      |          |                                    |                                    |
|       | there, with three bursts in the  |          |                                    |                                    |
|       | block, and a header,             |          |                                    |                                    |
|       | configuration or release cycle   |          |                                    |                                    |
|       | is overwritten.                  |          |                                    |                                    |
+-------+----------------------------------+----------+------------------------------------+------------------------------------+
