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

Per-bit reliability
-------------------

Release 1.2 replaces the per-state rival of DR-12, which does not reach the
errors that really happen (DR-R1). Its design, the sections "Bit
reliabilities" and "Traceback and soft output" of the specification with
the planned RTL, was read by one reviewer who had only the customer's
requirements and that plan. The plan then kept five rivals per state, one
for each label bit. The reviewer checked that update against a direct
search over 20,000 random steps with heavy ties and saturated metrics, the
example's bytes, the storage widths and the read schedule of both bursts,
and found them sound. The findings DR-R2 to DR-R7 led to the pair design
that release 1.2 carries, which had no second review. The model's tests
check its arithmetic against a direct search, and the bench checks its
frames word for word.

+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| id     | failing case                     | severity | fix                                | covered by                         |
+========+==================================+==========+====================================+====================================+
| DR-R1  | A 16QAM symbol sent as -1-1j and | high     | Release 1.2: each bit's            | test=mod16 and test=mod32 on the   |
|        | decided as its nearest neighbour |          | reliability follows the best       | 1.2 bench: noisy16 and noisy32     |
|        | -1-3j: the neighbour lies in     |          | candidate of the step that decides | frames word for word and at most   |
|        | another subset, so in another    |          | the other value of that bit, over  | 1% of the bits at 63 wrong (both   |
|        | state, and is never the decided  |          | every state (w_k, r_k in the       | fail on release 1.1);              |
|        | state's rival. The flipped bit   |          | metric-difference word).           | model/reliability.py over 40       |
|        | leaves at 63, as do 18 of 24     |          |                                    | bursts                             |
|        | wrong bits of one 16 dB burst.   |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-R2  | A first plan wrote each step's   | high     | The step's values are taken at     | test=bunched (mixed.hex: 32QAM     |
|        | bank word 18 cycles after        |          | capture through a compare over the | bursts followed by 16QAM ones,     |
|        | capture. The last step's write   |          | four lane pairs and the word is    | back to back) and test=workload,   |
|        | then came after done, when       |          | formed in the write cycle, so the  | every frame checked against the    |
|        | jdet_ctrl has moved to the next  |          | write, done and the clock gate     | model                              |
|        | descriptor, so a 32QAM burst     |          | keep release 1.1's timing.         |                                    |
|        | followed by a 16QAM one wrote    |          |                                    |                                    |
|        | its right t = 60 survivors with  |          |                                    |                                    |
|        | the wrong modulation and changed |          |                                    |                                    |
|        | decisions at n = 143 and 144.    |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-R3  | Five 16-bit rivals per state,    | medium   | Each pair of lanes shares one      | check-floorplan in make            |
|        | their capture copies and a       |          | label per cycle, so one set of     | reliability-place (CI)             |
|        | second pass grew u_acs from      |          | 13-bit minima per pair (520 flops) |                                    |
|        | 106,883 to 179,244 um2, and the  |          | and one of step values (130)       |                                    |
|        | floorplan reached 46.52% of the  |          | replace them: 45.77%.              |                                    |
|        | fixed core against the check's   |          |                                    |                                    |
|        | 46%.                             |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-R4  | The 1% figure on ten bursts is a | medium   | The figure is stated for one       | model/reliability.py (exit         |
|        | draw: 6 of 80 seeded groups of   |          | channel, the reset SCALE and 40    | status); the bench's count of bits |
|        | ten 32QAM bursts exceed 1% while |          | fixed bursts per modulation; the   | at 63                              |
|        | the long-run share is 0.5%, and  |          | script and the bench fail when no  |                                    |
|        | at so_shift 3 or more no bit     |          | bit is at 63. The bench's six      |                                    |
|        | reaches 63, so any rule passes.  |          | bursts a modulation are a          |                                    |
|        |                                  |          | regression check on fixed data,    |                                    |
|        |                                  |          | not a measurement.                 |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-R5  | With the late write of DR-R2     | low      | No late write (DR-R2).             | test=drops and test=reset_core:    |
|        | taking a read cycle, every 16QAM |          |                                    | 16QAM PROC 4,939; test=mod32 and   |
|        | traceback ended one cycle later, |          |                                    | test=workload: 8,958               |
|        | so PROC moved.                   |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-R6  | In 16QAM no candidate differs in | low      | Byte 4 is written as zero in       | make model-test (word layout); the |
|        | bit 4, so the reduction gave r_4 |          | 16QAM.                             | byte is not visible at the ports   |
|        | = 63 and metric byte 4 read 0x3F |          |                                    |                                    |
|        | where the format says zero.      |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-R7  | Five compares per state beside   | low      | The best loop is release 1.1's.    | Sign-off setup at ss on the        |
|        | the ACS loop: take drives 102    |          | The pair minima hang off the       | release 1.2 layout                 |
|        | register loads in place of 41    |          | lanes' sums, and the pair's        |                                    |
|        | and the broadcast metric's top   |          | smaller candidate is picked by the |                                    |
|        | bit 119 inputs, costing 0.74 to  |          | two 12-bit branch metrics, since   |                                    |
|        | 1.70 ns of the loop's slack in   |          | both lanes add the same            |                                    |
|        | unit synthesis.                  |          | predecessor metric.                |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+

100 MHz grade
-------------

The grade's plan had its own review (DR-G1 to DR-G5). The grade's design,
the section "100 MHz grade" of the specification, was then read by one
reviewer who had only the customer's requirements and that section and
recomputed its budgets at 10 ns (DR-G6 to DR-G13). Budgets that the reviewer
recomputed and found sound: the port rooms (2.4 and 3.6 ns), the output
rooms, the half-cycle read (4.2 ns with the lead, 3.4 ns without), the
insertion plan (3.2 to 3.3 ns), the SRAM write paths after the lead (about
1.5 ns), port hold through one select, and the scaled margins.

+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| id     | failing case                     | severity | fix                                | covered by                         |
+========+==================================+==========+====================================+====================================+
| DR-G1  | A port path keeps its absolute   | high     | Port classes in the trial profile. | Run record "100 MHz trial profile" |
|        | budget and loses the whole 2.5   |          | Every register that res_ready      | (+0.14 and +1.02 ns after the tree |
|        | ns: res_ready into the output    |          | reaches selects between next       | at 10 ns) and the grade's routed   |
|        | queue went from +1.55 to about   |          | values prepared from registered    | run per class; the bench of release|
|        | -0.95 ns and smp_itsc through    |          | state. The sample port keeps the   | 1.2 on the grade's RTL             |
|        | the header check from +2.21 to   |          | release's six-level form, which    |                                    |
|        | about -0.29 ns (plan estimates   |          | mapped faster than three one-      |                                    |
|        | for the routed block).           |          | select forms (2.4 to 2.6 against   |                                    |
|        |                                  |          | 3.0 ns of ideal slack): the one-   |                                    |
|        |                                  |          | select rule is not met there.      |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G2  | Port budgets count from the      | medium   | The grade is a drop-in for the     | make grade-floorplan (outline, 207 |
|        | block's mean clock arrival. A    |          | floorplan only. The integration    | pins, feed points against release  |
|        | grade with a 4.0 ns tree moves   |          | notes give its own mean and        | 1.1) and make grade-floorplan-     |
|        | it by about 1.8 ns at ss, so a   |          | reference arrivals per corner.     | spoiled (fails on res_valid        |
|        | chip balanced to release 1.1     |          |                                    | moved); the integration notes'     |
|        | loses hold at the decoder.       |          |                                    | clock table from the grade's block |
|        |                                  |          |                                    | report                             |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G3  | A first draft sold the grade as  | high     | Same four carriers, same ports and | The bench of release 1.2; no       |
|        | a five-carrier part, which the   |          | frame format.                      | carrier code is added              |
|        | two-bit carrier field cannot     |          |                                    |                                    |
|        | name.                            |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G4  | The limits plan 120,000 cells    | low      | Not adopted: both follow twice the | make grade-place runs check-       |
|        | against 76,000 for jdet.         |          | level's estimate, and the          | floorplan on the grade             |
|        |                                  |          | floorplan check holds utilization. |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G5  | SRAM power was scaled from an    | low      | Not adopted: only the added 6 mW   | The grade's power figures, Liberty |
|        | assumption: 7.5 mW each is added |          | is scaled; the Liberty part        | and added parts apart, in its run  |
|        | on top of the macros' own        |          | follows the workload at 10 ns.     | record                             |
|        | Liberty power.                   |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G6  | A path mapped to 8.0 ns keeps 10 | high     | Synthesis maps for 7.4 ns, the     | Sign-off setup at ss; make check-  |
|        | - 0.375 - 0.45 - 8.0 x 1.05 -    |          | routed room for logic (6.0 ns gave | margins on the grade's final run   |
|        | 0.53 = 0.245 ns before the       |          | more slack but 2% more of the core |                                    |
|        | derate on about 3 ns of unshared |          | than the utilization bound         |                                    |
|        | clock (0.27 to 0.34 ns), so it   |          | allows); placement keeps 0.50 ns   |                                    |
|        | misses the routed repair target. |          | for the clock derate and local     |                                    |
|        |                                  |          | skew; a routed row in the budget   |                                    |
|        |                                  |          | table.                             |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G7  | A port register may sit anywhere | medium   | The cells of jdet_output sit in a  | Sign-off's port-register check,    |
|        | in the 1.0 ns spread, which eats |          | region at the east pins, which the | the res_ready class of the grade's |
|        | res_ready's room.                |          | tree of run jdet100-p4 showed was  | routed run and its block report    |
|        |                                  |          | needed (res_ready 0.40 ns short,   |                                    |
|        |                                  |          | 0.9 ns of it in the pin's wire).   |                                    |
|        |                                  |          | Where the tree builder puts a      |                                    |
|        |                                  |          | delay chain in front of the        |                                    |
|        |                                  |          | ungated registers the tree stage   |                                    |
|        |                                  |          | shortens it to 0.2 ns ahead of the |                                    |
|        |                                  |          | mean, and sign-off bounds every    |                                    |
|        |                                  |          | port register's offset.            |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G8  | With the unit gates folded, a    | medium   | The loop's registers (best,        | The grade's synthesis log and the  |
|        | 16-bit ACS register with the     |          | best_index, rival, rival_member)   | ACS class of the grade's profile   |
|        | compare as its enable gets an    |          | keep a data enable:                | at placement and after routing     |
|        | inferred gate, and the compare   |          | CLOCK_GATE_DATA_ENABLE in          |                                    |
|        | must meet the gate's clock,      |          | synthesis, which asserts that it   |                                    |
|        | about 1 ns ahead of the          |          | selects registers.                 |                                    |
|        | registers'.                      |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G9  | Removing unit gates lets buffers | medium   | Not adopted: nested gates were the | Sign-off power from the workload   |
|        | above the inferred gates toggle  |          | trial's largest cause (161 delay   | at 10 ns against release 1.1 in    |
|        | in idle units, and registers in  |          | buffers, 1.3 ns of skew). Every    | the grade's run record, and sign-  |
|        | groups under eight lose gating.  |          | inferred gate's enable carries the | off's IR drop                      |
|        |                                  |          | unit enable, so idle units stay    |                                    |
|        |                                  |          | gated below the tree.              |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G10 | A read issued one cycle earlier  | medium   | No read moves: the raw registers   | test=mod16, test=mod32 and         |
|        | for the raw word register may    |          | load at the edge where state and   | test=bunched: every frame checked  |
|        | meet the write of the same word. |          | members loaded, and the select     | against the model                  |
|        |                                  |          | moves after them.                  |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G11 | A descriptor field written in    | medium   | The copy loads at proc_start,      | test=bunched, test=bunched16 and   |
|        | the cycle in which the           |          | after the burst's last sample has  | test=config: back-to-back bursts   |
|        | processing pointer moves reaches |          | committed its descriptor, and the  | of both modulations with every     |
|        | the copy late.                   |          | descriptor in processing does not  | frame checked                      |
|        |                                  |          | change until the trellis ends.     |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G12 | The SRAM clock lead is measured  | low      | No change: the SRAM buffer takes   | The grade's block report (SRAM and |
|        | at the leaf's parent net, so the |          | the place of a leaf buffer, so the | register clock pins at each        |
|        | lead at the pin may differ from  |          | lead at its pin is the lead        | corner) and sign-off hold at ff    |
|        | 0.8 ns.                          |          | between the nets; the block report |                                    |
|        |                                  |          | gives the SRAM pins' arrivals      |                                    |
|        |                                  |          | beside the registers'.             |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
| DR-G13 | At real-time burst rate the      | low      | Not adopted: 7.5 mW is the         | Sign-off power and IR drop with    |
|        | SRAMs are accessed no more often |          | specification's locked figure and  | 7.5 mW per SRAM                    |
|        | per second than at 80 MHz, so    |          | bounds the power from above.       |                                    |
|        | 7.5 mW each overstates their     |          |                                    |                                    |
|        | power by a quarter.              |          |                                    |                                    |
+--------+----------------------------------+----------+------------------------------------+------------------------------------+
