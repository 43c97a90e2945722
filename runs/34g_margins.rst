34 GBd grade: margins before tape-out
=====================================

Release 1.5 signed the grade off with its skew at 79.5 ps against the
80 ps limit and its farthest cell 39.9 um from a spare cluster against
40 um. During that closure the skew moved between 73 and 99 ps with small
changes of placement, so the figure had been found rather than designed.
Release 1.6 lays the grade out again from its release 1.5 netlist
(``1_synth.v`` sha256 343fae8402ed), on the same die, macros, pins and
straps, with a tree designed for the margin rule of the plan:

==========================================  ==========  ============
figure (SS unless named)                    limit       margin rule
==========================================  ==========  ============
skew over every core sink, SRAMs included   80 ps       75 ps
insertion, core and bus sinks               350, 420    345, 415 ps
spare reach, farthest cell                  40 um       38 um
setup                                       0 ps        +10 ps
hold at SS, TT and FF, both modes           10 ps       10 ps
==========================================  ==========  ============

Skew and insertion are the project's measure (``flow/clock_report.py`` on
the finished layout and the flow's extraction), the specification's.
Every run below was made at four threads. Run 33 is the exploration, in a
scratch worktree from commit 25140bf with the settings given in a file of
their own; run 34 is the grade's sign-off with ``--record`` at the
candidate commit b956ab1; run 35 is the two margin layouts (``make
margin-layouts``); run 36 is the release run; run 37 repeated run 34 in a
new clean clone after the machine was restarted, which had emptied the
build disk with run 34's folders. Run 37 gave the same netlist, DEF and
sign-off figures as run 34, and the figures below that come from the
finished layout were read from run 37's folders.

.. image:: 34g_tree_routing.png
   :width: 500

Where release 1.5's tree lost its margin
----------------------------------------

We traced every sink of release 1.5's finished grade to its gate copy and
branch root and counted the pads on its path. The earliest and latest sink
groups at SS were these (``6_final_clock.rpt`` and the sink table):

::

    ss: core insertion 253.5 to 333.0 ps, skew 79.5 ps (SRAMs included)
    lanes                        clk  2512  253.5  325.8  72.3
    sequencer and register file  clk  1116  289.1  333.0  43.9

    253.5  254.0  lane 2 gate, copy 9    10 sinks, 0 pads
    255.2         CAP1 clock gate         8 pads
    259.0  280.9  lane 2 gate, copy 13   31 sinks, 0 pads
    317.4  318.0  lane 2 gate, copy 2    20 sinks, 0 pads
    324.6  325.1  bank address idle gate, copy 6   55 sinks, 7 pads
    330.9  333.0  sequencer idle gate, copy 11     20 sinks, 6 pads

- **Gate copies below one root.** The balance pads each branch at its
  root until the middle of its window meets the latest branch. A lane
  gate's 15 copies span 165 um (x 28 to 210 um) below one root at the tap
  near x = 96 um, so the copies of lane 2 arrived between 253.8 and
  317.6 ps with no pad at all. The branch's middle was on target, and its
  early copies were the die's earliest sinks.
- **Idle-gate branches.** The same holds for the idle gates' copies by tap.
  The sequencer's branch took 6 pads for its early copies, and its copy 11,
  40 ps later than its siblings, took them too and became the latest sink.
- **SRAM lead and pad step.** The SRAMs aim 40 ps ahead of the registers'
  target, and a pad (BUFx2, L) gives 13 to 18 ps at SS. CAP0 and CAP1, 8
  pads each, came at 255.2 and 255.7 ps, next to the earliest lane copies.
- **Spare reach.** The corridors are kept free of clusters. The port
  buffers in the south corridor under WS2 are reached only from clusters at
  x = 96 and 157 um above the corridor. ``output5155`` at (127.0, 4.1) um
  ended 39.8 um from the nearest one at placement and 39.9 um at the end.
  Under WS6 the same gap left ``input5081`` 38.0 um away once the first
  corridor cluster moved the placement.

The trunk is a further cause that we did not change. It runs from the
port in the capture channel along the midline, so its taps arrive between
57 and 166 ps at SS (placement's estimate), and every western branch is
padded by up to about 100 ps to meet the eastern ones.

What was tried
--------------

Each attempt was judged first on the tree stage's branch report
(placement's wire estimate), and the promising ones through routing. The
settings went into a scratch copy of the level file, and each attempt ran
in a folder of its own.

=========================================================  ========  ==========  ===========  ======
attempt (run 33)                                           skew      insertion   reach (um)   pads
=========================================================  ========  ==========  ===========  ======
release 1.5's settings, estimate                           82.5      336.0       --           235
each copy balanced alone, aim the latest copy, estimate    56.9      342.6       --           880
copies fed from their nearest taps, estimate               137.8     399.8       --           350
copies fed from taps and balanced alone, estimate          127.4     403.2       --           660
pads shared at the copies' root, then each copy, estimate  60.4      344.2       --           570
same, copies stop short of the aim, SRAM lead 30           49.6      344.2       --           520
same, pads placed twice (final, run c4)                    45.4      337.3       37.0         457
same, a cluster in the south corridor (final)              39.8      341.1       34.9         444
same, copies aim 10 ps below the latest (final)            44.9      334.1       38.0         396
same, SRAM gates with a buffer at the tap (final)          37.6      334.7       38.0         369
same, three corridor clusters (final, the layout)          35.4      332.0       33.2         355
fill reach 27 um in place of 31 (final)                    45.2      348.9       38.4         475
=========================================================  ========  ==========  ===========  ======

- **Copies fed from their nearest taps** made things worse. The taps in the
  east are late on the trunk, so the copies there came at 282 to 323 ps
  before any pad. Those branches were then padded past the target.
- **Each copy balanced on its own** removes the spread between copies, but
  pads at every copy cost clock power. The copies below one root share the
  pads that their latest copy needs, so only the rest goes to each copy's
  clock pin. The first pass aimed at the latest copy seen before any pad,
  which moved by up to 10 ps once the pads loaded the tree. The balance
  now places its pads, finds the latest copy that took no pad of its own,
  takes every pad out and places them again for that aim.
- **Estimate against routing.** At the end, the long unpadded branches
  arrived about 12 ps earlier than placement's estimate (lane 3's copy 10:
  314.6 ps estimated, 302.7 ps routed), and the pad chains a few ps later.
  The latest sinks were then padded copies. The copies now aim 10 ps
  below the latest copy without a pad, and a copy takes a pad only where
  its gap exceeds 1.3 pad delays. Registers then stop short of the aim
  rather than pass it, since the SRAMs lead them anyway.
- **SRAM gates.** Each SRAM gate stands 3 um from its SRAM's clock pin, up
  to 90 um from the spine. A BUFx4 of its own at the tap drives that wire,
  and the SRAMs lead by 30 ps in place of 40.
- **Spare clusters in the corridors.** A lower fill reach (27 um) added 58
  clusters, overflowed the first global route on 2 gcell edges and still
  left the corridor buffer at 38.4 um, because no room exists nearer
  outside the corridor. The grade now lists three spots inside the
  corridors, under WS2 and WS6 in the south one and under WS3 in the north
  one, and a cluster is placed at each. The specification (section Spare
  cells) and the spare check allow a cluster in a corridor only at a spot
  that the level lists. The check failed on the first record run, before
  it knew the spots, and two new failure cases cover the rule.

All of these are settings of the grade's level file
(``balance_gate_copies``, ``copy_aim_below``, ``sram_lead``,
``sram_gate_root``, ``spare_corridor_clusters``, and the spare count of
109). With them absent the shared scripts do what release 1.5 did. After
the change under ``flow/``, the four-lane block and the derivative were
rebuilt through routing from release 1.5's build folders, and their
netlists, DEFs and SPEFs kept run 31's hashes (da0eec72072c,
c6a25c136b1e, 2571e2ce24e0 and 5427f77e8f32, b78c8803c7a7, 713cf2ab378b).

Two measures of skew
--------------------

The margin is held on the project's measure, which is the specification's
(section Clock tree): the spread of the latest arrival at SS over every sink
of the core domain, the SRAMs' clock pins included, from the flow's own
extraction with no derate (``flow/clock_sinks.tcl`` and
``flow/clock_report.py`` on ``6_final.odb`` and the layout's SPEF).
Sign-off's ``clock_skew_ns`` is its own figure: the late arrival at the
registers' clock pins alone (5,622 pins in every level's netlist, no SRAM
pin), on its own extraction, with the SDC's 5% derates applied (0.95 early,
1.05 late).

=====================  ==========  ===============  ===============
level and layout       project's   project's,       sign-off's
                       (SRAMs in)  registers only   ``clock_skew_ns``
=====================  ==========  ===============  ===============
``cd_estimator``       72.4        58.4             61.0
``cd_estimator_l2``    64.4        58.2             57.4
grade, release 1.5     79.5        79.5             79.8
grade, release 1.6     35.4        34.6             35.5
=====================  ==========  ===============  ===============

Skew in ps at SS. The four-lane and derivative figures are run 31's layouts
(run 32's sign-off reports), the grade's release 1.5 figure is run 32's and
its release 1.6 figure run 34's. The sets differ first: the SRAMs lead the
registers by design (40 ps at four and two lanes, 30 ps in the new grade),
so at four lanes their pins are the earliest sinks and add 14.0 ps to the
project's figure. On the registers alone the two figures differ by the
extraction and the derate, by -0.8 to +2.6 ps; we did not separate the two.
Where the SRAMs are not the earliest sinks (the grade in release 1.5) the
figures agree within 0.3 ps. Sign-off's figure is not a limit of the
specification; the margin rule is met on both.

The tree of release 1.6
-----------------------

On the finished layout of run 34 the groups at SS are these
(``6_final_clock.rpt``, the project's measure):

::

    group                        clock     sinks   ss min  ss max spread
    capture store                clk           5    296.6   309.5   12.9
    lanes                        clk        2512    297.4   326.2   28.8
    pass engine control          clk        1213    304.1   331.8   27.7
    sequencer and register file  clk        1116    309.2   332.0   22.9
    bus domain                   axi_clk     100    316.1   324.0    7.9
    ss: core insertion 296.6 to 332.0 ps, skew 35.4 ps (SRAMs included); bus insertion at most 324.0 ps
    ss: balance the clk pin against 315.6 ps, the mean arrival at 5622 core registers; bus registers 318.6 ps

and the paths to the extremes (``6_final_clock_path.rpt``):

::

    latest: u_register_file.tw_write_data\[59\]$_DFFE_PP_/CLK at 332.0 ps, (120.8, 112.2), 15 levels
    earliest register: u_transform.g_lane\[2\].u_lane.upper_i\[6\]$_DFF_P_/CLK at 297.4 ps, (195.0, 118.9), 10 levels
    earliest: CAP1.u_ram/clk at 296.6 ps, (41.6, 98.7), 13 levels
    path               arrival levels    port   trunk     pad  branch    tree    gate   other
    latest               332.0     15     5.9   110.5   136.1    23.7    36.8    19.1     0.0
    earliest register    297.4     10     5.9    84.1     0.0    28.1   155.8    23.5     0.0
    earliest             296.6     13     5.9    54.1   167.4     0.0     0.0    46.7    22.7

- **Latest**, the register file's idle gate, copy 8 at the trunk's fourth
  tap (x = 120 um): six pads at the copies' shared root and one at the
  copy's clock pin. Its pad step is what remains: a pad gives 17.7 to
  22.7 ps at SS, and the copy takes one only where its gap to the aim
  exceeds 1.3 pad delays, so a padded copy ends up to about 8 ps past the
  aim.
- **Earliest register**, lane 2's gate, copy 7, with no pad of its own: the
  copies aim 10 ps below the latest unpadded copy, and this one is that far
  below on its routed wire.
- **Earliest sink**, CAP1's clock pin: the SRAMs lead by design, now 30 ps
  ahead of the registers' aim from a buffer of their own at the trunk
  (``clock_sram_root_sram_CAP1``), nine pads and the SRAM's gate.

The spread inside a group is now the gates' own subtrees (lanes 28.8 ps,
pass engine control 27.7 ps), where release 1.5 had the copies' spread on
top. The trunk was not changed, so the western branches still carry the
pads that bring them to the eastern taps: the latest path above has 110.5 ps
of trunk, CAP1's 54.1 ps.

Before and after
----------------

Release 1.5's figures are run 31's (its record run, which run 32
repeated); release 1.6's are run 34's, which run 37 repeated. Skew and
insertion are the project's measure at SS; slacks and the rest are
sign-off's.

================================================  ==========  ============  ==============  ==============
figure                                            limit       margin rule   release 1.5     release 1.6
================================================  ==========  ============  ==============  ==============
skew over core sinks with SRAMs (SS)              80 ps       75 ps         79.5 ps         **35.4 ps**
insertion, core sinks (SS)                        350 ps      345 ps        333.0 ps        **332.0 ps**
insertion, bus sinks (SS)                         420 ps      415 ps        305.5 ps        **324.0 ps**
spare reach, farthest cell                        40 um       38 um         39.9 um         **33.2 um**
setup at SS                                       0 ps        +10 ps        +25.9 ps        **+21.3 ps**
hold, worst of SS, TT and FF, both modes          10 ps       10 ps         +18.7 ps        **+17.6 ps**
hold at SS, TT, FF (functional mode)              10 ps       10 ps         +42.6, +29.2,   +43.0, +28.8,
                                                                            +18.7 ps        +17.6 ps
port registers from their mean (sign-off, SS)     44.2 ps     --            32.6 ps         19.9 ps
workload power at TT                              152.0 mW    --            133.4 mW        133.7 mW
static drop, worst rail                           3%          --            1.98%           1.98%
cell area                                         --          --            6,949 um2       6,961 um2
SLVT share of cells                               35%         --            25.1%           21.4%
pads of the tree, tree stage's count              --          --            235             355     
================================================  ==========  ============  ==============  ==============

Every figure of the margin rule meets it. Three moved the wrong way but
stay within the rule, and we did not trace their causes: the bus sinks now
arrive at 324.0 ps, 18.5 ps later and 91 ps inside the rule; setup fell
by 4.6 ps; and hold at FF by 1.1 ps, still 7.6 ps over the limit. The
pads are those counted at the tree stage (placement's estimate), from the
attempts table above.

Worst paths
-----------

From run 37's sign-off timing reports (``timing/func/SS/setup.rpt`` and
the hold reports of each corner); the grade's netlist is release 1.5's, so
the paths are the same kind as there:

::

    setup SS  +21.3 ps  u_transform.kept_delay[2][33] -> u_transform.u_cost_accumulator.power_y[59]
              +22.5 ps  u_transform.kept_delay[2][113] -> u_transform.u_cost_accumulator.power_y[124]
              +22.9 ps  u_search_sequencer.golden_step[0] -> u_search_sequencer.dispersion[18]
    hold FF   +17.6 ps  u_capture.write_data[64] -> CAP3.u_ram (data pin)
              +18.3 ps  u_capture.write_data[24] -> CAP3.u_ram
    hold TT   +28.8 ps  u_transform.g_lane[3].u_lane.real_high[0] -> real_low[25]
    hold SS   +43.0 ps

The worst setup path is the cost accumulator's square and sum, as in
every release. The worst hold is the capture store's write data into an
SRAM at FF, the path that the SRAMs' typical-only view times, so it is an
estimate.

The slew pass
-------------

The first record try (at commit b95885b) failed sign-off's electrical check
alone: three buffers on capture's write data (``rebuffer933``, ``940`` and
``941``) drove 380 to 388 ps of slew at SS against 320 ps in both modes.
The FF hold ECO had sized them from BUFx5 down to BUFx2 while it padded
hold into CAP3, and no later pass looked at slew at SS. Commit be4c92a
adds a slew pass at SS after the last hold pass where a level sets
``eco_slew_margin`` (the grade sets 10 ps), and b956ab1 keeps that pass to
slew alone: its first form also repaired hold at SS and padded four
endpoints where none failed. The pass now resizes those three drivers and
nothing else; without the setting the ECO does what it did, and the
four-lane block and the derivative were rebuilt with run 31's hashes.

Margin layouts
--------------

Run 35 is ``make margin-layouts LEVEL=cd_estimator_34g`` at commit 4d9ddcd:
the grade with the tree's settings untouched and one change of placement
each, the closure study's ``routes_93`` and ``routes_97``
(``runs/34g_study.rst``), from the level's netlist
through the finished layout. They were made before the slew pass, which
changes no placement or tree; their figures are the flow's (its own
extraction, slacks with the flow's 5% derate), and neither was signed off.

=============================  ===========  ===========  ===========
figure                         margin rule  routes_93    routes_97
=============================  ===========  ===========  ===========
skew, core sinks with SRAMs    75 ps        36.5 ps      41.6 ps
insertion, core / bus          345 / 415    317.1 /      334.6 /
                                            303.6 ps     322.5 ps
spare reach                    38 um        32.1 um      33.0 um
setup at SS                    +10 ps       +18.6 ps     +10.7 ps
hold at FF, TT, SS             10 ps        16.0, 29.4,  19.2, 29.0,
                                            42.7 ps      44.6 ps
spare clusters                 --           105          105
global route overflow          none         0            0
=============================  ===========  ===========  ===========

Both meet the margin rule on the flow's figures, with skew moving by 1.1
and 6.2 ps from the released layout's 35.4 ps, where release 1.5's skew
moved between 73 and 99 ps on such changes. ``routes_97``'s setup is
0.7 ps over the rule's +10 ps, the thinnest figure of the three layouts;
it is the flow's figure, not sign-off's, and was not signed off.

.. image:: 34g_margin_routes_93_routing.png
   :width: 300

.. image:: 34g_margin_routes_97_routing.png
   :width: 300

The congestion map of the released layout (global route, no overflow):

.. image:: 34g_tree_congestion.png
   :width: 500

Sign-off
--------

Run 37's sign-off, at commit b956ab1 from a clean clone with an empty
build folder and an empty home folder (excerpt; run 34 gave the same):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  slack        33 of 33 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 883 s
           note: not a full proof: 832 of 19354 compare points rest on 20000 random cycles
   PASS  clocks       13 of 13 items passed, 965 s
   PASS  drc          3 of 3 items passed, 2078 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  faults       2 of 2 items passed, 9 s
   SIGNOFF PASS cd_estimator_34g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks in the same make run:

.. code-block:: text

   ss: core insertion 296.6 to 332.0 ps, skew 35.4 ps (SRAMs included); bus insertion at most 324.0 ps
   tt: core insertion 219.4 to 254.0 ps, skew 34.6 ps (SRAMs included); bus insertion at most 247.4 ps
   ff: core insertion 175.4 to 218.2 ps, skew 42.8 ps (SRAMs included); bus insertion at most 205.5 ps
   seed 0 (the flow's): 0 overflowing gcell edges
   seed 1: 0 overflowing gcell edges
   seed 2: 0 overflowing gcell edges
   largest distance to a complete cluster: 33.2 um, from u_transform._04379_ to cluster 99 (spare_reach 40 um)
   slvt share: 21.4%, at most 35%
   scan chains: 16, 357 to 358 flops
   hold groups: 0 groups under 10 ps

After the sign-off, ``make revision-test revision-test-fails
LEVEL=cd_estimator_34g`` in run 37's clone raised the metal revision on a
copy of the finished database in 99 s: 1 bit changed, 2 pins moved, 2
nets routed again, every cell kept, the ID read back as 0xCDE1_0104, and
the flow's timing unchanged by it (setup +12.3 ps at SS, hold +18.5 ps at
FF, on the flow's own extraction); it failed on the moved cell and on the
unchanged revision.

Its record check is not applicable, since ``--record`` writes the record:
14 figures of the grade replaced release 1.5's rows of
``runs/signoff.csv`` (commit 10a28cc). The netlist is release 1.5's
(343fae8402ed), the DEF e47348958f6f. DRC draws on the new layout are in
``runs/drc_draws.rst`` (Release 1.6), the views, power and flat timing in
the integration notes (34 GBd grade, release 1.6).

What is left
------------

- The trunk still runs along the midline from the port in the capture
  channel, and the western branches carry about 100 ps of pads to meet the
  eastern taps. It was not changed, since the margin rule is met without
  it and the pins and straps stay.
- A padded copy ends up to about 8 ps past its aim (the pad step); the
  latest sink is such a copy.
- The tree carries 355 pads at the tree stage's count, where release
  1.5's carried 235; sign-off's power split gives the tree 4.7 mW of the
  workload's 133.7 mW (Integration notes).
- The grade's FF hold is 17.6 ps and rests on the SRAMs' typical view.
