Release 1.2 base layers
=======================

Release 1.2 builds new base layers from RTL that holds ECO 1, on release 1.0's
outline, floorplan, pins and power grid. It adds 97 spare-cell clusters, a
metal revision in ID[15:8], and a tree stage whose setup repair no longer
times the scan-enable and test-mode paths at the core period
(``runs/scan_enable.rst``). Run 13 is ``make signoff SIGNOFF_RECORD=--record``
on commit e9395c0, in a clean clone with an empty build folder and an empty
home folder, at the pinned four threads. It built every stage from the RTL,
ran the project's own checks and gave SIGNOFF PASS in 50 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  gatesim      24 of 24 items passed, 2233 s
   PASS  drc          3 of 3 items passed, 2577 s
   PASS  mutants      2 of 2 items passed, 2707 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: spares.png
   :width: 500

The picture (``make spare-picture``) shows the finished layout with the
macros in grey, the standard cells by density in blue and each cluster as a
red square.

Before and after
----------------

Release 1.1's figures are those of runs 10 and 11 (``runs/eco1.rst``), and
its leakage is release 1.0's layout read by ``flow/leakage.tcl``, since the
ECO changed one clock pin. Release 1.2's come from run 13 and from the
project's scripts on its build. Slacks are sign-off's, in ps.

=============================================  ===================  ===================
figure                                         release 1.1          release 1.2
=============================================  ===================  ===================
setup at SS, TT, FF (func)                     +33.0, +211.9,       +35.6, +226.7,
                                               +255.3               +270.3
hold at SS, TT, FF, worst of both modes        +45.3, +30.2, +16.5  +28.0, +18.9, +12.1
standard cells at synthesis                    39,792 (1.0)         39,747
standard cells finished, spares included       50,759               49,357
standard-cell area finished                    7,004.9 um2          6,943.5 um2
spare clusters, cells, area                    none                 97, 1,455, 157.0 um2
spares' share of the standard-cell area        --                   2.31%
largest distance from a cell to a cluster      --                   36.4 um
SLVT share after the tree stage                36.9%                11.8%
SLVT share finished                            26.4%                22.6%
standard-cell leakage at TT                    158.5 uW             135.6 uW
standard-cell leakage at SS                    1,017.4 uW           886.7 uW
hold buffers                                   5.1% of the area     4.24% of the area
core insertion, SS, min to max                 244.1 to 310.2 ps    237.5 to 310.1 ps
skew over core sinks with SRAMs, SS            66.2 ps              72.6 ps
bus insertion, SS, max                         282.8 ps             268.3 ps
static drop, VDD and VSS                       2.23%, 1.70%         2.24%, 1.71%
power on the workload at TT                    161.6 mW             161.2 mW
global route overflow, first draw and seeds    0, 0, 0              0, 0, 0
scan-enable buffers, worst slew finished       2,189, 80.6 ps       425, 230.9 ps
=============================================  ===================  ===================

Worst hold by endpoint group (``make hold-groups`` on run 13's tables):

=====  ======  =====  =====  =====  ========  =====  ======
mode   corner  sram   lane   bus    register  scan   output
=====  ======  =====  =====  =====  ========  =====  ======
func   SS      88.8   63.1   28.0   43.9      40.1   127.1
func   TT      48.5   38.6   18.9   24.9      29.0   84.9
func   FF      27.1   25.5   13.2   16.4      12.3   60.6
shift  SS      88.8   63.1   79.6   51.4      40.1   112.0
shift  TT      48.5   38.6   48.1   32.9      29.0   72.1
shift  FF      27.1   25.5   33.2   22.2      12.1   48.3
=====  ======  =====  =====  =====  ========  =====  ======

Release 1.1 had 22.3 ps at FF in the register group and 32.1 ps in the bus
group. Both lower groups of 1.2 end at ports: the bus group's worst is
``rst_n`` into the hold flop, and the scan group's is ``scan_in[8]`` into its
chain's first flop.

Cause and fix
-------------

The first sign-off slack check of the new layout gave +8.3 ps of hold at FF
on the scan input of ``u_search_sequencer.best_cost[36]``, under the 10 ps
target. Hold repair had left it (RSZ-0064), since a buffer at its driver
would slow the flop's functional loads. The hold ECO now puts a buffer on
each scan input still under its margin, on the SI pin alone, which only the
10 ns shift path sees. It took two at FF, and hold rose to +12.1 ps.

The first spare grid put 23 of its 92 clusters inside the corridors, which
span the core while their soft blockages cover only part of it. The spare
check found this. With the corridors kept clear, the grid alone left port
buffers in the corridors under the working stores 39.6 um from a cluster, so
clusters are now added where a placed cell or pin is more than 33 um away.
The stretches under WS2 and WS4 have no room nearer than 37.3 and 36.2 um.

Placement's repair gave two revision bits tie cells of their own, which a
pin change on the pair would have missed. The pairs and their nets are now
dont-touch, and the tie-high cell stands beside its tie-low partner.

The threshold voltages by stage are in ``runs/vt_by_stage.rst``. The tree
stage now ends at 11.8% SLVT, and routing's repair brings the block to 22.6%
by sizing every cell for slack and area.

Checks in the same run
----------------------

.. code-block:: text

   scan shift: build/flow/6_final.v, 5722 flops, 486 cycles
   scan shift: all 16 chains pass
   reset: build/flow/6_final.v, 3080 checks, 0 failed
   slvt share: 22.6%, at most 35%
   hold area: 4.24% of the standard-cell area, at most 10%
   utilization at the floorplan 52.0%, aspect 1.399
   scan chains: 16, 357 to 358 flops
   ss: core insertion 237.5 to 310.1 ps, skew 72.6 ps (SRAMs included); bus insertion at most 268.3 ps
   clock_report: every limit met
   seed 0 (the flow's): 0 overflowing gcell edges
   seed 1: 0 overflowing gcell edges
   seed 2: 0 overflowing gcell edges
   6_final: 426 nets, 425 buffers, 12 levels, 5799 of 5799 SE pins reached, 0 other loads
   largest fanout 43 (limit 64), worst slew 230.9 ps, worst load 43% of its driver's limit
   constrained: 194 pins of spare cells listed by check_setup
   clusters: 97 complete of 97 specified, 97 found
   spare cells: 1455, 157.0 um2, 2.31% of the standard cells' 6786.5 um2
   largest distance to a complete cluster: 36.4 um, from load_slew5654 to cluster 86
   hold groups: 0 groups under 10 ps

The finished DEF has the same hash (18877eae) as the working tree's build
of the same commit, and CI on that commit placed the same 97 clusters.

Metal revision test
-------------------

``make revision-test`` ran on a copy of the working tree's finished database
of commit e9395c0, whose DEF has run 13's hash. The stage raised the
revision to 1 by moving the two loads of bit 0 from its tie-low net to its
tie-high net, which now runs 0.9 um beside it, and routed the two nets again
in 5.6 s:

.. code-block:: text

   reconnected u_register_file._2633_/A2: u_register_file.u_metal_revision.low[0] -> u_register_file.u_metal_revision.high[0]
   reconnected u_register_file._2633_/A3: u_register_file.u_metal_revision.low[0] -> u_register_file.u_metal_revision.high[0]
   revision: 1 bits changed, 2 pins moved, 2 nets routed again, 167928 cells kept, 5.6 s
   id read: build/revision/base/6_final.v reads ID 0xCDE1_0004, metal revision 0
   id read: build/revision/flow/6_final.v reads ID 0xCDE1_0104, metal revision 1
   revision difference: 2 pins differ, all reported by the stage

Equivalence proved the changed netlist equal to the RTL with
``METAL_REVISION=1``, through a synthesis of that RTL, in both steps. Setup
and hold from the layout tool on each layout's own extraction, one corner a
session:

======  ===========  ==============  ==========  =============
corner  base setup   revision setup  base hold   revision hold
======  ===========  ==============  ==========  =============
SS      20.0 ps      20.0 ps         37.1 ps     37.1 ps
FF      260.9 ps     260.9 ps        16.5 ps     16.5 ps
======  ===========  ==============  ==========  =============

These are the layout tool's figures, which read setup at SS lower than
sign-off's +35.6 ps. ``make revision-test-fails`` refused a run that moves
a cell (``FLOW-FAIL: 1 cells added, removed, resized or moved by the
revision``) and one that leaves the revision at 0, in both the ID read and
the difference check. Equivalence was not shown to fail on a wrong
revision: proving the base layout against revision 1's RTL ended without an
answer.

Equivalence
-----------

Sign-off's rtl check proved the 64 outputs, every register's clock and
reset, and 4,887 of the 5,722 registers' next states of the finished netlist
equal to the RTL. The other 835 of its 19,337 compare points rest on 64
random runs of 20,000 cycles, which found no difference. So this part of the
check is simulated, not proved. Its ``points.txt`` lists all 835 as
undecided registers, every one behind a multiplier or a square:

=============================================================  =========
registers                                                      points
=============================================================  =========
cost accumulator: ``square``, ``power_x``, ``power_y``,        483
``cost``, ``error``
lanes: ``real_high``, ``imaginary_high``, ``real_low``,        344
``imaginary_low`` (four lanes)
sequencer: ``product``                                         5
lanes: ``chirp_delta``                                         3
=============================================================  =========

Release 1.0 had 831 such points. The project's own equivalence
(``make equiv``, run by CI on the same commit) proves the RTL against the
synthesized netlist with no undecided point, and sign-off's equiv check
proves the finished netlist against the synthesized one register by
register, 5,722 of 5,722.

What failed or was not checked
------------------------------

- Run 13 is a record run, so its record check compared nothing. The release
  run with the release bars follows (``runs/release.rst``).
- The DRC deck judged 112 of the die's 560 windows in run 13. Two more draws
  on the working tree's GDS of the same DEF (seeds 2 and 3) were clean, and
  their overlap was not measured.
- The branch that the hold flop's bus-edge enable would take when low is
  never covered (``rtl/reset_control.sv`` line 30), because the enable is
  always high on an ``axi_clk`` edge. Coverage still passes, at 99.45% of
  branches.
- The finished netlist ran ``reset_core``, ``single`` and ``reset_bus``
  from random two-state starts, one seed each, and passed
  (``doc/verification.rst``, Random starts). More seeds were not tried.
- Routing's repair swaps cells to SLVT wherever it gains slack or area,
  5,529 from LVT alone. A repair confined to failing paths is an option of
  the layout tool's own, which would go behind a hook, and was not tried.
