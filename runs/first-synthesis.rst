First synthesis
===============

The first synthesis of the whole RTL at ``LANES`` = 8 decided the lane count
and the outline. Yosys kept the units apart through mapping, with the
delay-oriented ABC script and inferred clock gates.

======================== ======== ============
unit                     cells    area (um2)
======================== ======== ============
``u_estimator``          19,435   201,000
``u_tables``             11,049   141,000
``u_acs``                10,064   103,500
``g_lane[0..7]`` (each)  2,090    17,300
``u_intake``             1,597    16,800
``u_ctrl``               1,358    15,500
``u_traceback``          595      6,300
``u_ahb``                388      5,300
``u_output``             348      5,200
whole block              61,750   633,300
======================== ======== ============

The plan expected about 38,000 cells. Twelve lanes would add four lanes and
a compare stage in front of each ACS, so eight lanes is the nearer count and
``LANES`` stays at 8. The estimator and the tables are the units over their
share. The tables were then cut by computing the older-tap terms on request
with the tables' own multiplier (only T_0 and the interferer terms stay in
flops, 8,620 cells), and the estimator's scratch storage was shared (16,698
cells), which brought the block to 56,542 cells in ``trial-placement``.

Timing before placement, with ideal clocks and no wires, was -0.106 ns at
worst (``u_estimator.total_result`` to ``u_estimator.taps``) once the
unbuffered core reset (-15.4 ns on 513 loads) is left aside. No RTL change
was needed for timing at this point.
