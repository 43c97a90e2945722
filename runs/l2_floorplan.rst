Two-lane derivative: first synthesis and floorplan study
========================================================

The two-lane derivative ``cd_estimator_l2`` keeps the four-lane block's
ports, clocks, modes and targets, with 15 SRAMs instead of 17. Its outline
follows from the 52% rule, and its floorplan was chosen by global route and
placed timing at that outline before the outline was fixed. Every run below
was made at commit e7c3012 or its working tree, at the pinned four threads,
in folders of its own under ``build/cd_estimator_l2/``.

First synthesis
---------------

Synthesis of ``rtl/cd_estimator_l2.sv`` gives 26,858 cells against the
estimate of about 27,000. The cost accumulator halves with the lanes, as
the estimate assumed, while each lane comes out about 220 cells larger than
a four-lane lane, because at two lanes it holds the word it has not yet
consumed.

==============================  ===========  ===========  =============
unit                            four lanes   two lanes    cells per copy
==============================  ===========  ===========  =============
butterfly lanes                 18,309 (4)   9,587 (2)    4,577 / 4,794
cost accumulator                9,270        4,734
bank address generation         1,112        1,063
search sequencer                3,752        3,759
register file                   1,929        1,918
capture                         358          352
bus slave                       252          234
top level and wrappers          1,103        1,084
total                           39,747       26,858
area before scan                5,558.2 um2  3,801.9 um2
SLVT share                      14.9%        9.7%
==============================  ===========  ===========  =============

Scan flops raise the cell area to 4,122.9 um2. With 19,662.7 um2 of
macros, 52.0% utilization at 1.4:1 gives a core of 253.80 x 180.09 um and a
die of 258.12 x 184.41 um (2.16 um margin). Two stacked 84 um macros need
169.08 um with the pair gap, which leaves 11 um of the core's height. The
four-lane block kept a 10 um corridor at each end for the working stores'
read data, and that no longer fits.

Floorplans compared
-------------------

Every floorplan keeps the regions of the four-lane block from west to east:
capture channel, capture store, working store X, lane channel with the
twiddle island, working store Y, east channel. In each, the stages ran from
synthesis through the tree and its hold repair, and the route stage drew
the global route, repaired and drew it again under seeds 1 and 2
(``LAYOUT_FLOORPLAN=NAME make route-seeds LEVEL=cd_estimator_l2``). The
stage stops at the first draw that overflows.

- ``ends``: the four-lane arrangement, each pair centred on the midline,
  with what is left as end corridors (4.3 um south, 6.5 um north). The read
  data leaves at both ends, as in the four-lane block.
- ``midline``: each pair split to the core's south and north edges, which
  leaves one 10 um channel at the midline for the clock spine and the
  crossing wires. The macros keep the four-lane orientation, so their clock
  pins face the channel and their read data the core's edges.
- ``data``: the same channel, with every macro turned over so that its read
  data faces the channel. This follows the data flow: every word read from
  an outer column, and from the capture store, crosses the next column on
  its way to the lanes, and now it leaves where the crossing is. The clock
  pins move to the core's edges.
- ``data_wide`` and ``data_island``: ``data`` with one of two changes made
  from the first results, the 8 um channels of the working stores widened to
  12 um, or the twiddle island moved from the midline to the south end of the
  lane channel.
- ``data_both``: ``data`` with both changes.

======================  ==========  ============  ==========  ==========  =====  ==========  ========  ======
floorplan               first draw  after repair  seed 1      seed 2      worst  wire (mm)   WNS (ps)  skew
======================  ==========  ============  ==========  ==========  =====  ==========  ========  ======
ends                    3           not drawn     not drawn   not drawn   122%   565.5       +7.4      71.5
midline                 1           not drawn     not drawn   not drawn   121%   545.7       +37.1     71.7
data                    0           1             not drawn   not drawn   122%   500.6       +26.8     71.0
data_wide               0           0             0           0           122%   505.8       +3.7      76.9
data_island             1           not drawn     not drawn   not drawn   121%   485.8       +24.4     68.9
data_both               0           0             0           0           120%   491.9       +31.1     70.1
======================  ==========  ============  ==========  ==========  =====  ==========  ========  ======

Overflowing gcell edges at each draw; the worst area as the router rates it
against what detailed routing can fill; wire length at the first draw;
setup WNS at SS after placement (scan flops, clock gates, 5% derates and
30 ps uncertainty, ideal clocks); core skew at SS after the tree, SRAM
clock pins included (limit 80 ps). Every floorplan met the tree's insertion
limits.

What failed and why:

- ``ends`` overflowed in the 4.3 um south corridor under CAP4 and WS0 and at
  the foot of the channel between CAP2 and CAP4 (``ends_congestion.png``).
  The capture store's and register file's nets that the four-lane block ran
  through a 10 um corridor have half the room. It also had the least setup
  margin and the longest wire.
- ``midline`` overflowed once beside TW0, where the lanes' nets meet the
  twiddle island at mid-height, and its channel carried no read data: those
  still left at the core's edges and climbed the 8 um column channels.
- ``data`` drew clean first, but after repair one edge overflowed at WS2's
  west edge, in the 8 um channel that carries WS0 and WS1's words to the
  crossing, and its map showed the twiddle island at mid-height standing in
  the read data's way to the lanes.
- ``data_wide`` routed under every draw, but the wider channels took 8 um
  from the lane channel, which cost setup margin (+3.7 ps) and left a cell
  43.7 um from the nearest spare cluster.
- ``data_island`` overflowed once in the 8 um channel, as ``data`` did.

``data_both`` routed with no overflow at the first draw, after repair and
under both seeds, with half the area above 100% of the others (1.1% of the
die against 2.0 to 2.6%) and +31.1 ps at placement. It was chosen, and the
outline of 258.12 x 184.41 um at 52.0% is fixed in the specification.

.. image:: l2_study/data_both_placement.png
   :width: 48%
.. image:: l2_study/data_both_congestion.png
   :width: 48%

Each floorplan's placement and first-draw congestion map is in
``runs/l2_study/`` (``NAME_placement.png``, ``NAME_congestion.png``). The
map shows the nets through each gcell over its tracks at the fullest layer,
from the first draw's guides.

From the study to the layout
----------------------------

``data_both`` left a repair inverter 50.9 um from the nearest spare cluster
at placement, over the 40 um reach. It stood at the core's south edge in the
8 um gap between WS2's pin edge and TW0, where the pin-edge margin and the
island's halo leave no room for a cluster. Narrowing the margin to 3 um
reached it, but one of the two seeds then overflowed once at the midline.
The island now stands 8.64 um (four macro steps) off the core's edge
instead, so that a cluster under it reaches both gaps, and the margin stays
at 6 um. That layout, with 124 clusters, routed with no overflow at the
first draw, after repair and under seeds 1 and 2.

==============================  =============  =============
figure                          data_both      chosen layout
==============================  =============  =============
spare clusters                  120            124
farthest cell at placement      50.9 um        35.3 um
setup WNS after placement       +31.1 ps       +28.6 ps
overflow, first draw            0              0
overflow, repair, seeds 1, 2    0, 0, 0        0, 0, 0
==============================  =============  =============

Not checked in the study: detailed routing and extracted timing of the
floorplans that were not chosen, and the study's seeds for any floorplan
that overflowed earlier.
