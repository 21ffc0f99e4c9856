# JDET

JDET is the uplink joint detector of a four-carrier GSM/EDGE small-cell baseband chip. It takes
EGPRS2 16QAM and 32QAM bursts from the derotator, estimates the channels of the wanted user and
of one GMSK co-channel interferer over the training sequence, runs a joint 8-state trellis over
both halves of the burst on eight lanes, and hands hard decisions with a 6-bit reliability for
each bit to the channel decoder exactly 11,000 core cycles after the burst's last sample. It is
one flat block in sky130 (sky130_fd_sc_hd and seven sky130_sram_1kbyte_1rw1r_32x256_8 macros)
at 80 MHz, with an AHB-Lite slave on a 40 MHz bus clock. The block has no hierarchy in the
layout: `jdet` is the only level, so there is no timing across levels to script.

Release 1.2.2 (`jdet-reliability`) is the release to take. A bit's reliability there is how far
the best candidate of the trellis step that decides the other value of that bit, through any
state, lies behind the step's best (specification, "Bit reliabilities"). Releases 1.0 and 1.1 keep one rival inside the
decided state and send most wrong bits at reliability 63, and they keep that fault. Release 1.2.2
is release 1.2's sources laid out again, and release 1.0.3 release 1.0's, by a flow that mends
the clock nets to the SDC's 0.6 ns clock-path slew, buffers at global route the nets that its
guides put near the antenna rule, and judges antennas on the GDS with the SRAMs' and cells' own
metal. The layouts of releases 1.0 and 1.2 break both rules, which sign-off does not report,
and release 1.1's, an ECO on release 1.0's, was not measured (section "Releases 1.0.3 and
1.2.2"). A 100 MHz
grade, `jdet100`, is in work as release 2.0 and is not signed off (section "Release 2.0 in
work").

<img src="runs/layout.png" width="480" alt="routed layout of release 1.2.2">

## Targets and results

Figures are sign-off's, from the run `rel-1.2.2` (run record "Antenna buffers at global route"
in runs/): `make reliability-layout` at eight threads with the flow of commit 01af53e, which
started at global route from the clock tree of `rel-1.2.1`, whose synthesis and placement came
from `base-1.2`, a clean clone of cf62e16 built at eight threads, all with the same stage hashes.
It was not built from a clean clone of 01af53e. The views were committed at e8e5d53, and the own
checks ran beside `signoff run signoff/jdet-reliability.toml -j 6 --record` (figures in
runs/signoff.csv). The verdict is **SIGNOFF PASS**: `SIGNOFF PASS jdet-reliability: 30 passed;
not applicable: frozen, levels, faults, record`. The same build judged with `--release` at
commit 90609f7, against the recorded figures, gives `SIGNOFF PASS jdet-reliability: 31 passed;
not applicable: frozen, levels, faults`.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60, 0.375 ns uncertainty, 5% OCV | setup slack +0.747 ns at ss, +3.03 at tt, +3.94 at ff | met |
| hold | not negative at any corner, 0.05 ns uncertainty | +0.051 ns at ff, +0.091 at tt, +0.228 at ss | met |
| scan shift | 50 ns on both clocks (mode `shift`) | every setup and hold item of the mode met; 10,157 flops in 8 chains shift clean in gate simulation | met |
| clock-pin slew | 150 ps at tt | 148.0 ps at `u_acs.best[6][0]_reg/CLK` | met, 2.0 ps to spare |
| clock-path slew | 0.6 ns at every corner (SDC), which sign-off does not apply | 0.526 ns at ss at worst over every pin of a clock net (flow's final report, extracted) | met |
| port registers | within 0.5 ns of the mean clock arrival | `clk_core` port registers within 0.29 ns at ss, `hclk` within 0.11 ns | met |
| fixed latency | exactly 11,000 cycles, both modulations | 11,000 min and max over every bench run | met |
| throughput | a burst every 11,540 cycles | 8,715 cycles mean spacing, 32QAM | met |
| processing time | fits the 11,000-cycle release | 8,958 cycles worst on the workload (PROC register) | met |
| reliability | at most 1% of the bits at 63 wrong on the reliability channel at 16 dB (specification, "Bit reliabilities") | model, 40 bursts each: 0.11% (16QAM), 0.31% (32QAM), against 6.3% and 23.9% in release 1.1; bench, six bursts each: 2 of 1,381 and 4 of 605 | met |
| size | about 38,000 cells planned | 61,882 cells at synthesis, 69,141 after routing | 63% over the plan, inside the specification's 76,000 |
| outline | fixed at RTL freeze: die at most 4,488,800 um2 | 2,679.04 x 1,675.52 um with release 1.1's pins and feed points; 45.77% of the core at the floorplan, 49.2% after routing | met |
| static IR drop | 3% per rail | 0.35% (estimate: SRAMs at an assumed 6 mW) | met |
| power | reported | 87.5 mW on `test=workload` at tt (estimate: SRAMs at an assumed 6 mW) | figure |
| layout checks | clean | DRC 0, LVS, 0 router markers, antenna, grid, placement | met |
| antennas in the GDS | the technology LEF's ratios, with the metal and gates inside the SRAMs and cells | 0 violations over li1, met1 to met5 and the cuts (`make gds-antennas`) | met |
| function and logic | bench, gate simulation, equivalence, RTL comparison | all pass | met |
| verification | 90% lines and branches; 85% and 70% of mutants | 98.8% lines, 96.6% branches; 28 of 30 and 17 of 20 mutants | met |
| hand-off views | equal to the layout, carrying the block's sign-off timing | abstract LEF and late and early Liberty models of both modes at three corners in views/jdet-reliability; every port's slack through the models within 0.0049 ns of flat timing (`make check-views`) | met |
| RC correlation | the 500 worst paths' global-route estimate within 5% of extraction, mean bias under 2% (requirements, "Flow bring-up") | mean +1.07%, least -1.24%, most +2.71%, no path beyond 5% (`make rc-correlation`) | met |
| own checks | scan shift, four-state reset, stage margins, RC correlation, views, GDS antennas, floorplan against release 1.1, proofs | all pass | met |

Timing through the SRAMs at ss and ff rests on the macro's typical-only Liberty with a 10%
derate, and power and IR drop on its assumed 6 mW, so those figures are estimates.

## Releases

| release | commit | what changed | verdict | run |
|---|---|---|---|---|
| 1.0 | fcd71d6 | first sign-off of the block | `SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults` | `signoff run signoff/jdet.toml --release` on the build of `signoff-clean` |
| 1.0.1 | 78ebdaa | views with the block's derates, pin limits and antenna data; bench checks of the double drop and the disable edge; proofs of two mutants | `SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults` | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on the release 1.0 build (run record "Views with the block's sign-off timing") |
| 1.1 | a85b73b | signed soft output (CTRL[1]) as a functional ECO on the 1.0 database | `SIGNOFF PASS jdet-soft-signed: 32 passed` | `signoff run signoff/jdet-soft-signed.toml --release` on `eco-7` (run record "Signed soft output as a functional ECO") |
| 1.2 | 5194134 (layout), e12a17c (record) | per-bit reliability, as a new layout in the same outline and pins | `SIGNOFF PASS jdet-reliability: 30 passed; not applicable: lock, frozen, levels, faults` | `signoff run signoff/jdet-reliability.toml -j 8 --release` on the clean clone's build of `rel-1.2` at e12a17c; at 59e3056 the clone's `make reliability-layout` found nothing to redo |
| 1.0.2 | 3b2b889 (layout), abca07c (views, record) | release 1.0's sources laid out again with the clock-net slew mend and the GDS-judged antenna stage | `SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults` | `signoff run signoff/jdet.toml -j 6 --release` on `rel-1.0.2` at c3db4eb |
| 1.2.1 | 3b2b889 (layout), 495d056 (views, record) | release 1.2's sources laid out again, as release 1.0.2; its own RC correlation check fails (one of 500 paths at -5.18%) | `SIGNOFF PASS jdet-reliability: 31 passed; not applicable: frozen, levels, faults` | `signoff run signoff/jdet-reliability.toml -j 6 --release` on `rel-1.2.1` at c3db4eb |
| 1.0.3 | 01af53e (layout), 3f81bce (views, record) | release 1.0's sources laid out again with antenna buffers at global route | `SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults` | `signoff run signoff/jdet.toml -j 5 --release` on `rel-1.0.3` at 90609f7; at 90609f7 `make signoff-layout THREADS=8` found nothing to redo |
| 1.2.2 | 01af53e (layout), e8e5d53 (views, record) | release 1.2's sources laid out again, as release 1.0.3 | `SIGNOFF PASS jdet-reliability: 31 passed; not applicable: frozen, levels, faults` | `signoff run signoff/jdet-reliability.toml -j 5 --release` on `rel-1.2.2` at 90609f7; at 90609f7 `make reliability-layout` found nothing to redo |
| 2.0 (in work) | see below | the 100 MHz grade `jdet100`: release 1.2's function at 10 ns in release 1.1's outline | not signed off: items in signoff/pending | no sign-off of the grade's present sources |

A release holds the GDS, the abstract LEF and Liberty models (views/), the final netlists with
and without supply pins, SPEF at max, nominal and min extraction, and flat SDC of both modes;
the integration notes (doc/integration.rst) say how the chip takes them, and the flow baseline
(doc/flow.rst) gives the stage split, cell lists, RC table and margin table.

## Releases 1.0.3 and 1.2.2: antennas and clock-path slew

The layouts of releases 1.0 and 1.2, rebuilt from cf62e16 to the released figures, break two
rules that neither the flow's checks nor sign-off reported. Their GDS breaks the antenna rule on
17 and 33 nets, long met3 and met4 nets to one small gate, which check_antennas passed because
it takes each piece of a layer's wire with what it reaches upwards, while the rule counts every
piece that the layers below join. And 52 and 23 pins of clock nets carry more than the SDC's
0.6 ns of clock-path slew at ss (worst 0.883 and 0.728 ns), which neither the resizer nor the
flow's reports applied. Release 1.1's database is an ECO on release 1.0's layout and was not
measured; it is not laid out again.

The flow checks the GDS itself (`scripts/check_gds_antennas.py`, specification "GDS antenna
check"), and the clock tree stage mends every clock net over 0.5 ns at ss (flow baseline,
"Antennas and clock-path slew"). Each net that breaks the antenna rule gets a buffer at its
loads, and these buffers go in at global route, where the estimate, the stage's repairs and its
margins see them: after the diodes, `scripts/predict_antennas.py` judges every net's guides by
the GDS check's rule, and each net over 0.85 of its limit on met3 to met5 is buffered before
setup and hold are repaired again. The antenna stage after the ECO stage still checks the GDS
and buffers whatever is left. Releases 1.0.3 and 1.2.2 are the two sources laid out with it: 45
and 69 antenna buffers at global route, none after routing, and the GDS check passes; the worst
clock-path slew is 0.569 and 0.526 ns. Sign-off's items `jdet:electrical:slew/func/ss_100C_1v60`,
`jdet:electrical:slew/shift/ss_100C_1v60` and the same two of `jdet-reliability` are met with no
pin over 0.6 ns. `make rc-correlation` passes on both (no path of 500 beyond 5%; mean +1.39% and
+1.07%). Setup at ss is +0.675 ns on release 1.0.3 and +0.747 ns on release 1.2.2, hold at ff
+0.033 and +0.051 ns by sign-off. Releases 1.0.3 and 1.2.2 keep every function, bench and view
interface of 1.0 and 1.2, and their views in views/ and views/jdet-reliability are of the new
layouts. Releases 1.0.2 and 1.2.1, which added the antenna buffers after routing, are replaced
by them.

## Release 1.2: per-bit reliability

Release 1.2's sources are rtl/ with eco/soft_signed.patch and reliability/rtl.patch, and its
bench is tb/ with eco/jdet_tb.patch and reliability/jdet_tb.patch, reading the vectors of
tests/cases/reliability. Beside the ACS, each pair of lanes keeps the smallest candidate of the
step for either value of every label bit, and the step's values go into the metric-difference
word in place of the per-state rivals. The bank write, `done` and every cycle that the bench
sees stay as in release 1.1. The bench's `test=mod16` and `test=mod32` also send six bursts each
on the reliability channel at 16 dB, check their frames word for word and fail if more than 1%
of the bits at 63 are wrong. Release 1.1's RTL fails both (202 of 2,718 and 686 of 3,013 wrong).
The design was reviewed (doc/design_review.rst, DR-R1 to DR-R7): a first form with five rivals
per state filled 46.52% of the core at the floorplan, past the floorplan check's 46%, and wrote
its last step after `done`.

`make reliability-signoff` builds the layout in build/jdet-reliability with release 1.0's own
settings and then runs the own checks, the proofs and sign-off (flow/reliability.mk). Release
1.1's functional ECO, whose scripts (flow/eco.mk, flow/eco/) release 1.2 does not need, stays in
the tree outside `make signoff` and CI. They run at commit a85b73b, release 1.1's own, where
`make eco-layout eco-views` from a clean clone rebuilt release 1.1's database byte for byte.
Later commits changed only the source rule of flow/eco.mk (9cc95a5), and during the grade's
work make rebuilt release 1.1's final database byte for byte after each change to a release
script (run record "100 MHz grade: synthesis, placement and the clock tree"). `make
eco-layout` has not been run since release 1.2 came in.

## Releases 1.0 and 1.1

Release 1.0 was signed off from the clean-checkout run `signoff-clean` (commit 2391d8c, run
record "Sign-off from a clean checkout"): setup +0.783 ns at ss, hold +0.046 ns at ff, 57,108
cells at synthesis and 64,086 routed, 84.1 mW, DRC 0. Release 1.1 adds the signed soft format
(CTRL bit 1, `soft_signed`) as a functional ECO on the release 1.0 database, judged by
signoff/jdet-soft-signed.toml with a `[frozen]` table against the release database (258 cells
added, 84 removed, 590 nets rerouted; setup +0.784 ns, hold +0.051 ns). rtl/ and tb/ are
release 1.0's, and the vectors of tests/cases are theirs. Both send the per-state reliability of
the specification's last paragraph of "Traceback and soft output". Their layouts break the
antenna rule in the GDS and the clock-path slew (section "Releases 1.0.3 and 1.2.2"). `make
signoff` builds release 1.0's sources with the present flow, that is release 1.0.3, and signs
it off, and CI runs both releases' benches.

## Release 2.0 in work: the 100 MHz grade `jdet100`

The grade is the same detector closed at 10.0 ns at ss_100C_1v60 for a chip that clocks the
detector, derotator and decoder from one 100 MHz clock: release 1.2's ports, registers, cycle
counts and frame format, release 1.1's outline, pin positions and feed points, with a clock tree
of its own. Its sources are release 1.2's patched RTL with jdet100/rtl.patch, it is built in
build/jdet100 by the release's stage rules with the grade's settings (flow/grade.mk;
doc/flow.rst, "100 MHz grade"), and it is judged by signoff/jdet100.toml with the locked limits
signoff/jdet100.limits.toml. Its design is the specification's section "100 MHz grade",
reviewed in doc/design_review.rst (DR-G1 to DR-G13). **The grade is not signed off**, and
signoff/pending lists what is open. Its last layout, `jdet100-p8` (commit 3a69205), carries
release 1.1's function, and its sign-off gave `SIGNOFF OPEN jdet100 (not signed off): 29
passed; open: electrical` (slew over the limit on 286 pins at ss). With release 1.2's per-bit
reliability the grade's synthesis fills 46.85% of the core at the floorplan, past the floorplan
check's 46%, so `make grade-place` fails and the grade's layout has to be sized and done again.

| target | figure | measured | status |
|---|---|---|---|
| function at 10 ns | release 1.2's bench, `+period_ns=10` | 12 of 12 runs pass; latency 11,000, PROC 8,958, burst spacing 8,715; noisy bursts 2 of 1,381 and 4 of 605 wrong at 63 | met |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.9% lines, 97.1% branches; 28 of 30 and 16 of 20; four survivors proved to change no output (`make grade-proofs`), survivors 1 and 96 misses | met |
| utilization at the floorplan | 45% within a point, in the fixed outline | 46.85% at 69,505 cells (45.94% before the per-bit reliability) | open |
| outline, pins, feed points | those of release 1.1 | equal on `jdet100-p8`; not checked on the present sources, whose placement has not been run | open |
| `clk_core` tree at ss | at most 4.0 ns mean, 1.0 ns spread | `jdet100-p8`: 3.97 ns mean, 1.44 ns spread (trial 5.48 and 1.60) | mean met on p8, spread open |
| routed layout and sign-off | SIGNOFF PASS `jdet100` | `jdet100-p8`: 0 router markers, setup +0.558 ns at ss, hold +0.050 ns at ff; SIGNOFF OPEN on slew; RC correlation 4 of 500 paths beyond 5% | open |

Release 1.0's and 1.1's databases stay as released: every release script that the grade needed
changed takes a setting whose default keeps them, and after each change make rebuilt release
1.0's synthesis, floorplan, tree, repair and final databases byte for byte at eight threads (run
record "100 MHz grade: synthesis, placement and the clock tree").

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model with the per-bit
reliability of release 1.2 beside the per-state one of releases 1.0 and 1.1, the RTL of every
release as patches on the frozen rtl/, the testbench (twelve runs, coverage and mutants of
release 1.2 and the grade run in CI), both constraint modes, the flow from synthesis through
placement, clock tree, global and detailed route, repair on the routed database, extraction, GDS
and hand-off views, each stage a make target that restarts from changed inputs, and the sign-off
of release 1.2 from a clean clone. The design review's cases each have their test
(doc/design_review.rst). The integration notes (doc/integration.rst) and the flow baseline
(doc/flow.rst) go with the views.

Releases 1.0.3 and 1.2.2 have nothing pending; the rows in signoff/pending are the grade's.
Of the items that sign-off does not show, the GDS antenna rule, the SDC's clock-path slew at ss
(`jdet:electrical:slew/func/ss_100C_1v60`, `jdet:electrical:slew/shift/ss_100C_1v60` and their
`jdet-reliability` twins) and the RC correlation of the requirements' "Flow bring-up" are met on
both. What remains weak:

- The layouts of releases 1.0.3 and 1.2.2 were not built from a clean clone of 01af53e. Their
  synthesis and placement came from `base-1.0` and `base-1.2`, clean-clone builds of cf62e16,
  and their clock trees from `rel-1.0.2` and `rel-1.2.1` in the work tree, all with the same
  stage hashes, so make started at global route. The two layouts ran side by side in the work
  tree's build. At 90609f7, `make signoff-layout THREADS=8` and `make reliability-layout` there
  found nothing to redo.
- Release 1.2.2's clock-pin slew at tt is 148.0 ps against sign-off's 150 ps.
- Release 1.0.3's hold at ff is +0.033 ns by sign-off, on the input `res_ready` to
  `u_output.queue_count[0]_reg`, where the flow's worst hold at ff is +0.050 ns.
- The GDS antenna check is our own script. It was seen to fail on the rebuilt layouts of cf62e16
  (17 and 33 nets) and on two of its three small layouts. It counts no tap diffusion as a
  protection, and checks no cumulative ratio, which the technology LEF does not give.
- The antenna prediction at global route is our own script too, judged only against the GDS
  check on `rel-1.0.2` and `rel-1.2.1` (every net found, within -2.1% to +4.8%). Clock nets and
  nets over the share on met1 or met2 alone are left to the routed check, which found none on
  releases 1.0.3 and 1.2.2; a net that the prediction misses gets its buffer after routing,
  where the estimate does not see it.
- Release 1.1's layout, an ECO on release 1.0's, was neither measured by the GDS check nor laid
  out again.
- The grade's layout has not been run with the clock-net slew mend and the antenna buffers.
- The antenna stage repeats the ECO stage's legalisation and routing steps rather than sharing
  them (flow/layout/antenna.tcl, flow/layout/eco.tcl), scripts/macro_antenna_areas.py repeats
  the GDS check's connectivity set-up, and the global-route stage writes its second setup and
  hold repair out again. They were left so as not to change scripts that the built layouts hash.

- Releases 1.0 and 1.1 keep the per-state reliability and send most wrong bits at 63. They are
  frozen, and release 1.2 replaces them.
- The bench's reliability check runs six bursts of each modulation. It guards the function on
  fixed data but is no measurement, and 32QAM gives 4 wrong of 605 (0.66%), close to the 1%
  bound. The figure of the specification comes from the model's 40 bursts.
- The assertion that the step's smallest metric fits in 12 bits, on which the pair minima's
  13-bit saturation rests, sits under `` `ifndef SYNTHESIS `` because Yosys's reader stops on
  its property form in the proofs. Verilator runs it in every bench run, and no proof covers it.
- The pair path into `pair_low` from the burst's modulation (through the label lookup) had
  +0.98 ns at synthesis with ideal clocks, the smallest of the new paths; release 1.2's routed
  setup is +0.887 ns over the whole block.
- Releases 1.0.3 and 1.2.2 were not built by one `make signoff` or `make reliability-signoff`:
  the layouts ran first, and then the own checks and the sign-off runs side by side. The proofs
  on release 1.0's RTL, which did not change, were not run again for release 1.0.3. `make
  signoff`, which builds release 1.0, the grade and release 1.2, has not been run since release
  1.2 and the grade's new sources came in.
- Sign-off counts every port budget from its reference register's late arrival on setup and
  early arrival on hold, and the models follow it. For an output that is part of
  clk_core's spread at ss that a chip with a tree of its own does not get back (integration
  notes, "Timing models").
- In release 1.0 the block's own wire used up to 293 of the kit's antenna side-area ratio of 400
  on `scan_en`, so the chip has little met2 or met3 left before it needs a diode at some pins.
  Releases 1.0.3 and 1.2.2 were not measured for it.
- The ACS `running` flag never reset (survivor 106 of release 1.2's draw) is proved to change
  no output with shift mode off (`make running-proof`, Yosys PDR with ghost flags on every
  register that a stale `running` writes). The ghost flags' mark rules are written from the RTL
  by hand, and the proof holds `scan_en` low; a `scan_en` pulse between a core reset and the
  next start does make the mutant visible, which is test use, not a functional case.
- Survivors 20 (bit 15 of a candidate metric), 24 (the estimator's clip), 103 (the tables'
  `load`) and 104 (`sin_bits` never reset) are proved to change no output (`make bound-proof`,
  `make clip-proof`, `make load-proof`, `make reset-proof`, run on release 1.2's RTL by `make
  reliability-proofs`), which sign-off does not read.
- Release 1.1's ECO: the slew prediction for a reused net leaves out the new wire's
  resistance, chain 3 keeps two buffered links, and the signed format's bench was judged by
  hand-made faults.
- The bench check of the double drop sees the +2 at once but cannot see from outside that
  DROPPED changes exactly two edges after the handshake.
- The block is 63% over the planned 38,000 cells (mostly the estimator and the tables).
- The 16QAM and 32QAM training symbols and 32QAM bit labels are the block's own rather than
  those of 3GPP TS 45.002 and TS 45.004, as the specification says.
- Flow: when synthesis is run again and gives the same netlist, reports/1_synth_check.txt keeps
  Yosys's check output in place of the timing summary. The placement report's ACS section
  (flow/layout/dpl.tcl) names registers with escaped brackets that `get_cells` does not find,
  prints over 1,000 warnings and shows a path that is not the ACS loop. In `make signoff` from an
  empty build folder the makes of release 1.0 and of the grade can set up build/tech at the
  same time.

**RTL freeze.** rtl/ is frozen at commit 1628154, and every release since is a patch on it
(eco/soft_signed.patch for 1.1, with reliability/rtl.patch for 1.2, with jdet100/rtl.patch for
the grade).

## Using it

The project needs the machine's `signoff` command (the sign-off checker; only its `SIGNOFF
PASS` signs the block off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
Tcl, GNU make, Python 3 with NumPy and KLayout's Python module (`$PYTHON_EXE` or `python3`), ImageMagick for the picture, and the sky130A kit under
`$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the landing checks, run by CI as `make -j3 test THREADS=4 RELIABILITY_THREADS=4`: model self-test, release 1.0's proofs and the grade's proofs, the GDS antenna check on its three small layouts and the antenna prediction on its four guide cases (`make antenna-cases`), `signoff run --only lock,design,bench,coverage,mutants` of release 1.2 (`make reliability-bench`) and of the grade (`make grade-bench`), `--only lock,design,bench` of releases 1.0 and 1.1 (`make release-bench`), and release 1.2's flow through placement with the floorplan and scan check and its spoiled copies, `signoff run --early` and the floorplan check against release 1.1 (`make reliability-ci`). The grade's placement left CI when its utilization went past the bound. `.ci/run` in a clean clone of 90609f7 with an empty HOME passed in 40 minutes, past the 20-minute aim, beside two sign-off runs for much of it; most of it is release 1.2's global placement at four threads |
| `make signoff` | release 1.0, the grade and release 1.2 from a clean checkout to GDS and views (two makes at a time), the own checks and proofs of all three, and their sign-off runs (`jdet`, `jdet100`, `jdet-reliability`); `SIGNOFF_FLAGS=--record` or `--release` pass on. Before the grade, from an empty build folder at eight threads it took 5,254 s in `signoff-clean`; in its present form it has not been run |
| `make reliability-sources`, `make reliability-bench`, `make reliability-place`, `make reliability-layout`, `make reliability-floorplan`, `make reliability-checks`, `make reliability-proofs`, `make reliability-signoff` | release 1.2 in build/jdet-reliability: patched sources, bench with coverage and mutants, layout stages, floorplan check against release 1.1, own checks, proofs on the patched RTL, and all of them with the sign-off run |
| `make synth`, `make place`, `make cts`, `make grt`, `make drt` | synthesis and the layout stages, each restarting from the stage whose inputs changed |
| `make eco`, `make antenna` | extraction and repair on the routed database, and the antenna stage judged on its GDS |
| `make final gds` | final database, netlists and timing report, and the GDS |
| `make gds-antennas`, `make antenna-cases` | the partial antenna check of 6_final.gds with the SRAMs' and cells' own layout, and the same check on three small layouts, two of which must fail |
| `make views`, `make check-views` | abstract LEF, Liberty models, flat SDC of each mode, and their read-back against flat timing with the sign-off derates |
| `make eco-sources`, `make eco-layout`, `make eco-views` | release 1.1: the patched RTL and bench, and the ECO on the release database in build/jdet-soft-signed (synthesis, cones, cone copy, repair, final database, GDS) and its views; outside `make signoff` and CI, last run at a85b73b |
| `make grade-trial`, `make grade-profile` | the 100 MHz trial (release 1.1's RTL through the release flow at 10 ns) and its path classes against 80 MHz |
| `make grade-place`, `make grade-cts`, `make grade-layout`, `make grade-bench`, `make grade-early`, `make grade-floorplan`, `make grade-checks`, `make grade-proofs` | the grade in build/jdet100: layout stages, bench with coverage and mutants, early sign-off, floorplan check against release 1.1, own checks and proofs |
| `make eco-bench` | `signoff run --only lock,design,bench,coverage,mutants` of release 1.1's configuration |
| `make eco-scan-shift`, `make eco-xcheck`, `make eco-block-report`, `make eco-check-views`, `make eco-paths` | the flow's own checks on the ECO's database, and its worst paths through the new logic at each corner |
| `make integration-trial` | the abstract routed in a wrapper die and timed through the models (not in CI or `make signoff`) |
| `make booth-proof`, `make clip-proof`, `make load-proof`, `make bound-proof`, `make reset-proof`, `make running-proof` | proofs of the estimator's constant product bits and of five mutants that change no output, on rtl/ (and on release 1.2's RTL through `make reliability-proofs`) |
| `make scan-shift`, `make xcheck` | scan shift through every chain and the four-state reset check, in Icarus on the final netlist |
| `make rc-correlation`, `make check-margins`, `make block-report` | global-route estimate against extraction, stage margins against the final slack, and utilization, insertion delay and skew |
| `make checks-spoiled`, `make timing-checks-spoiled`, `make check-views-spoiled`, `make integration-trial-spoiled` | each own check run on a bad input, passing only when the check fails |
| `make rc-fit` | fit the RC table's capacitance through the global-route estimate |
| `make routed-image`, `make layout-image` | pictures of the routed and the placed design |
| `python3 model/make_vectors.py` | remake tests/cases (releases 1.0 and 1.1) and tests/cases/reliability (release 1.2 and the grade) from the reference model |
| `python3 model/reliability.py` | the reliability figure on the reliability channel over 40 bursts of each modulation, both rules; fails above 1% at 16 dB |

## Where things are

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, flow baseline, design review |
| rtl/ | SystemVerilog, one module per file; top `jdet` |
| tb/ | top-level testbench |
| model/ | bit-exact Python reference model and vector generator |
| eco/ | release 1.1: patches of the RTL and the bench, and the design file of the patched sources |
| reliability/ | release 1.2: patches of the RTL and the bench on top of release 1.1's, and the design file |
| jdet100/ | the 100 MHz grade: its RTL patch and design file |
| tests/cases/ | test vectors written by the model (tests/cases/reliability for release 1.2 and the grade) |
| tests/gate/ | gate-level scan shift and reset testbenches |
| tests/formal/ | proofs of the estimator's constant product bits and of the mutants that change no output |
| constraints/ | SDC for the `func` and `shift` modes, and the grade's `func` SDC in constraints/jdet100 |
| flow/ | technology set-up, synthesis and layout scripts, one per stage, and their make rules |
| scripts/ | the floorplan and scan check, and the timing checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| views/ | abstract LEF and Liberty models of each release, written with its layout |
| runs/ | run table, run records and the sign-off figures |
