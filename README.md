# JDET

JDET is the uplink joint detector of a four-carrier GSM/EDGE small-cell baseband chip. It takes
EGPRS2 16QAM and 32QAM bursts from the derotator, estimates the channels of the wanted user and
of one GMSK co-channel interferer over the training sequence, runs a joint 8-state trellis over
both halves of the burst on eight lanes, and hands hard decisions with 6-bit reliabilities to
the channel decoder exactly 11,000 core cycles after the burst's last sample. It is one flat
block in sky130 (sky130_fd_sc_hd and seven sky130_sram_1kbyte_1rw1r_32x256_8 macros) at 80 MHz,
with an AHB-Lite slave on a 40 MHz bus clock.

<img src="runs/trial-placement.png" width="480" alt="placed layout">

## Targets and results

Figures come from commit 8d9962b, built by `make test` from a fresh clone with an empty build folder (17 minutes at eight threads); later commits add the clock tree and global route trials and documents. The block has
not been through routing or a full sign-off run, so it is **not signed off**.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60, 0.375 ns uncertainty, 5% OCV | placed WNS 0.000 ns, worst slack +0.284 ns (ideal clocks) | runs/trial-placement.rst |
| add-compare-select | closes in one cycle | +2.892 ns slack on the placed ACS loop | runs/trial-placement.rst |
| fixed latency | exactly 11,000 cycles, both modulations | 11,000 min and max over every bench run | `make bench` |
| throughput | a burst every 11,540 cycles | 8,715 cycles mean spacing, 32QAM | `make bench`, test=workload |
| processing time | fits the 11,000-cycle release | 8,958 cycles worst (PROC register) | `make bench` |
| size | about 38,000 cells | 56,542 cells, 0.59 mm2 of standard cells | runs/first-synthesis.rst |
| utilization at floorplan | 45% | 44.87% | runs/trial-placement.rst |
| outline | 1.6:1 | 2,674.90 x 1,672.80 um (1.599) | runs/trial-placement.rst |
| scan | 8 chains, clock gating throughout | 7 x 1,364 clk_core flops and 82 hclk flops; 213 clock gates | runs/trial-placement.rst |
| hold at ss and ff | 50 ps uncertainty, both corners | +0.044 ns at ff after global route (trial) | runs/clock-tree-global-route.rst |
| clock slew, port skew | 150 ps at tt; port registers within 0.5 ns of the mean | one pin at 0.255 ns; res_last_reg 0.57 ns (trial) | runs/clock-tree-global-route.rst |
| static IR drop | 3% per rail | 0.45% estimate before routing | doc/spec.rst, Power grid |
| DRC, LVS, sign-off timing with extraction | clean | not run: no detailed route yet | |

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model and its vectors, the full
RTL, the self-checking testbench (nine runs, all passing; 98.8% of lines and 96.5% of branches
covered; 28 of 30 and 16 of 20 mutants caught, the survivors explained in the specification),
both constraint modes, and the flow through placement with its floorplan and scan checks.
`signoff run --only lock,design,bench,coverage,mutants` passes, and so does `signoff run --early`
on the placed database.

Started: the clock tree and global route stages with their margin table (flow/margins.tcl). On
the trial design they close setup and hold at both corners with no routing overflow, and leave
one port register's skew, one clock pin's slew and one antenna net open.

Open: detailed routing, ECO, fill, extraction, the full `signoff` run and its pending list,
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), the scan shift simulation, the
four-state reset simulation and the RC correlation. The cell count is about half again the
plan's estimate (the estimator and the tables), and the 16QAM and 32QAM training symbols and
32QAM bit labels are the block's own rather than those of 3GPP TS 45.002 and TS 45.004, as the
specification says.

## Using it

The project needs the machine's `signoff` command (the sign-off checker), Yosys with read_slang,
OpenROAD, Verilator, KLayout, Tcl, GNU make, Python 3 with NumPy, and the sky130A kit under
`$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the landing checks, run by CI: model self-test, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its spoiled copies |
| `make synth`, `make place` | synthesis, and the layout stages through detailed placement |
| `make cts`, `make grt` | clock tree with repair at both corners, and global route |
| `make layout-image` | the picture of the placed design |
| `python3 model/make_vectors.py` | remake tests/cases from the reference model |

## Where things are

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file; top `jdet` |
| tb/ | top-level testbench |
| model/ | bit-exact Python reference model and vector generator |
| tests/cases/ | test vectors written by the model |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, synthesis and layout scripts, one per stage |
| scripts/ | the floorplan and scan check |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | run table and run records |
