# JDET

JDET is the uplink joint detector of a four-carrier GSM/EDGE small-cell baseband chip. It takes
EGPRS2 16QAM and 32QAM bursts from the derotator, estimates the channels of the wanted user and
of one GMSK co-channel interferer over the training sequence, runs a joint 8-state trellis over
both halves of the burst on eight lanes, and hands hard decisions with a 6-bit reliability for
each bit to the channel decoder exactly 11,000 core cycles after the burst's last sample. It is
one flat block in sky130 (sky130_fd_sc_hd and seven sky130_sram_1kbyte_1rw1r_32x256_8 macros)
at 80 MHz, with an AHB-Lite slave on a 40 MHz bus clock. The block has no hierarchy in the
layout: `jdet` is the only level, so there is no timing across levels to script.

<img src="runs/full-pass.png" width="480" alt="routed layout">

## Targets and results

Figures come from commit 6f729ec (the layout `full-pass-4` of the run table in runs/), built
by that commit's flow with `make final gds THREADS=8` from the detailed route, as its ECO stage
does when no slack is negative, and judged by `signoff run signoff/jdet.toml --record`
(signoff 1.6d; figures in runs/signoff.csv).
The verdict is **SIGNOFF OPEN**: the block is **not signed off**, and the open items are listed
in signoff/pending.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60, 0.375 ns uncertainty, 5% OCV | setup slack +0.656 ns at ss, +3.05 at tt, +3.96 at ff | met |
| hold | not negative at any corner, 0.05 ns uncertainty | +0.029 ns at ff, +0.013 at tt, +0.110 at ss | met, no margin beyond the uncertainty |
| scan shift | 50 ns on both clocks (mode `shift`) | every setup and hold item of the mode met; 8 chains shift clean in gate simulation | met |
| clock-pin slew | 150 ps at tt | 140.7 ps | met |
| port registers | within 0.5 ns of the mean clock arrival | 0.40 ns (clk_core), 0.05 ns (hclk) | met |
| fixed latency | exactly 11,000 cycles, both modulations | 11,000 min and max over every bench run | met |
| throughput | a burst every 11,540 cycles | 8,715 cycles mean spacing, 32QAM | met |
| processing time | fits the 11,000-cycle release | 8,958 cycles worst (PROC register) | met |
| size | about 38,000 cells planned | 57,115 cells at synthesis, 64,410 after routing | 50% over the plan, inside the specification's 76,000 |
| outline | 45% utilization, 1.6:1 | 2,679.04 x 1,675.52 um (4.49 mm2, 1.60:1); 48.2% of the core after routing | met |
| static IR drop | 3% per rail | 0.36% on VDD, 0.30% on VSS, fed at the 60 and 62 met5 edge points | met |
| power | reported | 85.1 mW on `test=workload` at tt, 52.8 mW of it the SRAMs' assumed 6 mW each | figure |
| layout checks | clean | DRC 0 of 236 rules, LVS, 0 router markers, antenna, grid, placement | met |
| function and logic | bench, gate simulation, equivalence, RTL comparison | bench, gatesim (RTL, synthesized and final netlists), equiv, structure and crossings pass; RTL comparison reads 3 of 9,775 registers as differing | open (signoff/pending) |
| verification | 90% lines and branches; 85% and 70% of mutants | 98.8% lines, 96.4% branches; 28 of 30 and 17 of 20 mutants | met |
| own checks | scan shift, four-state reset, stage margins, RC correlation | the first three pass; RC correlation +4.56% mean (limit 2%) | open (signoff/pending) |

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model with per-bit
reliabilities, the full RTL (frozen), the testbench (ten runs, coverage and mutants run in CI),
both constraint modes, and the flow from synthesis through placement, clock tree, global and
detailed route, extraction and GDS, each stage a make target that restarts from changed inputs.
The sign-off run of the layout `full-pass-4` passes every check but one: timing in both modes
at all three corners, clocks, electrical, DRC, LVS, routing, antenna, grid, power and IR drop,
bench, gate simulation, equivalence with synthesis, structure, crossings, coverage, mutants
and goals. The flow's scan shift simulation, four-state reset check and stage margin check pass.
The design review's thirteen cases each have their test (doc/design_review.rst).

Open, each in signoff/pending with its figure:

- Sign-off's RTL comparison reads three estimator registers (`u_estimator.carry_row[43]`,
  `sum_row[42]`, `sum_row[43]`) as differing from the RTL. Their fan-in holds flops that
  synthesis removed as redundant, which the comparison starts at values the design cannot reach. The
  final netlist passes the bench and equals the synthesized one, and the cure is an RTL
  change after the freeze.
- The RC correlation: the global-route estimate lies +4.56% above extraction on the 500 worst
  paths (limit 2%), though the same check passed on the previous layout (+0.55%). The
  estimate errs on the slow side, and no endpoint that met its stage margin fails.
- The ECO stage's incremental route: a hold repair to 0.05 ns left 10 shorts it could not
  clear, so the stage now repairs only negative slack, and the final database is the detailed
  route's (hold +0.029 ns at ff by the flow's extraction, +0.013 ns at tt by sign-off's).

The block is larger than planned (57,115 cells against about 38,000, mostly the estimator and
the tables), and the 16QAM and 32QAM training symbols and 32QAM bit labels are the block's own
rather than those of 3GPP TS 45.002 and TS 45.004, as the specification says. Hand-off views
beyond the database, GDS, netlists, DEF and SPEF (an abstract LEF and Liberty timing views)
are not written yet.

**RTL freeze.** The RTL is frozen at commit 11455ba: rtl/ has not changed since, and every
layout figure above comes from that RTL. A later RTL change reopens the layout and the sign-off
run.

## Using it

The project needs the machine's `signoff` command (the sign-off checker; only its `SIGNOFF
PASS` signs the block off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
Tcl, GNU make, Python 3 with NumPy, ImageMagick for the picture, and the sky130A kit under
`$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the landing checks, run by CI: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its spoiled copies |
| `make signoff` | the whole block from a clean checkout to GDS, the flow's own checks and the full sign-off run (about an hour and a half at eight threads) |
| `make synth`, `make place`, `make cts`, `make grt`, `make drt` | synthesis and the layout stages, each restarting from the stage whose inputs changed |
| `make final gds` | extraction, repair on the routed database, final views and timing report, and the GDS |
| `make scan-shift`, `make xcheck` | scan shift through every chain and the four-state reset check, in Icarus on the final netlist |
| `make rc-correlation`, `make check-margins`, `make block-report` | global-route estimate against extraction, stage margins against the final slack, and utilization, insertion delay and skew |
| `make checks-spoiled`, `make timing-checks-spoiled` | each own check run on a bad input, passing only when the check fails |
| `make routed-image`, `make layout-image` | pictures of the routed and the placed design |
| `python3 model/make_vectors.py` | remake tests/cases from the reference model |

## Where things are

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file; top `jdet` |
| tb/ | top-level testbench |
| model/ | bit-exact Python reference model and vector generator |
| tests/cases/ | test vectors written by the model |
| tests/gate/ | gate-level scan shift and reset testbenches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, synthesis and layout scripts, one per stage, and their make rules |
| scripts/ | the floorplan and scan check, and the timing checks |
| signoff/ | sign-off configuration, the specification's locked limits and the pending list |
| runs/ | run table, run records and the sign-off figures |
