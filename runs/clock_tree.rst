Clock tree
==========

We built the clock tree on the placed design with ``make cts``
(``flow/cts.tcl`` with its procedures in ``flow/clock_tree.tcl``), which writes
``5_cts.odb`` and ``5_cts.def`` to ``build/flow``. ``make clock-report`` times
every clock sink at SS, TT and FF (``flow/clock_sinks.tcl``) and groups the
arrivals with ``flow/clock_report.py``, which writes
``build/flow/reports/5_cts_clock.rpt`` and exits 1 on a missed limit.

Tree
----

The trunk runs from the ``clk`` pin north in the capture channel to the
midline, then east along it as a spine on M6 with a rule of double width and
spacing. Its buffers (BUFx16f, SLVT) stand in the channels between macro
columns, at least 40 um apart, so the spine has four buffers and the north
run two. Each channel taps the spine net that passes it through branch
roots: one for the free registers near it, one for each clock gate and one
for each SRAM. The tree builder then builds only below these roots
(``-clk_nets``), in SLVT buffers with a slew aim of 50 ps at SS.

- The lane and cost gates each drove 600 to 1,100 registers spread over the
  whole lane channel, and the capture gate 150. Each is copied next to its
  registers, one copy for every 24 um square that holds eight or more, so that
  gated registers hang at the same depth as free ones. This gives 79 gates in
  place of 6. The divider's and the staging gate stay single, at the leaf level
  beside their registers.
- The SRAM clock pins are taken off ``clk`` before the tree is built. Each
  SRAM then gets a buffer of its own beside its pin, fed from the nearest tap.
- Branches are evened out by BUFx2 pads at their roots until the middle of
  every branch meets that of the latest. The SRAMs aim 40 ps ahead of it, so
  the registers that launch into them are late and their 55 ps of hold starts
  with slack.
- Clock wires are estimated on M5 (19 ohm/um); the spine is priced by its own
  layer.

Clock report
------------

Excerpt from ``build/flow/reports/5_cts_clock.rpt`` (times in ps)::

  group                        clock     sinks   ss min  ss max spread  tt slew
  capture store                clk           5    239.4   248.5    9.1     26.6
  working store X              clk           4    240.4   243.3    2.9     26.1
  working store Y              clk           4    235.3   237.4    2.1     25.9
  twiddle store                clk           4    234.9   245.7   10.8     26.0
  lanes                        clk        2512    254.4   292.9   38.5     23.6
  cost accumulator             clk         623    257.6   301.6   44.1     16.5
  pass engine control          clk        1213    250.7   292.7   42.0     26.1
  capture logic                clk         155    264.5   289.7   25.3     23.4
  sequencer and register file  clk        1116    268.1   286.0   17.9     31.5
  bus slave                    axi_clk      99    272.9   274.6    1.8     15.4
  reset and divider            clk           4    268.5   272.8    4.2     24.4

  ss: core insertion 234.9 to 301.6 ps, skew 66.7 ps (SRAMs included); bus insertion at most 274.6 ps
  tt: core insertion 176.0 to 234.1 ps, skew 58.1 ps (SRAMs included); bus insertion at most 205.6 ps
  ff: core insertion 139.8 to 198.4 ps, skew 58.6 ps (SRAMs included); bus insertion at most 167.8 ps
  clock_report: every limit met

``make clock-report-fails`` gives the report a table without its FF column
and one without WS7. Both were refused (``no column ff_ps``, ``16 SRAM clock
pins, not 17``). A limit of 290 ps in place of 350 gave one miss and exit 1,
and a missing table also ends with exit 1.

Rate and the floorplan (R9)
---------------------------

The rate is the insertion of the latest core sink at SS over the length of
tree from the clock pin to it, pin to pin.

=============================  ============  ===========
figure                         first tree    final tree
=============================  ============  ===========
latest core sink at SS         477.2 ps      301.6 ps
tree length to it              555.5 um      390.9 um
rate                           0.859 ps/um   0.772 ps/um
margin to 350 ps               -127.2 ps     48.4 ps
skew with SRAMs, SS            64.2 ps       66.7 ps
bus insertion, SS              454.2 ps      274.6 ps
hold repair cells              1,633         797
hold repair area               134.3 um2     67.9 um2
=============================  ============  ===========

The first tree had LVT buffers, a spine buffer in every channel and each
clock gate at its tap with all its registers below it. The lane gates alone
took 210 to 260 ps from their taps, and the balance then lifted every other
branch to them. The miss came from that shape and not from the distance
across the die: with the gates copied to the leaf level, SLVT buffers and
half the spine buffers, the same floorplan has 48 ps of margin. This is over
the 30 ps that R9 asks for, so we keep the floorplan, and the lane channel
and working stores stay where they are.

Timing after repair
-------------------

After the tree the constraints are read again with ``clock_tree_built`` set,
so that port budgets count from the tree's mean arrival. Setup and then hold
are repaired with the SS and FF libraries loaded as two corners (the SRAMs'
typical view serves both), and the cells are legalized. The functional
constraints hold ``scan_en`` and ``test_mode`` at 0; the stage undoes that
after each read, so that shift paths get hold repair, and sign-off holds them
by mode. ``scan_en`` now reaches its 5,803 pins through a buffer tree of
fanout 63 at most.

=======  ============  ===========
corner   worst setup   worst hold
=======  ============  ===========
SS       21.0 ps       17.8 ps
FF       173.8 ps      5.5 ps
=======  ============  ===========

Hold repair added 797 cells of 67.9 um2, 1.04% of the standard-cell area.
SLVT is 15.9% of the cells. The worst setup path at SS is in the cost
accumulator (``power_y[1]`` to ``error[24]``). The worst hold is at FF on the
bus inputs (``s_axi_wdata[8]``), whose clock latency at FF is the mixed one
noted below.

Open points
-----------

- The flow times both clocks with both corners in one session, so the bus
  clock at FF carries the SS latency up to its gate. Hold on the bus paths
  was not checked one corner at a time.
- The register copies of the clock gates change the netlist, and equivalence
  of ``5_cts`` with the placed netlist has not been run.
- The SRAMs lead the mean of all registers by about 40 ps, not the mean of
  the registers on their own buses, and the margin of SRAM input hold was not
  read from paths.
- The clock report does not check the registers on port paths against the
  mean arrival (5% of the period or 30 ps). All timing here is on estimated
  wires; the tree's real layers are known only after global routing.
