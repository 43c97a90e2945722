34 GBd grade: closure
=====================

The grade ``cd_estimator_34g`` is the four-lane block's RTL, outline, macro
columns, pins and supply straps, taken through the same flow at 885 ps. The
timing study (``runs/34g_study.rst``, run 20) found that only the cost
accumulator and the lanes miss, and that placement's repair at 885 ps
reaches them, so closure started with the released RTL and no retiming.
Every run below was made at four threads. ``LAYOUT_CLOSURE=NAME`` selects
an attempt's settings in ``flow/levels/cd_estimator_34g.tcl``, and each
attempt ran in a folder of its own from the same synthesized netlist.

.. image:: 34g_routing.png
   :width: 500

First synthesis
---------------

Synthesis at 885 ps with the default effort gave 40,198 cells (release
1.2: 39,747 at 941 ps), with 885 ps met by 3 ps on the synthesis
estimate. The lanes grew by 265 cells and the cost accumulator by 182.

Run 21: placement settings at the default effort
------------------------------------------------

With the four-lane block's settings the layout met setup after the tree
(+18.7 ps at SS on placement's wire estimates), but the first global route
overflowed. Every attempt below kept the hold repair's guards set for 885
ps and judged the first draw, as the route stage does.

==============  ========================================  ==========  ========  ===========================
attempt         setting                                   placed WNS  SS after  first global route
                                                          (ps)        hold      (edges over, die above 100%)
==============  ========================================  ==========  ========  ===========================
``open``        four-lane settings                        -24.2       +18.7     2, 2.3%
``density_60``  placement density 0.60 (0.62)             -31.8       +16.0     6, 2.6%
``pin_room_45`` 4.5 um keep-out at the stores' pin edges  -5.4        +15.3     1, 1.9%
``pin_room_60`` 6.0 um keep-out                           -47.2       +19.5     7, 3.9%
``routes_95``   placer aims routes at 95% of capacity     -15.3       +19.4     2, 2.1%
``routes_90``   placer aims routes at 90%                 -30.2       +19.0     3, 2.7%
``band_10_60``  60% density cap, 10 um beside pin edges   -46.8       +19.2     5, 3.4%
``band_20_70``  70% density cap, 20 um beside pin edges   -6.5        +6.1      9, 3.7%
==============  ========================================  ==========  ========  ===========================

Release 1.2's first draw had no overflow and 1.4% of the die above 100%.
The overflowing edges were one track over, and they moved with every
setting: along the pin edges of WS2 and WS3, in the lane channel above
the midline, at WS0's midline gap and beside TW3. The congestion map of
``pin_room_45`` showed a column of lane logic packed against the east pin
edges of WS2 and WS3 over the whole core height, which release 1.2 did not
have. The density caps beside those edges were aimed at that column, and
moved the traffic elsewhere instead. A global route of ``open``'s tree
stage, before hold repair, had no overflow edge but already 2.2% of the
die above 100% (release 1.2: 1.5%), so the hold cells only tipped it over.

Placement's repair also took ``sample_valid``'s port buffer away in
``open``, which the port-buffer guard stopped. The flow now puts an input's
buffer back before the guard judges the stage, and logs it.

Run 22: release 1.2's netlist at 885 ps
---------------------------------------

Release 1.2's synthesized netlist (b8d0146db07f), placed, treed and
hold-repaired under the grade's settings, routed without overflow with
1.5% of the die above 100%, as release 1.2 did, and met setup after hold
repair by +15.3 ps. The congestion came with the netlist that synthesis
built for 885 ps, and not with the layout's settings. The grade's netlist
must be synthesized at its own clock, so that netlist is not the grade's.

Run 23: synthesis at high effort
--------------------------------

Synthesis at 885 ps at high effort, which searches the mapping longer,
gave 38,611 cells, 1,587 fewer than at the default effort, with 885 ps met
by 3 ps on its estimate. The ``-goal area`` setting gave the default
netlist again. With the four-lane block's layout settings (the ``open``
attempt) the layout then routed.

==================================  =============  =============  =============
figure                              default effort high effort    release 1.2
==================================  =============  =============  =============
cells after synthesis               40,198         38,611         39,747
cell area after scan (um2)          --             5,905.6        5,975
utilization at the floorplan        --             51.8%          52.0%
placed WNS (ps, ideal clocks)       -24.2          -7.0           -42.5 at 941
SS setup after hold repair (ps)     +18.7          +16.5          --
first global route                  2 edges over   0, 2.0%        0, 1.4%
seeds 1 and 2                       --             0, 0           0, 0
flow's setup at SS, finished (ps)   --             +2.8           +20.0 at 941
flow's hold after the ECO at FF     --             +20.6          --
==================================  =============  =============  =============

The slack of the finished layout in the flow is read on the flow's own
extraction, which gave 15.6 ps less than sign-off on release 1.2. The
project's own checks on the finished layout (``make checks layout-check
clock-report-final route-seeds scan-enable-check constrained-check
check-spares LEVEL=cd_estimator_34g``) all passed:

.. code-block:: text

   scan shift: all 16 chains pass
   reset: build/cd_estimator_34g/flow/6_final.v, 3080 checks, 0 failed
   slvt share: 23.1%, at most 35%
   hold area: 4.56% of the standard-cell area, at most 10%
   utilization at the floorplan 51.8%, aspect 1.399
   scan chains: 16, 357 to 358 flops
   ss: core insertion 227.6 to 297.3 ps, skew 69.7 ps (SRAMs included); bus insertion at most 266.9 ps
   seed 1: 0 overflowing gcell edges
   seed 2: 0 overflowing gcell edges
   largest fanout 43 (limit 64), worst slew 234.4 ps, worst load 40% of its driver's limit
   largest distance to a complete cluster: 37.3 um, from rebuffer6823 to cluster 73 (spare_reach 40 um)

The finished DEF has sha256 77b3e090a7bf and the SPEF 9b97d8d3de92.

.. image:: 34g_congestion.png
   :width: 500
