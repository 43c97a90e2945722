Closure for hand-off
====================

Run 6 (commit 43bff88) gave SIGNOFF PASS, but some of it rested on chance:
the outline was sized again from each netlist, hold had 5.8 ps at FF and
9.6 ps at TT, and the route after repair had once needed other seeds to
clear its last overflow. This record covers the fixes and the whole sign-off
that followed, run 7 in the runs table, made by ``make signoff
SIGNOFF_RECORD=--record`` in a clean clone of commit da082b2 with an empty
build folder and an empty home folder.

Outline
-------

The die (275.022 x 196.560 um) and the core inside a 2.16 um margin are now
numbers in ``flow/config.tcl``, taken from the frozen RTL's floorplan. The
floorplan check holds the die to them and still reports the starting
utilization, 52.0% at an aspect of 1.399, and ``layout-check-fails`` shows it
refusing a die 0.56 um too short. The locked limits carry the outline as the
goal ``die_area_um2`` (54,000 to 54,100 um2), which the run met at
54,058 um2.

Hold at every corner
--------------------

Run 6 repaired hold after the tree and at global route with SS and FF loaded
together. In such a session the divided bus clock takes the slow corner's
latency up to its divider at FF as well, and TT was never repaired. Every
miss under 10 ps was on a scan input:

.. code-block:: text

   func FF  scan  5.8 ps at u_transform.g_lane[3].u_lane.difference_sine_i[3]$_DFF_P_/SI
   func TT  scan  9.6 ps at u_transform.g_lane[3].u_lane.difference_sine_i[3]$_DFF_P_/SI

Hold is now repaired in sessions of one corner each, so every corner keeps
its own latencies:

- After the tree, ``flow/hold.tcl`` runs at FF, TT and then SS, on
  estimated wires, aiming at 20 ps (15 at SS). At FF and TT a setup guard of
  320 and 260 ps keeps hold cells off the paths that set the period at SS,
  and the SS session mends setup if the other two took any.
- The wires then took up to 18 ps back at FF (scan inputs at 2.4 ps after
  routing), so ``flow/eco_hold.tcl`` times the routed layout from its
  extraction, one corner a session, and gives a corner under 14 ps hold
  cells, an incremental global route and a detailed route of the touched
  nets. Only FF needed it.

================  =========  ======  ======  ======  ======  ======  ======
stage             corner     sram    lane    bus     other   scan    output
================  =========  ======  ======  ======  ======  ======  ======
after the tree    FF, est.   7.9     8.8     -11.9   -11.7   -25.3   46.8
after FF repair   FF, est.   20.2    20.1    20.1    20.0    16.1    46.8
routed            FF, ext.   9.3     21.4    15.7    12.8    2.4     40.4
after the ECO     FF, ext.   18.8    25.4    23.1    21.7    19.8    40.4
================  =========  ======  ======  ======  ======  ======  ======

The flow's own figures in ps (``build/flow/reports/5_hold_ff.rpt`` and
``5_eco_ff.rpt``). The bus group reads low in the flow because the flow's
port budgets take another reference register than sign-off's.

Sign-off's worst hold by endpoint group (``flow/hold_groups.py`` over the
run's timing tables), in ps, before (run 6) and after (run 7):

.. code-block:: text

   run 6 (43bff88)      sram    lane     bus  register    scan  output
   func   SS            83.9    54.3    62.3      35.8    12.3   125.2
   func   TT            43.2    31.0    36.6      21.5     9.6    82.2
   func   FF            19.1    16.9    23.6      17.2     5.8    57.8
   shift  SS            83.9    54.3    33.5      34.2    12.3   122.0
   shift  TT            43.2    31.0    21.3      20.8     9.6    73.8
   shift  FF            19.3    16.9    16.7      17.1     5.8    45.6

   run 7 (da082b2)      sram    lane     bus  register    scan  output
   func   SS            92.1    64.4    70.3      49.4    45.3   116.2
   func   TT            50.9    40.0    46.8      33.3    30.2    79.9
   func   FF            27.5    25.2    33.4      22.0    16.4    56.0
   shift  SS            92.1    64.4    70.3      49.4    45.3   114.4
   shift  TT            50.9    40.0    46.8      33.3    30.2    69.3
   shift  FF            27.5    25.2    33.4      22.1    16.5    42.7
   hold groups: 0 groups under 10 ps

Every group now has at least 16.4 ps at every corner in both modes, so no
group needed its paths shown. The bus group is the slave's registers.

The hold cells are 4,488 cells, 357 um2 or 5.10% of the standard-cell
area (limit 10%), against 1.74% in run 6. Setup at SS went from +23.7 to
+33.0 ps.

Global routing
--------------

In run 6 the route stage drew the global route again with other seeds
until no overflow was left. The congestion map (``flow/congestion_map.py``,
nets through each gcell over its tracks at the fullest layer, from the route
guides) put the crowding where the read data of WS0 and WS2 leaves the lower
half of their pin edges: along WS2's pin edge, in the south corridor and
over WS2, where only M6 runs across. The same held at the top for WS1 and
WS3.

.. image:: congestion_before.png
   :width: 48%
.. image:: congestion.png
   :width: 48%

Before (left) and after (right). White gcells hold more nets than tracks.

Soft blockages now keep cells out of a 3 um strip beside the pin edges of
WS0 to WS3 and out of both corridors from the capture column to the lanes.
They are made after the taps, since row cutting takes any blockage as a
keep-out, and are soft, since the legality check refuses cells under a
partial blockage. The route stage fails on any overflow, and ``make
route-seeds`` draws the route after repair again under seeds 1 and 2.

=====================================  ==========  ============  =========  =========  ===========
layout                                 first draw  after repair  seed 1     seed 2     map over
=====================================  ==========  ============  =========  =========  ===========
no blockages                           0 (15)      0 (13)        0 (9)      0 (12)     1,687
pin-edge strips only                   2 (24)      not drawn                           
pin edges, corridor at WS2 only        1 (18)      not drawn                           
pin edges and both corridors (kept)    0 (7)       0 (6)         0 (6)      0 (8)      1,244
=====================================  ==========  ============  =========  =========  ===========

Overflowing gcell edges at the end of each draw, with the rounds of rip-up
the router needed in parentheses, and the gcells over their tracks in the
map. The router still rates the tightest area at 120 to 121% of what
detailed routing can fill, on WS2's pin edge or over WS2, and 2.4% of the
die above 100% (1.8% before), since the cells kept out of the corridors
pack a little closer elsewhere.

Smaller items
-------------

- The tree's balance pads name their nets ``clock_pad_net_*``, apart from
  their buffers, and the finish stage fails on any net that shares an
  instance's name where it used to rename 130 nets.
- The multicycle path from the reset hold flop into the bus domain has a
  bench assertion in every run (verification notes, Bus hold).
- The bench checks every search's length against the specification's
  formula, which catches the control mutant of the final compare's flag.

Sign-off
--------

Run 7 gave SIGNOFF PASS with 28 checks passed and none pending, with both
goals inside their bounds. Lines from its log:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 506 s
   PASS  drc          3 of 3 items passed, 2490 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 2618 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=54058 ... power_mw=161.55 period_ns=0.941
     setup_slack_ns=0.032975 hold_slack_ns=0.016413 ... hypothesis_lane_cycles=49764
   SIGNOFF PASS cd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================  ==============  ==============
figure                               run 6           run 7
===================================  ==============  ==============
setup at SS                          +23.7 ps        +33.0 ps
hold, worst corner (FF)              +5.8 ps         +16.4 ps
hold at TT                           +9.6 ps         +30.2 ps
standard-cell area                   6,591 um2       7,005 um2
placed cells                         45,719          50,759
hold cells, share of area            1.74%           5.10%
SLVT share                           17.5%           26.4%
core insertion at SS, skew           234 to 292,     244 to 310,
                                     58 ps           66 ps
static drop, VDD                     2.22%           2.23%
power on the workload                160.6 mW        161.6 mW
mutants, all and control             29/30, 16/20    29/30, 17/20
die area (goal 54,000 to 54,100)     54,058 um2      54,058 um2
lane-cycles (goal at most 50,400)    49,764          49,764
===================================  ==============  ==============

The own checks in the same ``make signoff`` passed: the floorplan check
(52.0%, 1.399), scan shift through all 16 chains, the four-state reset on
the RTL and ``6_final.v``, hold-cell area, SLVT share, the bus hold probe in
all 12 runs, the clock report on the extracted parasitics and the seed
study. The whole ``make signoff`` took 45 minutes, of which the layout and
own checks took under 4. SLVT rose from 17.5% to 26.4% and stays under its 35%
cap. We did not trace which repair step added the SLVT cells.

What went unchecked
-------------------

- The DRC deck judged 112 of the die's windows, its default sample.
- Hold through the SRAMs rests on their typical-only view, so it is an
  estimate.
- Flat timing of the DSP's two instances was not run here; the 10 ps kept at
  every corner is the margin for it.
