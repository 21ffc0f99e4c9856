100 MHz trial profile
=====================

Before anything was changed for the 100 MHz grade, release 1.1's RTL went
through release 1.0's flow unchanged, with only the clock shortened to
10.0 ns: ``make grade-trial THREADS=8`` (synthesis with the release's
settings, the released floorplan, scan, power grid, timing-driven placement,
repair, the clock tree and repair after it, all against
constraints/jdet100/func.sdc). The repairs aim at the release's stage
margins (0.50 ns at placement, 0.45 ns after the tree), so the slacks below
are what the release flow leaves after trying. ``make grade-profile`` then
sorted the worst path of every endpoint into classes by start and end
(scripts/path_classes.tcl), at placement with ideal clocks and after the
tree with propagated clocks, and ran the same script on release 1.0's own
databases at 12.5 ns. Release 1.0's netlist differs from 1.1's only in the
soft format's registers at the result port.

::

  stage 3_1_gpl took 739 s
  stage 3_3_dpl took 146 s
  stage 4_1_cts took 566 s
  tree ss_100C_1v60 setup: worst -1.989 ns, total negative -475.659 ns
  repaired ss_100C_1v60 setup: worst -0.512 ns, total negative -61.353 ns
  repaired ff_n40C_1v95 hold: worst 0.043 ns, total negative 0.000 ns
  repaired: 62674 cells, utilization 48.1%

Path classes
------------

Worst setup slack at ss_100C_1v60 in ns, with the number of failing
endpoints in parentheses, and worst hold at ff_n40C_1v95 after the tree.
The 80 MHz columns are release 1.0 at the same stages.

=================================== ============= ============= ============= ============ ========
class                               placed 80 MHz placed 10 ns  tree 80 MHz   tree 10 ns   hold ff
=================================== ============= ============= ============= ============ ========
``res_ready`` into the output queue +1.164        +0.116        +0.793        +0.137       +0.109
sample port (header checks, ready)  +5.221        +3.204        +2.100        +1.017       +0.180
SRAM read into traceback            +1.342        +0.112        +0.697        -0.183 (6)   n/a
other SRAM reads                    +2.271        +0.929        +2.072        +0.874       n/a
SRAM address, data, enables         +5.201        +1.469        +5.025        +2.292       +0.048
ACS loop                            +2.362        +0.329        +1.977        +0.165       +0.044
clock gate enables                  +2.894        -0.818 (4)    +1.240        -0.041 (1)   +0.096
tables into lanes                   +10.472       +8.196        +3.155        +0.441       +0.062
ACS into lanes                      +2.254        +0.748        +2.365        -0.104 (5)   +0.045
inside the lanes                    +1.445        -0.012 (1)    +1.383        -0.136 (7)   +0.055
estimator                           +1.186        -0.193 (108)  +0.878        -0.224 (142) +0.045
tables                              +1.318        +0.216        +0.955        -0.023 (3)   +0.056
control into estimator              +0.489        -1.447 (469)  +0.460        -0.512 (164) +0.052
result outputs                      +3.872        +1.374        +3.538        +1.035       +0.337
AHB slave and crossings             +7.256        +5.114        +7.218        +5.064       +0.139
=================================== ============= ============= ============= ============ ========

Clock tree of ``clk_core`` at ss_100C_1v60 (registers only)::

  release 1.0 at 12.5 ns   9620 pins   least 5.216   mean 5.794   most 7.153   spread 1.937
  trial at 10 ns           9627 pins   least 4.871   mean 5.480   most 6.473   spread 1.602

Causes
------

**The clock tree.** The worst path after the tree, ``u_ctrl.header[2][7]``
into ``u_estimator.vector_im[0][22]``, launches at 6.35 ns and captures at
5.04 ns. Its launch branch holds ten delay buffers in a row (2.1 ns) and a
second string of three, which the tree builder inserted to balance the
branch of ``u_ctrl``'s inferred gate against the estimator's registers,
which sit behind two gates (the unit gate ``u_estimator.u_clock_gate`` and
an inferred gate below it). The builder inserted 161 delay buffers in all.
The same nesting in ``u_traceback`` and in the SRAM clock branch made the
traceback read lose 1.3 ns between the SRAM's clock pin and the capture
register. Every class inside the block lost between 0.3 and 1.3 ns from
placement to the tree, while the ports, which are counted from the mean
arrival, did not. The tree, not the logic, is the largest single cause.

**Control into the estimator.** About 8.5 ns of logic runs from the
descriptor registers through the descriptor select in ``u_ctrl`` and twenty
levels in the estimator. At 12.5 ns it had 0.46 ns to spare, and at 10 ns it
fails by 1.45 ns at placement even with ideal clocks.

**The estimator's own paths.** ``total_result`` drives 18 loads from a
small scan flop (1.1 ns), then four ``mux2_1`` in a row take 3.4 ns before
a fan-out of 32.

**The traceback read.** After the SRAM's clock-to-output the state select
takes three ``mux2`` levels and two placement buffers (3.2 ns) in the half
cycle. Without the skew loss it would still have only 0.11 ns, as placed.

**Port paths.** ``res_ready`` and the sample port pass, but only because
repair sized their cones: ``res_ready`` reaches ``queue_count`` through a
``nor2b``, a buffer, an ``and3`` and a ``mux2``, with the load enable fanning
out to every result register, and ``smp_last`` passes six gates to
``smp_ready``. These are the paths that lost the whole 2.5 ns (the plan's
estimate was -0.95 ns and -0.29 ns for the routed block). The sample port's
inputs also carry a 1.17 ns hold buffer (``dlygate4sd3_1``) from the tree's
arrival at ff.

**The ACS loop** keeps +0.17 ns after the tree and +0.33 ns placed. It is
already a Kogge-Stone add with the compare beside it, so a faster adder
alone gains little, and the loop is not among the failing classes.

What follows
------------

The grade's design (the specification, section "100 MHz grade") takes each
class in turn: one level of clock gating between root and register, the
SRAM clock pins moved ahead of their readers, the descriptor fields that the
estimator reads registered ahead of use, the estimator's select chain and
fan-out, the SRAM read data into a register with no logic in front, and the
port inputs through one select. Hold at ff was met after repair in every
class, with +0.043 ns the worst.

Not run: global and detailed routing of the trial. The trial's figures after
the tree already carry the release flow's repair, so they are not the
unrepaired netlist.
