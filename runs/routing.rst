Routing
=======

We routed the block after the clock tree with ``flow/route.tcl`` (target
``route``), filled and finished it with ``flow/finish.tcl`` (``final``),
streamed it to GDS with ``flow/gds.py`` (``gds``) and wrote the hand-off views
with ``flow/views.tcl`` (``layout-views``). The databases are in
``build/flow`` as ``5_route`` and ``6_final`` (``.odb`` and ``.def``), with
the netlist ``6_final.v`` and the GDS ``6_final.gds``. ``make signoff`` builds
every stage, runs the project's own checks (``make checks``) and then the
whole sign-off. The picture ``runs/routing.png`` is generated from
``6_final.def`` by ``flow/picture.tcl`` (target ``routing-picture``).

.. image:: routing.png

Global route
------------

Signal nets route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry
only the supply mesh. The router accepts an edge over its adjusted capacity
where tracks are still free, so the stage reads the overflow from the
router's log and starts detailed routing only with none left.

The congestion map has one hot spot: the south corridor under WS2 and the
gcells along WS2's pin edge, where the lane channel opens. With a flat
adjustment the horizontal layers overflow there. Taking less capacity away
from M4 and M6 lets the detours go up, and the rest of the die stays below
25% use on every layer.

====================================  ==========================  ==========================
adjustments (M2, M3, M4, M5, M6, M7)  first tree, edges over      buffered ports, edges over
====================================  ==========================  ==========================
0.5, 0.3, 0.2, 0.2, 0.2, 0.2          62
0.4, 0.3, 0.1, 0.2, 0.05, 0.2         0 to 4, by seed             1 to 3 under nine seeds
0.3, 0.3, 0.1, 0.2, 0.0, 0.2 (kept)                               0
====================================  ==========================  ==========================

The last few overflowing edges move from draw to draw, so the final global
route is drawn again with another seed, up to eight times, until none is
left. Region adjustments over the corridor made things worse, because the
gcells at the region's edge overflowed instead. The router puts the tightest
area at 122% of what detailed routing can fill, on WS2's pin edge, and
detailed routing closed it without trouble. The port buffers that placement
now inserts brought the overflow back under every seed with the earlier
setting, which is why M2 and M6 were eased once more.

Repair, antennas and fill
-------------------------

Setup is repaired at SS and hold at SS and FF, with a hold margin of 5 ps,
after the first global route. ``scan_en`` and ``test_mode`` stay free, as at
the tree, so that shift paths get hold repair too. The ASAP7 technology LEF
has no antenna rules, so ``check_antennas`` counts nothing and no diodes are
placed.

The rows are filled ahead of detailed routing, so that the router works
around the M1 obstructions of the decap cells. Decaps up to x10 bring the
fill to 108,487 instances, where plain fillers after routing took 725,063 and
a 130 MB DEF. The finish stage checks that every row is covered by cells,
fill and taps, except under macros and blockages. Taking three decaps out of
a copy of the routed database made it fail as it should::

  gap in ROW_0 from x 2.268 to 5.832 um
  FLOW-FAIL: 1 gaps are left in the rows after fill

Detailed route
--------------

Detailed routing took 17 s of wall time on 4 threads and ended clean, with
the violations gone by the sixth pass. ``finish_route``, ``check_wiring`` and
a last check of the filled layout found nothing. The slack below is the
layout tool's for ``clk``, on the final layout, with extracted parasitics in
the last row.

=====================================  =========  =========  =========  =========
stage                                  SS setup   SS hold    FF setup   FF hold
=====================================  =========  =========  =========  =========
global route, before repair (ps)       -53.9      17.2       162.6      -1.2
global route, after repair (ps)        12.5       17.7       183.6      6.5
detailed route, extracted (ps)         14.9       16.6       197.4      5.8
=====================================  =========  =========  =========  =========

Wire length is 629,108 um and the via count 525,536. No signal wire lies on
M1, M8 or M9. The router's check of the filled layout was seen to fail on a
copy in which one cell had moved by four sites::

  FLOW-FAIL: 24 router markers on the routed layout

GDS and views
-------------

``flow/gds.py`` reads the DEF with KLayout, using the layer map of the
platform's technology file and every LEF by its full path, and takes each
cell's layout from the kit's GDS, kept as instances. The SRAMs have no
layout and stay empty cells, which the decks take as black boxes. The script
stops if any other master has no layout: with the SLVT library left out it
failed with ``gds: 84 masters have no layout``. Pin shapes and labels come
from the DEF on the platform's pin and label datatypes, which the decks read,
so no copy was needed.

The views are in ``build/flow/views``: the netlist without fill and taps, the
SPEF from the layout tool's extraction with the platform's rules, the SDC as
the layout tool writes it, a LEF abstract, and a Liberty view for each of SS,
TT and FF. Each Liberty view is written by a session of its own corner, from
a copy of the SDC without ``set_driving_cell``. The clock-to-output of
``estimate_valid`` at the smallest load reads 511, 372 and 295 ps at SS, TT
and FF.

Sign-off
--------

The whole run (``make signoff``) on the first routed layout gave::

  SIGNOFF FAIL cd_estimator (not signed off): 24 passed; failed: mutants,
  structure, drc, electrical, record

=============  ==========  ==================================================================
class          check       finding
=============  ==========  ==================================================================
layout         drc         one V0.M1.AUX.3 marker at (86.62, 100.84), in 112 of 560 windows
layout         electrical  193 ports meet logic with no buffer between
configuration  structure   ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` unread, not listed
bench          mutants     22 of 30 caught, 73.3% (at least 85)
project        record      ``runs/signoff.csv`` has no row for the block yet
=============  ==========  ==================================================================

Every timing, routing and LVS check passed. The key lines::

  setup/func/SS   0.026025 ns, u_transform.u_cost_accumulator.error[53] to square[144]
  hold/func/SS    0.006975 ns, sample_data[0] to u_capture.write_data[0]
  hold/func/TT    0.004041 ns, sample_data[0] to u_capture.write_data[0]
  hold/func/FF    0.004292 ns, scan_in[13] to u_transform.g_lane[3].u_lane.sine_size[10]/SI
  routing opens   0 of 52163 signal nets open; rules 0 violations
  lvs             0 of 52165 nets open, 0 of 298 ports lack their label
  ir              VDD 2.22%, VSS 1.70% (at most 3)
  power           163 mW at TT on the workload

The DRC marker was the router's doing. Two vias from M2 landed on one pin of
an OR2x2 with an M1 jog between them, which widened the M1 around the cell's
V0. The platform's own flow routes signals from M2, and stock blocks do not
break this rule, so signal routing now starts on M2. The port buffers are now
inserted at placement, and the unread address bits are listed in the
configuration.

We checked the first two fixes on a second layout from the same tree, with
the ports buffered in the routing stage for the test and M2 as the lowest
signal layer, by a partial run (``--only
layout,timing,decks,equiv,structure``)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed (112 of 560 windows)
  PASS  lvs          7 of 7 items passed
  SIGNOFF PARTIAL cd_estimator (not signed off): 18 passed

=====================  ===============  ===============
figure                 first layout     second layout
=====================  ===============  ===============
setup slack (ns)       0.0260           0.0283
hold slack (ns)        0.0040           0.0059
wire length (um)       627,968          628,109
power (mW)             163.0            160.4
DRC markers judged     1                0
ports without buffer   193              0
=====================  ===============  ===============

The layout was then rebuilt from placement with the committed flow (port
buffers at placement, M2 as the lowest signal layer), and ``make signoff``
ran the project's checks and the whole sign-off on it::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed (112 of 560 windows)
  PASS  mutants      2 of 2 items passed
  ERROR record       runs/signoff.csv has no row for cd_estimator
  setup_slack_ns=0.023668 hold_slack_ns=0.005837 power_mw=160.62
  SIGNOFF FAIL cd_estimator (not signed off): 28 passed; failed: record

The same layout was then signed off with ``make signoff
SIGNOFF_RECORD=--record``, which wrote the main figures to
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed (112 of 560 windows)
  PASS  mutants      2 of 2 items passed (29 of 30, 16 of 20)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths of that run::

  setup/func/SS   0.023668 ns, u_transform.u_cost_accumulator.error[3] to square[45]
  hold/func/FF    0.005837 ns (worst hold over corners and modes)
  hold/func/SS    0.012307 ns, cost accumulator error[63] to the bus slave's s_axi_rdata[22]/SI
  output_setup    0.13092 ns, u_search_sequencer.estimate[3] to estimate_data[3]
  clock           latency 279 ps, skew 40 ps over registers, port skew 21 ps
  ir              VDD 2.22% (at most 3), power 160.6 mW at TT on the workload

The own checks ran first in the same ``make signoff``: all 16 chains shift,
no control output is unknown after reset on the RTL or on ``6_final.v``, SLVT
is 17.5% of the cells, hold buffers are 1.74% of the standard-cell area, and
the clock report on the finished layout gives 234 to 292 ps of core insertion
at SS with 58 ps of skew, SRAMs included.

Open points
-----------

- The DRC deck runs on a fifth of the die's windows, so a rare marker can
  hide in the rest. A run of the V0 rule alone over the whole GDS took 28
  minutes and lost its report, so it is not counted here.
- Hold at TT, which no repair in the flow aims at, and at FF has 4 to 6 ps
  to spare. Both rest on the SRAMs' typical view.
- One set of extraction rules serves every corner, so the three Liberty views
  share one SPEF.
- The timing model leaves out path exceptions with ``-through`` or ``-to``,
  so the views may be slightly tight on the reset hold paths into the bus
  domain.
- The tree's pad buffers share their names with their nets, which a Verilog
  reader refuses. The finish stage renames those 130 nets, and the tree
  script should name them apart.
- The overflow at WS2's corridor is met by adjustments and seeds, not by the
  floorplan. A wider corridor or a soft blockage at the channel mouth during
  placement would leave more room.
