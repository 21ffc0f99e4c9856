# JDET

JDET is the uplink joint detector of a four-carrier GSM/EDGE small-cell baseband chip. It takes
EGPRS2 16QAM and 32QAM bursts from the derotator, estimates the channels of the wanted user and
of one GMSK co-channel interferer over the training sequence, runs a joint 8-state trellis over
both halves of the burst on eight lanes, and hands hard decisions with a 6-bit reliability for
each bit to the channel decoder exactly 11,000 core cycles after the burst's last sample. It is
one flat block in sky130 (sky130_fd_sc_hd and seven sky130_sram_1kbyte_1rw1r_32x256_8 macros)
at 80 MHz, with an AHB-Lite slave on a 40 MHz bus clock. The block has no hierarchy in the
layout: `jdet` is the only level, so there is no timing across levels to script. A 100 MHz
grade of the same block, `jdet100`, is in work as release 2.0 and is not signed off yet
(section "Release 2.0 in work").

<img src="runs/layout.png" width="480" alt="routed layout">

## Targets and results

Figures come from the clean-checkout run `signoff-clean` (run record "Sign-off from a clean
checkout" in runs/): a fresh clone of commit 2391d8c, `build/` pointed at an empty folder, and
one `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, judged by signoff 1.6d (figures in
runs/signoff.csv). While its layout ran, the clone took three commits that change no design
input (the committed views, documents and the removed pending list), ending at 82f26f0. The
layout is the same as `full-pass-7`, and its views equal those committed byte for byte.
The verdict is **SIGNOFF PASS**.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60, 0.375 ns uncertainty, 5% OCV | setup slack +0.783 ns at ss, +2.97 at tt, +3.88 at ff | met |
| hold | not negative at any corner, 0.05 ns uncertainty | +0.046 ns at ff, +0.070 at tt, +0.199 at ss | met |
| scan shift | 50 ns on both clocks (mode `shift`) | every setup and hold item of the mode met; 8 chains shift clean in gate simulation | met |
| clock-pin slew | 150 ps at tt | 127.3 ps | met |
| port registers | within 0.5 ns of the mean clock arrival | 0.30 ns (clk_core), 0.10 ns (hclk) | met |
| fixed latency | exactly 11,000 cycles, both modulations | 11,000 min and max over every bench run | met |
| throughput | a burst every 11,540 cycles | 8,715 cycles mean spacing, 32QAM | met |
| processing time | fits the 11,000-cycle release | 8,958 cycles worst (PROC register) | met |
| size | about 38,000 cells planned | 57,108 cells at synthesis, 64,086 after routing | 50% over the plan, inside the specification's 76,000 |
| outline | fixed at RTL freeze: die at most 4,488,800 um2 | 2,679.04 x 1,675.52 um (4,488,785 um2, 1.60:1); 48.1% of the core after routing | met |
| static IR drop | 3% per rail | 0.35% on VDD, 0.30% on VSS, fed at the 60 and 62 met5 edge points (estimate: SRAMs at an assumed 6 mW) | met |
| power | reported | 84.1 mW on `test=workload` at tt, 52.8 mW of it the SRAMs' assumed 6 mW each (estimate) | figure |
| layout checks | clean | DRC 0 of 236 rules, LVS, 0 router markers, antenna, grid, placement | met |
| function and logic | bench, gate simulation, equivalence, RTL comparison | all pass, every register of the RTL comparison included | met |
| verification | 90% lines and branches; 85% and 70% of mutants | 98.8% lines, 96.4% branches; 28 of 30 and 18 of 20 mutants | met |
| hand-off views | equal to the layout, carrying the block's sign-off timing | abstract LEF with antenna data, and late and early Liberty models with the block's derates and pin limits, for both modes at three corners; every port's setup and hold slack through the models within 0.0051 ns of flat timing with the sign-off derates (`make check-views`, release 1.0.1); the abstract routes in a wrapper to 0 markers and 0 antenna violations | met |
| own checks | booth constants, scan shift, four-state reset, stage margins, RC correlation, views | all pass; RC correlation +1.22% mean, no path beyond 5% | met |

Timing through the SRAMs at ss and ff rests on the macro's typical-only Liberty with a 10%
derate, and power and IR drop on its assumed 6 mW, so those figures are estimates. The worst
setup path at every corner is an SRAM read (u_sv1 into the traceback), so the setup figures
are estimates too.

## Releases

| release | commit | what changed | verdict | run |
|---|---|---|---|---|
| 1.0 | fcd71d6 | first sign-off of the block | `SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults` | `signoff run signoff/jdet.toml --release` on the build of `signoff-clean` |
| 1.0.1 | 78ebdaa | views with the block's derates, pin limits and antenna data; bench checks of the double drop and the disable edge; proofs of two mutants | `SIGNOFF PASS jdet: 31 passed; not applicable: frozen, levels, faults` | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on the release 1.0 build, the sign-off run repeated after stale 1.0 models were moved out of the build folder (run record "Views with the block's sign-off timing" in runs/) |
| 1.1 | a85b73b | signed soft output (CTRL[1]) as a functional ECO on the 1.0 database; proofs of mutants 19, 106 and 108 | `SIGNOFF PASS jdet-soft-signed: 32 passed`, and `SIGNOFF PASS jdet: 30 passed` for release 1.0 in a clean clone | `signoff run signoff/jdet-soft-signed.toml --release` on `eco-7`; run record "Signed soft output as a functional ECO" (5804073 on `eco-4` was open on slew, a4cdf87 on `eco-6` on the goal of nets rerouted) |
| 2.0 (in work) | see below | the 100 MHz grade `jdet100`: release 1.1's function at 10 ns in release 1.1's outline | not signed off: items in signoff/pending | no sign-off run yet |

The layout of 1.0.1 is that of 1.0: rtl/, the constraints and the layout stages are unchanged,
and make rebuilt 5_3_eco.odb and 6_final.odb byte for byte. A release holds the GDS, the
abstract LEF and Liberty models (views/), the final netlists with and without supply pins,
SPEF at max, nominal and min extraction, and flat SDC of both modes, all rebuilt by `make
signoff`; the integration notes (doc/integration.rst) say how the chip takes them, and the
flow baseline (doc/flow.rst) gives the stage split, cell lists, RC table and margin table.

## Release 1.1: signed soft output

Release 1.1 adds the signed soft format (CTRL bit 1, `soft_signed`; interface document,
"Registers" and "Result port") as a functional ECO on the release 1.0 database. rtl/, tb/,
the constraints and the layout scripts of release 1.0 are unchanged, and make still rebuilds
release 1.0. The RTL and bench changes are patches in eco/, and `make eco-layout eco-views`
builds the ECO in build/jdet-soft-signed (doc/flow.rst, "Functional ECO"; run record "Signed
soft output as a functional ECO"). It is judged by its own configuration,
signoff/jdet-soft-signed.toml, with the same locked limits, a `[frozen]` table against the
release database and goals from the ECO's estimate. Figures are sign-off's, from the layout
`eco-7` (commit a85b73b), unless marked as the flow's.

| target | goal | measured | status |
|---|---|---|---|
| setup at ss | at least the routed stage's 0.66 ns | +0.784 ns (release 1.0: +0.783) | met |
| hold | positive at every corner | +0.051 ns at ff, +0.074 at tt, +0.199 at ss (release 1.0: +0.046, +0.070, +0.199) | met |
| slew, capacitance, fanout | the specification's limits | 0 pins over at every corner and mode | met |
| ports, pins, pin order, outline, placement, clock tree | kept, but for listed changes | 84 removed cells and 9 new clock sinks listed under `except`; sign-off's frozen check passes | met |
| cells added, removed, moved | at most 300, 110, 10 | 258 added, 84 removed, 0 moved or resized | met |
| nets rerouted | at most 600 | 590 | met |
| DRC, router markers, antennas | zero | DRC 0 of 236 rules, router markers 0, antenna nets 0, LVS clean | met |
| IR drop and power | reported against 1.0 | 84.13 mW on `test=workload` at tt (1.0: 84.10); IR drop 0.35% on VDD and 0.30% on VSS, as in 1.0 (estimates: SRAMs at an assumed 6 mW) | figure |
| function | bench of both formats, equivalence with the new synthesis, RTL comparison | bench, gate simulation, equivalence and RTL comparison all pass | met |
| scan and reset | every chain shifts, no unknown output after reset | 9,705 scan flops in 8 chains shift clean, new registers included; four-state check passes | met |
| verification | the same bars as release 1.0 | 98.8% lines, 96.4% branches; 28 of 30 and 17 of 20 mutants | met |

`signoff run signoff/jdet-soft-signed.toml -j 6 --record` on `eco-7` (commit a85b73b) gives
`SIGNOFF PASS jdet-soft-signed: 31 passed; not applicable: levels, faults, record`, so
release 1.1 is **signed off**. `signoff run signoff/jdet-soft-signed.toml -j 6 --release` on the same build gives `SIGNOFF
PASS jdet-soft-signed: 32 passed; not applicable: levels, faults`. It took seven ECO attempts, each on a different
cause (run record). `eco-6` had met every limit but missed the goal of 600 rerouted nets by
11; `eco-7` predicts a reused net's slew from its driver's Liberty table in place of scaling
it with the capacitance, costs every allowed spread of the new registers over the scan
chains, and reroutes only the failing pin's net after DRT-1231, which took it from 611 to 590
nets and from 268 to 258 added cells.

Beside it, a fresh clone of a85b73b with an empty build folder ran `make signoff THREADS=8`. In
5,809 s it rebuilt release 1.0 and its views, the ECO, and 12 of the ECO's 13 views, and its
ECO database came out byte for byte as the one signed off above (6_final.def and the final
report). A kill aimed at an older run then stopped its last view, so this is not one
uninterrupted `make signoff`: the same command was started again in that clone, and it made
the last view again and went on to the own checks and both sign-off runs. The second invocation took 5,926 s
and gave `SIGNOFF PASS jdet: 30 passed; not applicable: lock, frozen, levels, faults` and
`SIGNOFF PASS jdet-soft-signed: 31 passed; not applicable: lock, levels, faults`. The lock
check does not apply in a clone outside the project's own folder. Every committed view, of
release 1.0 and of 1.1, equals the one that the clone built.

## Release 2.0 in work: the 100 MHz grade `jdet100`

The grade is the same detector closed at 10.0 ns at ss_100C_1v60 for a chip that clocks the
detector, derotator and decoder from one 100 MHz clock: release 1.1's ports, registers, cycle
counts and frame format, its outline, pin positions and feed points, with a clock tree of its
own. Its sources are release 1.1's patched RTL with jdet100/rtl.patch, it is built in
build/jdet100 by the release's stage rules with the grade's settings (flow/grade.mk;
doc/flow.rst, "100 MHz grade"), and it is judged by signoff/jdet100.toml with the locked
limits signoff/jdet100.limits.toml. Its design is the specification's section "100 MHz grade",
reviewed in doc/design_review.rst (DR-G1 to DR-G13). **The grade is not signed off**: the
sign-off run of its final database `jdet100-p8` gives SIGNOFF OPEN on slew, and signoff/pending lists
what is open.

| target | figure | measured | status |
|---|---|---|---|
| trial profile | release 1.1 through the release flow at 10 ns, classes by cause | -0.51 ns after the tree and repair, 164 failing endpoints in control into the estimator; tree 5.48 ns mean, 1.60 ns spread (run record "100 MHz trial profile") | done |
| function at 10 ns | the locked bench unchanged, `+period_ns=10` | 16 of 16 runs pass; latency 11,000, PROC 8,958, burst spacing 8,715 | met |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.9% lines, 96.9% branches; 28 of 30 and 17 of 20; four survivors proved to change no output (`make grade-proofs`), survivor 1 a miss | met |
| utilization at the floorplan | 45% within a point, in the fixed outline | 45.94% at 64,498 cells (synthesis at 7.4 ns) | met |
| outline, pins, feed points | those of release 1.1 | equal; the check fails on a moved pin (`make grade-floorplan`, `make grade-floorplan-spoiled`) | met |
| `clk_core` tree at ss | at most 4.0 ns mean, 1.0 ns spread | 3.97 ns mean, 1.44 ns spread on the final database `jdet100-p8` (3.99 and 1.56 after the tree; trial 5.48 and 1.60) | mean met, spread open |
| setup at ss after the tree | not negative, with the stage margin of 0.36 ns | every class at +0.37 ns or more, `res_ready` +0.62 ns (`jdet100-p8`; trial -0.51 ns) | flow figure |
| hold at ff after the tree | not negative | +0.044 ns (`jdet100-p8`) | flow figure |
| routed layout | no marker; setup and hold not negative | `jdet100-p8`: 0 router markers, no overflow; setup +0.558 ns at ss, hold +0.050 ns at ff and +0.051 at tt with extraction (flow's final report); 70,704 cells, 49.1%. The earlier `jdet100-p6` stopped in the routed repair with RSZ-0074 | flow figure |
| own checks | scan shift, four-state reset, stage margins, RC correlation, views within 0.010 ns | on `jdet100-p8`: 9,890 scan flops in 8 chains shift clean, xcheck passes, check-margins passes, check-views within 0.0068 ns; RC correlation +1.35% mean bias but 4 of 500 paths beyond 5% (worst +5.49%) | RC correlation open |
| views, sign-off | SIGNOFF PASS `jdet100` | views of `jdet100-p8` in views/jdet100. `signoff run signoff/jdet100.toml -D results=jdet100-p8 -j 8 --record` (commit 3a69205) gives `SIGNOFF OPEN jdet100 (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record`: timing, DRC, LVS, power, IR drop, bench, gate simulation, equivalence and the rest pass, and slew stays over the limit on 286 pins at ss (worst 2.214 ns in `u_tables`), listed in signoff/pending | open |

Release 1.0's and 1.1's databases stay as released: every release script that the grade needed
changed takes a setting whose default keeps them, and after each change make rebuilt release
1.0's synthesis, floorplan, tree, repair and final databases and release 1.1's final database
byte for byte at eight threads (run record "100 MHz grade: synthesis, placement and the clock
tree").

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model with per-bit
reliabilities, the full RTL (frozen), the testbench (twelve runs, coverage and mutants run in CI),
both constraint modes, the flow from synthesis through placement, clock tree, global and
detailed route, repair on the routed database, extraction, GDS and hand-off views, each stage a
make target that restarts from changed inputs, and the sign-off of the block from a clean
checkout. Hold is repaired at ss, tt and ff at every stage after the tree, the RC table is
fitted through the global-route estimate, and the routed-database repair routes its cells
incrementally to zero markers. The design review's thirteen cases each have their test
(doc/design_review.rst). The integration notes (doc/integration.rst) and the flow baseline
(doc/flow.rst) go with the views.

Neither release 1.0 nor 1.1 has anything pending; the rows in signoff/pending are the
grade's. What remains weak:

- Hold at ff has 46 ps beyond the 50 ps uncertainty by sign-off, 4 ps under the routed
  stage's 0.05 ns target, which the flow's own extraction read as met.
- Sign-off counts every port budget from its reference register's late arrival on setup and
  early arrival on hold, and the models follow it. For an output that is 0.58 ns of
  clk_core's spread at ss that a chip with a tree of its own does not get back (integration
  notes, "Timing models").
- The block's own wire uses up to 293 of the kit's antenna side-area ratio of 400 on
  `scan_en`, so the chip has little met2 or met3 left before it needs a diode at some pins.
- Mutant 108 (`u_acs.running` never reset) is proved to change no output with shift mode off
  (`make running-proof`, Yosys PDR on the ACS, tables and lanes with ghost flags on every
  register that a stale `running` writes; its spoiled variant fails in the proof). The mark
  rules of the ghost flags are written from the RTL by hand, and the proof holds `scan_en`
  low. A `scan_en` pulse between a core reset and the next start does make the mutant visible
  (a scratch simulation of both versions showed `sv_wdata` differ), since the stale unit
  clock has moved `wanted_entry` into the shift path; that is test use, not a functional case.
- Mutants 19 (bit 15 of state 6's candidate metric into `best`), 23 and 105 are proved to
  change no output (`make bound-proof`, `make clip-proof`, `make load-proof`), which sign-off
  does not read. A candidate stays below 20,480 from the first candidate of a trellis on, and
  the bests written before it are replaced before any capture.
  Mutant 106 of the release 1.1 draw (`u_tables.sin_bits` never reset) is proved by `make reset-proof`.
- Release 1.1: the ECO's slew prediction for a reused net adds the rise that the driver's
  Liberty table gives for the new load, but leaves out the new wire's resistance, which is why
  it keeps a third of the limit in hand. The scan assignment takes chains from the release's
  chain list and does not reorder released members, so chain 3, with no member within 100 um
  of a new register, keeps two buffered links. The cone copy's new session after DRT-1231
  repeats the release repair stage's code, since that stage belongs to release 1.0 and stays
  as it is; eco-7 did not need it, so that path last ran in eco-6. The bench of the signed format
  was judged by hand-made faults, since no drawn mutant lies in the new logic, and an AHB reset
  with the field set is not tested.
- The bench check of the double drop sees the +2 at once but cannot see from outside that
  DROPPED changes exactly two edges after the handshake.
- The per-bit reliability keeps one rival per state, and the block is 50% over the planned
  38,000 cells (mostly the estimator and the tables).
- The 16QAM and 32QAM training symbols and 32QAM bit labels are the block's own rather than
  those of 3GPP TS 45.002 and TS 45.004, as the specification says.

**RTL freeze.** The RTL is frozen at commit 1628154. The one change since the first freeze
(11455ba) answers sign-off's report line "3 of 9775 registers' next states differ from the
RTL: u_estimator.carry_row[43], u_estimator.sum_row[42], u_estimator.sum_row[43]": the
estimator's product registers leave out the 11 bits of each carry-save product that are
always constant, which synthesis removed and the comparison started from unreachable values
(`make booth-proof` proves the constants). rtl/ has not changed since, and every layout figure
above comes from that RTL.

## Using it

The project needs the machine's `signoff` command (the sign-off checker; only its `SIGNOFF
PASS` signs the block off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
Tcl, GNU make, Python 3 with NumPy, ImageMagick for the picture, and the sky130A kit under
`$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the landing checks, run by CI: model self-test, the release proofs and the grade's proofs, `signoff run --only lock,design,bench,coverage,mutants` of the grade (`make grade-bench`), `--only lock,design,bench` of releases 1.0 and 1.1 (`make release-bench`), the grade's flow through placement with the floorplan and scan check and its spoiled copies, `signoff run --early` on the grade's placed database, and the grade's floorplan check against release 1.1; CI runs it as `make -j3 test THREADS=4`. The releases are frozen, so their coverage, mutants and placement left CI for the grade's; the grade's synthesis (8 min) and global placement (17 min at six threads) take CI past the 20-minute aim |
| `make signoff` | releases 1.0 and 1.1 from a clean checkout to GDS and views beside the grade's layout (two makes side by side, eight and six threads), the own checks of all three, and the three sign-off runs (`jdet`, `jdet-soft-signed`, `jdet100`); `SIGNOFF_FLAGS=--record` or `--release` pass on. Before the grade, from an empty build folder at eight threads it took 5,254 s in `signoff-clean`; with the grade it has not been run |
| `make synth`, `make place`, `make cts`, `make grt`, `make drt` | synthesis and the layout stages, each restarting from the stage whose inputs changed |
| `make final gds` | extraction, repair on the routed database, final database, netlists and timing report, and the GDS |
| `make views`, `make check-views` | abstract LEF, Liberty models, flat SDC of each mode, and their read-back against flat timing with the sign-off derates |
| `make eco-sources`, `make eco-layout`, `make eco-views` | release 1.1: the patched RTL and bench, and the ECO on the release database in build/jdet-soft-signed (synthesis, cones, cone copy, repair, final database, GDS) and its views |
| `make grade-trial`, `make grade-profile` | the 100 MHz trial (release 1.1's RTL through the release flow at 10 ns) and its path classes against 80 MHz |
| `make grade-place`, `make grade-cts`, `make grade-layout`, `make grade-bench`, `make grade-early`, `make grade-floorplan`, `make grade-checks`, `make grade-proofs` | the grade in build/jdet100: layout stages, bench with coverage and mutants, early sign-off, floorplan check against release 1.1, own checks and proofs |
| `make eco-bench` | `signoff run --only lock,design,bench,coverage,mutants` of the ECO's configuration (in `make test`) |
| `make eco-scan-shift`, `make eco-xcheck`, `make eco-block-report`, `make eco-check-views`, `make eco-paths` | the flow's own checks on the ECO's database, and its worst paths through the new logic at each corner |
| `make integration-trial` | the abstract routed in a wrapper die and timed through the models (not in CI or `make signoff`) |
| `make booth-proof`, `make clip-proof`, `make load-proof`, `make bound-proof`, `make reset-proof`, `make running-proof` | proofs of the estimator's constant product bits and of five mutants that change no output |
| `make scan-shift`, `make xcheck` | scan shift through every chain and the four-state reset check, in Icarus on the final netlist |
| `make rc-correlation`, `make check-margins`, `make block-report` | global-route estimate against extraction, stage margins against the final slack, and utilization, insertion delay and skew |
| `make checks-spoiled`, `make timing-checks-spoiled`, `make check-views-spoiled`, `make integration-trial-spoiled` | each own check run on a bad input, passing only when the check fails |
| `make rc-fit` | fit the RC table's capacitance through the global-route estimate |
| `make routed-image`, `make layout-image` | pictures of the routed and the placed design |
| `python3 model/make_vectors.py` | remake tests/cases from the reference model |

## Where things are

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, flow baseline, design review |
| rtl/ | SystemVerilog, one module per file; top `jdet` |
| tb/ | top-level testbench |
| model/ | bit-exact Python reference model and vector generator |
| eco/ | release 1.1: patches of the RTL and the bench, and the design file of the patched sources |
| jdet100/ | the 100 MHz grade: its RTL patch and design file |
| tests/cases/ | test vectors written by the model |
| tests/gate/ | gate-level scan shift and reset testbenches |
| tests/formal/ | proofs of the estimator's constant product bits and of the mutants that change no output |
| constraints/ | SDC for the `func` and `shift` modes, and the grade's `func` SDC in constraints/jdet100 |
| flow/ | technology set-up, synthesis and layout scripts, one per stage, and their make rules |
| scripts/ | the floorplan and scan check, and the timing checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| views/ | abstract LEF and Liberty models of the block, written by `make views` |
| runs/ | run table, run records and the sign-off figures |
