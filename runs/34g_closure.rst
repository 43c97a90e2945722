34 GBd grade: closure
=====================

The grade ``cd_estimator_34g`` is the four-lane block's RTL, outline, macro
columns, pins and supply straps, taken through the same flow at 885 ps. The
timing study (``runs/34g_study.rst``, run 20) found that only the cost
accumulator and the lanes miss, and that placement's repair at 885 ps
reaches them, so closure started with the released RTL and no retiming.
Every run below was made at four threads. ``LAYOUT_CLOSURE=NAME`` selects
an attempt's settings in ``flow/levels/cd_estimator_34g.tcl``, and each
attempt ran in a folder of its own from the same synthesized netlist. At
commit d9b2de9, ``SYNTH_EFFORT= LAYOUT_CLOSURE=NAME make route
LEVEL=cd_estimator_34g`` repeats an attempt of run 21; at later commits the
same name sets the attempt's setting on top of the grade's final ones.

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

===============  ========================================  ==========  ========  ===========================
attempt          setting                                   placed WNS  SS after  first global route
                                                           (ps)        hold      (edges over, die above 100%)
===============  ========================================  ==========  ========  ===========================
``open``         four-lane settings                        -24.2       +18.7     2, 2.3%
``density_60``   placement density 0.60 (0.62)             -31.8       +16.0     6, 2.6%
``pin_room_45``  4.5 um keep-out at the stores' pin edges  -5.4        +15.3     1, 1.9%
``pin_room_60``  6.0 um keep-out                           -47.2       +19.5     7, 3.9%
``routes_95``    placer aims routes at 95% of capacity     -15.3       +19.4     2, 2.1%
``routes_90``    placer aims routes at 90%                 -30.2       +19.0     3, 2.7%
``band_10_60``   60% density cap, 10 um beside pin edges   -46.8       +19.2     5, 3.4%
``band_20_70``   70% density cap, 20 um beside pin edges   -6.5        +6.1      9, 3.7%
===============  ========================================  ==========  ========  ===========================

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
attempt) the layout then routed at the first draw (2.0% of the die above
100%) and finished at +2.8 ps in the flow. Sign-off's slack, electrical,
clocks, sdc and constrained checks on that layout passed, with +13.6 ps of
setup at SS and +20.0 ps of hold.

Its LEF did not match release 1.2's: the pins are placed by connectivity
within their edge ranges, and the grade's netlist moved 274 of the 296
signal pins (``make dropin-check LEVEL=cd_estimator_34g``):

.. code-block:: text

   MISS: test_mode: shape on M5 moved from (151.872 0 151.896 0.084) to (116.16 0 116.184 0.084)
   compare_lef: build/cd_estimator_34g/flow/views/cd_estimator.lef against build/flow/views/cd_estimator.lef: 274 misses

Run 24: release 1.2's pins
--------------------------

The DSP reserves release 1.2's pin positions, so the grade places every
signal pin from a table of release 1.2's finished pins
(``flow/levels/cd_estimator_34g_pins.tsv``, written by
``flow/pin_table.py`` from the finished DEF 18877eae67dc), and none by
connectivity. Those pins were chosen for the same RTL's connectivity, and
the layout came out better than with its own: 1.2% of the die above 100%
at the first draw, and +10.7 ps in the flow.

==================================  =============  =============  =============  =============
figure                              run 21 (open)  run 23         run 24         release 1.2
==================================  =============  =============  =============  =============
synthesis effort                    default        high           high           default
cells after synthesis               40,198         38,611         38,611         39,747
cell area after scan (um2)          --             5,905.6        5,905.6        5,975
utilization at the floorplan        --             51.8%          51.8%          52.0%
pins                                by netlist     by netlist     release 1.2's  --
placed WNS (ps, ideal clocks)       -24.2          -7.0           -9.7           -42.5 at 941
SS setup after hold repair (ps)     +18.7          +16.5          +15.6          --
first global route                  2 edges over   0, 2.0%        0, 1.2%        0, 1.4%
flow's setup at SS, finished (ps)   --             +2.8           +10.7          +20.0 at 941
flow's hold after the ECO at FF     --             +20.6          +20.5          --
standard-cell area, finished (um2)  --             6,870.4        6,781.8        6,943.5
==================================  =============  =============  =============  =============

The finished DEF of run 24 has sha256 1000fd801419 and its SPEF
0fb6655708eb, and its LEF matches release 1.2's:

.. code-block:: text

   compare_lef: build/cd_estimator_34g/flow/views/cd_estimator.lef matches build/flow/views/cd_estimator.lef:
     outline 275.022 x 196.56 um, 296 signal pins with 296 shapes, 50 straps on 2 supply pins

The SS hold session's setup repair took the port buffer of
``s_axi_awaddr[3]``, which the flow put back. The hold-area check first
refused that buffer as one of no known step, and now counts it as a port
buffer.

The clock report then failed. Every other own check passed.

.. code-block:: text

   ss: core insertion 257.1 to 340.6 ps, skew 83.5 ps (SRAMs included); bus insertion at most 305.9 ps
   MISS: ss: skew 83.5 ps over 80

Run 25: smaller clock gate copies
---------------------------------

The tree copies each clock gate of over 120 registers once for every 24 um
square that holds at least eight of its registers, and balances the
branches at the middle of their arrival windows. In run 24 the tree stage
gave the lane gates' branches windows of up to 76 ps (lane 3: 262.2 to
338.7 ps), and the latest lane registers set the skew. The trace of the derivative's
tree (record "Two-lane derivative: closure and sign-off", section "Latest
clock sinks") found the same cause there: a copy of over about 27
registers gets a second tree level and arrives about 30 ps later than a
small one. Smaller squares give more and smaller copies.

==============  ================  =====================  ===============  ========================
attempt         gate copies       finished SS insertion  skew at SS       first global route
                (cost, lanes)     (ps)                   (ps)
==============  ================  =====================  ===============  ========================
24 um squares   18, 18/9/11/13    257.1 to 340.6         83.5             0, 1.2%
16 um squares   26, 20/18/15/19   257.1 to 323.7         66.7             0, 1.4%
12 um squares   42, 25/19/22/24   --                     --               1 edge over, 1.1%
==============  ================  =====================  ===============  ========================

We took 16 um. The tree-stage windows of the lane branches stayed wide,
but the finished tree on extracted wires came out 16.8 ps narrower and 17
ps earlier, and the flow's setup at SS rose to +28.4 ps. At 12 um the
copies' own wires overflowed the first global route. The grade's settings
now hold 16 um, and the released levels keep 24 um.

The finished DEF of run 25 has sha256 83875dbda9f7, and the project's own
checks on it (``make checks layout-check clock-report-final route-seeds
scan-enable-check constrained-check check-spares LEVEL=cd_estimator_34g``)
all passed, with 30.3% SLVT, 4.64% hold buffers, skew 66.7 ps and the
spares within 37.8 um. The SLVT share rose from 22.4% in run 24: routing's
repair sizes every cell for slack and area, and at 885 ps it swapped 5,685
LVT cells to SLVT (``make vt-by-stage``), as it took the four-lane block
from 11.8% to 23.5% at 941 ps. It stays under the 35% limit.

Run 26: port registers
----------------------

A whole sign-off of run 25's layout from a clean checkout (``make signoff
LEVEL=cd_estimator_34g SIGNOFF_RECORD=--record``, stopped once the verdict
could no longer pass) failed one item of its clocks check:

.. code-block:: text

   FAIL  clocks       12 of 13 items passed, 1578 s
         fail port_skew/func/SS/clk: 0.045417 ns (at most 0.04425), u_transform.g_lane[3].u_lane.chirp_phase[9]$_DFFE_PP_/CLK at 0.2563, mean 0.3017; 1 of 187 port registers over

The registers on port paths must lie within 5% of the period of their
mean arrival, 44.25 ps at 885 ps (47.05 ps at 941 ps). The outlier is the
last flop of scan chain 0, which drives ``scan_out[0]`` in functional mode
too. The chains are stitched by location before the tree, so their last
flops are wherever the strip ends, and four of them sat at the early end
of lane gate branches (-45.2, -34.9, -34.9 and -31.7 ps against the mean).
Release 1.2's worst port register was 25.7 ps off.

A first fix padded such registers in the tree stage, on placement's wire
estimates. The final arrivals came out up to 18 ps off those estimates,
the whole tree 14 ps later, and the worst still 42.8 ps off, so that fix
was taken out. The pads now go in on the routed layout, in a pass of the
hold ECO at SS before its three corner sessions
(``flow/eco_hold.tcl``, ``ECO_PASS=ports``): it finds the clk registers on
port paths as functional mode times them (scan_en and test_mode at 0,
clock gates left out), reads their arrivals on the extracted wires, and
puts a ``BUFx2_ASAP7_75t_L`` (about 19 ps) in front of the clock pin of
each that is more than 30 ps early, two where one would not reach. The
corner sessions then repair hold with the pads in place. A level without
``port_register_window`` passes the layout on unchanged.

.. code-block:: text

   eco: 187 registers of clk on port paths at ss, mean 302.9 ps, -45.1 to +13.7 ps from it, 5 under the 30.0 ps window
   eco: 5 cells new or resized, 8 nets to route again

The pass found the same 187 registers as sign-off. On the flow's
extraction of the finished layout the worst port register is now 29.0 ps
early (``chirp_phase[6]`` of lane 3), the tree unchanged at 257.1 to 323.7
ps with 66.7 ps of skew, setup +28.4 ps at SS in the flow and hold +20.4
ps at FF after the ECO. The own checks passed again on this layout (hold
buffers 4.65%, SLVT 30.3%, spares within 37.8 um), and its finished DEF
has sha256 a6722f7ef2a7 and its SPEF 98ecb7c04f2a. The released levels'
pass found no register outside their 941 ps allowance to pad and changed
nothing: their DEF and SPEF kept run 13's and run 17's hashes.

Run 27: sign-off
----------------

Run 27 is ``make signoff LEVEL=cd_estimator_34g SIGNOFF_RECORD=--record``
in a clean clone of commit 99344f3, with an empty build folder and an
empty home folder, at four threads beside other runs. It built every stage
from the RTL to the same DEF as run 26 (a6722f7ef2a7), ran the project's
own checks, and gave SIGNOFF PASS with 28 checks passed in 42 minutes of
sign-off. It wrote the grade's 14 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 662 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  clocks       13 of 13 items passed, 1210 s
   PASS  rtl          7 of 7 items passed, 1223 s
           note: not a full proof: 834 of 19337 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 2092 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2199 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cd_estimator_34g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ======================  ======================
figure                                      run 27                  release 1.2 (run 13)
==========================================  ======================  ======================
period                                      885 ps                  941 ps
setup at SS, functional                     +31.5 ps                +35.6 ps
hold at SS, TT, FF, both modes              +43.3, +28.7, +19.8 ps  +28.0, +18.9, +12.1 ps
port registers' largest offset at SS        26.6 ps (44.25)         25.7 ps (47.05)
clock skew, sign-off's own                  74.9 ps                 --
static drop, VDD and VSS                    2.38%, 1.81%            2.24%, 1.71%
power on the workload at TT (estimate)      172.0 mW                161.2 mW
cycles for one hypothesis on one block      12,441                  12,441
mutants caught, all and control             29 of 30, 17 of 20      29 of 30, 17 of 20
coverage of lines and branches              99.8%, 99.5%            99.8%, 99.5%
==========================================  ======================  ======================

The slack at SS is 3.1 ps more than the flow's own +28.4 ps, from the two
extractions. Hold at FF is 19.8 ps, 9.8 ps over the 10 ps floor (release
1.2: 12.1 ps); we did not trace which of the grade's changes gained it.
The SRAMs' timing and power rest on their
typical view, so these figures are estimates. Sign-off's RTL check left
834 of 19,337 compare points to random simulation, as at four lanes
before.

The level by its name
---------------------

Every target above ran with ``LEVEL=cd_estimator_34g``, which takes the
grade's row of ``designs/levels.tsv``: its design file, the top
``cd_estimator``, 17 SRAMs, four lanes, 885 and 1,770 ps, its port budgets,
the picture prefix ``34g_`` and ``build/cd_estimator_34g/``. The clock
report found the 17 SRAM clock pins, the check benches ran with
``DUT_LANES=4``, and the pictures are ``runs/34g_routing.png`` and
``runs/34g_congestion.png``, beside the four-lane block's. ``make
revision-test revision-test-fails LEVEL=cd_estimator_34g`` on run 26's
database (the DEF that run 27 signed off) raised the metal revision to 1:

.. code-block:: text

   revision: 1 bits changed, 1 pins moved, 2 nets routed again, 165627 cells kept, 4.9 s
   id read: build/cd_estimator_34g/revision/base/6_final.v reads ID 0xCDE1_0004, metal revision 0
   id read: build/cd_estimator_34g/revision/flow/6_final.v reads ID 0xCDE1_0104, metal revision 1
   corner    base setup   revision setup    base hold    revision hold
   ss           28.4 ps          28.4 ps      45.2 ps          45.2 ps
   ff          239.5 ps         239.5 ps      20.4 ps          20.4 ps

The revision's netlist was proved equal to the revision's RTL, and the
failure cases (a moved cell, an unchanged revision) failed as they must.

.. image:: 34g_congestion.png
   :width: 500
