Power baseline of release 1.4
=============================

Release 1.5 is to gate each SRAM's clock with its chip enable and to stop
the register groups that run free while the block is idle. Run 29 measures
release 1.4's three layouts with the power checks (Verification, section
Power checks), so that release has a baseline to be judged against. The
layouts are run 28's, the release run of commit f634748, whose DEFs carry
run 13's, run 17's and run 27's hashes. We read each level's finished
netlist and sign-off's files in run 28's build folders in place and copied
nothing from them.

Every figure below is run 29's. Every SRAM figure rests on the kit's
typical-only abstract views of the two SRAMs or on the specification's
power estimates, and is marked as an estimate, and so is every total.

What was run
------------

Commit b289280 with a clean work tree, one level after the other, with
``POWER_BUILD`` naming run 28's build folder of the level (the folder that
holds its ``flow/`` and ``signoff/``), and ``LEVEL`` unset,
``cd_estimator_l2`` and ``cd_estimator_34g``:

::

    make sram-edges SRAM_EDGES_OPTIONS=--report-only
    make idle-power
    make power-split
    make sram-edges-fails
    make idle-power-fails
    make power-split-fails

All eighteen calls exited 0, and each failure case failed with its message
at every level. The failure cases are written into the build folder by
``tests/cases/power/write_cases.py`` at each run. The inputs, by sha256:

====================  =============  ===============  ======================  ============
level                 ``6_final.v``  ``6_final.def``  sign-off's ``TT.spef``  ``power_mw``
====================  =============  ===============  ======================  ============
``cd_estimator``      a50b2f563c48   18877eae67dc     7563bbc57435            161.2
``cd_estimator_l2``   43f7f6756153   ea0f48c55a00     613c5df87054            144.2
``cd_estimator_34g``  73631752895f   a6722f7ef2a7     87aa7e27083d            172.0
====================  =============  ===============  ======================  ============

The grade's sign-off folder is ``signoff/cd_estimator``, after its top, as
``make signoff`` names it, and ``POWER_SIGNOFF`` defaults to the same.

Idle power
----------

The 10,000 idle core cycles after a search of one hypothesis, at TT, in mW:

=================================  ==============  ===================  ==================
group                              cd_estimator    cd_estimator_l2      cd_estimator_34g
=================================  ==============  ===================  ==================
leakage, standard cells            0.136           0.067                0.185
leakage, SRAMs (estimate)          2.191           1.933                2.191
running clock tree                 2.321           1.917                2.668
of it the bus clock's branch       0.077           0.083                0.069
bus domain                         0.068           0.069                0.070
rest                               50.545          44.818               53.751
of it SRAMs (estimate)             48.597          42.880               51.672
of it registers                    1.919           1.898                2.054
of it logic                        0.029           0.040                0.025
total (estimate)                   55.261          48.804               58.866
=================================  ==============  ===================  ==================

The SRAMs' clocks make the idle power. The kit's view charges 1.345 pJ on
each rise and each fall of an SRAM's ``clk``, whatever ``ce_in`` is, which
gives 2.859 mW a macro at 941 ps and 3.040 mW at 885 ps. Those 48.6 mW of
the four-lane block, 88% of its idle total, are what the SRAM clock gates
can save in the kit's view. The registers outside the bus domain draw 1.9
mW, nearly all of it internal power of their clocked pins, since their data
hold still, and the running tree draws 2.3 mW. Those are what the idle stop
can cut where its gates stop a branch. The bus domain, which must keep its
clock, draws 0.07 mW and its branch of the tree 0.08 mW. The SRAMs' leakage
(128.9 uW a macro in the kit's view) stays.

::

    idle power: .../flow/6_final.v at TT, 10000 idle core cycles over 9410000 ps
    running clock tree                       737     2.321     4.2%
      of it the bus clock's branch            15     0.077
    bus domain                               149     0.068     0.1%

The four-lane block's bus domain is 100 registers on ``axi_clk`` and 49
logic cells that feed nothing else. Every pin took its activity from the
VCD, and the timer's own total matched the sum of the instances.

SRAM clock edges
----------------

Rising edges at the SRAM clock pins in the ``workload`` run, in which the
bench ended with BENCH PASS at every level:

===================  ==========  =========  =========  ===========  ==========  =========
level                core edges  SRAM kind  edges      enable high  enable low  share low
===================  ==========  =========  =========  ===========  ==========  =========
``cd_estimator``     259,691     CAP (5)    1,298,455  14,592       1,283,828   98.9%
``cd_estimator``     259,691     WS (8)     2,077,528  610,560      1,466,912   70.6%
``cd_estimator``     259,691     TW (4)     1,038,764  640,000      398,736     38.4%
``cd_estimator``     259,691     all (17)   4,414,747  1,265,152    3,149,476   71.3%
``cd_estimator_l2``  419,291     CAP (5)    2,096,455  14,592       2,081,828   99.3%
``cd_estimator_l2``  419,291     WS (8)     3,354,328  610,560      2,743,712   81.8%
``cd_estimator_l2``  419,291     TW (2)     838,582    639,488      199,080     23.7%
``cd_estimator_l2``  419,291     all (15)   6,289,365  1,264,640    5,024,620   79.9%
===================  ==========  =========  =========  ===========  ==========  =========

The grade's counts equal the four-lane block's to the edge: it is the same
RTL and bench at a shorter period. Every SRAM sees every core edge, and
each has seven edges with an unknown enable, its first seven, before the
reset reaches the enable flops. Each level misses the target of no edge
with the enable low, at every SRAM:

::

    sram edges: TARGET MISSED, 3149476 edges without chip enable at 17 of 17 SRAMs, where the target is none (reported only)
    sram edges: TARGET MISSED, 5024620 edges without chip enable at 15 of 15 SRAMs, where the target is none (reported only)

With the kit's view charging every edge the same, an SRAM clock that ran
only on edges with the enable high would take the four-lane block's SRAM
clock-pin power in the workload from 48.6 mW to 28.7% of it, about 13.9
mW, a figure derived from the counts above and an estimate.

Workload power split
--------------------

Sign-off's power of the ``workload`` run at TT (run 28), in mW:

======================================  ==============  ===================  ==================
group                                   cd_estimator    cd_estimator_l2      cd_estimator_34g
======================================  ==============  ===================  ==================
SRAM clock pins, kit view (estimate)    48.597          42.880               51.672
SRAM other pins, kit view (estimate)    0.936           0.717                0.966
SRAM power estimates (estimate)         92.000          85.000               97.820
registers                               6.283           5.240                6.819
logic                                   7.039           5.130                7.611
clock tree                              3.996           3.260                4.732
leakage, standard cells                 0.166           0.072                0.221
leakage, SRAMs, kit view (estimate)     2.191           1.933                2.191
total (estimate), ``power_mw``          161.208         144.233              172.032
======================================  ==============  ===================  ==================

The specification's estimates of 6.0 and 3.5 mW a macro (6.38 and 3.72 mW
for the grade) appear in no row of ``power/instances.tsv`` and in neither
``macro0.lib`` nor ``macro1.lib``. Those two are the kit's views with the
read data's arc from ``clk`` made combinational, and their power tables
unchanged. Sign-off adds the estimates to ``power_mw`` alone, and at each
level the total less the instances equals the limits file's estimates for
the level's macros (13 x 6.0 + 4 x 3.5 = 92.0 mW at four lanes). The SRAMs'
kit view is the same in the workload as in idle, 48.6 mW at four lanes,
since it charges every clock edge alike. The SRAMs make 89.2% of the four-
lane workload total, 90.5% of the derivative's and 88.7% of the grade's, and
the specification's estimates alone 57.1%, 58.9% and 56.9%.

Run times
---------

On the shared machine, one level at a time, the simulations at two
threads and the timer at one:

====================  ============  ========================  ============  ======================
level                 sram-edges    idle-power (sim, timer)   power-split   the three -fails
====================  ============  ========================  ============  ======================
``cd_estimator``      19 s          113 s (18 s, 93 s)        2 s           44 s
``cd_estimator_l2``   24 s          95 s (24 s, 70 s)         2 s           48 s
``cd_estimator_34g``  18 s          113 s (18 s, 93 s)        2 s           44 s
====================  ============  ========================  ============  ======================

Each idle VCD is 210 to 241 MB, in the level's build folder.

What was not checked
--------------------

- The SRAM figures rest on a typical-only abstract view with a flat
  clock-pin energy and on the specification's estimates for an active
  macro. Neither says what a real SRAM draws while its clock is stopped or
  runs with its enable low, so the savings above are estimates.
- Sign-off's ``TT.spef`` is byte for byte its ``SS.spef`` and ``FF.spef``:
  one extraction of the kit's RC rules serves every corner.
- The activity comes from simulations without cell delays, so glitch power
  is left out, as in sign-off.
- The idle window follows a search of one hypothesis on one block with the
  interrupt disabled. Idle after a reset alone, after a longer search or
  with ``estimate_irq`` high was not measured.
- The bus domain's logic is the cells that feed only bus registers or bus
  outputs. A cell that also feeds the core counts in the rest.
- Edges with an unknown chip enable, the first seven of each SRAM, are not
  judged.
- The power checks are not part of CI, which builds no finished layout.
