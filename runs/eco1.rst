ECO 1: the reset hold flop on the bus clock
===========================================

Release 1.0's READY outputs were decoded from the bus slave's registers on
``axi_clk`` and from the reset hold flop ``u_reset_control.bus_hold``, which
ran on ``clk`` with the bus-edge enable. Two clocks launched them, the Liberty
views kept one, and their early clock-to-output came out up to 82 ps late at
SS. ECO 1 moves the flop to ``axi_clk`` as a late change on the released
database, as the specification's section "ECO 1: bus outputs on the bus
clock" decides. The change was reviewed before it was built (Design review,
"ECO 1, review of the change").

The runs below are in the runs table:

- run 9, the first whole sign-off of the ECO (``make eco1-signoff`` in the
  working tree, commit 27bb066 with the bench patch arriving mid-run);
- run 10, ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of commit
  e2601d2 with an empty build folder and an empty home folder, which wrote
  the ECO's rows of ``runs/signoff.csv``;
- run 11, the release run (``runs/release.rst``).

Reading before choosing
-----------------------

The flop sits at (81.9, 171.0) um on the leaf net
``clknet_leaf_10_clock_branch_tap_2``, among the reset and divider flops
beside the slave. Eight leaf nets of the bus tree clock the slave's 99
registers, and the nearest register on one of them is 11.2 um away:

=========================  =========  ==========================
bus leaf net               registers  nearest register (um)
=========================  =========  ==========================
``clknet_leaf_4__3168_``   14         11.2
``clknet_leaf_5__3168_``   13         13.7
``clknet_leaf_6__3168_``   10         14.4
``clknet_leaf_1__3168_``   11         15.0
the other four             11 to 14   20.3 to 25.6
=========================  =========  ==========================

The bus leaves reach their registers at 172.2 to 174.1 ps at FF, 3 to 5 ps
before the flop's own leaf (177.5 ps), so a short tap on the nearest leaf
changes the flop's arrival by a few ps only. The worst hold of the paths into
the flop on release 1.0's layout at FF (layout tool, 1.0 extraction) was
39.4 ps on SI, 44.0 ps from ``request``, 57.1 ps from ``rst_n`` and 76.8 ps
from ``phase``, and of the paths out of it 44.3 ps to its scan successor and
58.3 ps to ``core_reset``. Review finding F1 showed that the paths out lose
most of their clock pessimism credit on the new branch, about 20 ps at FF,
which still leaves over 10 ps. So the ECO reconnects the pin and adds no
cell, and the fall-back, a named hold cell on the successor's SI net, was
not needed.

The edit
--------

``flow/eco1.tcl`` reads release 1.0's finished database, finds the bus leaf
nets below the divider's gate by query, reconnects the flop's CLK pin to the
nearest (``clknet_leaf_4__3168_``), destroys the wires of that net and of the
flop's old leaf net, and routes the two again by an incremental global route
and a detailed route. The finish stage, the GDS and the views then run on
the result with the patched constraints. The stage takes under 6 s on 8
threads (detailed route 1.5 s), and ``make eco1-layout`` with finish, GDS and
views 44 s.

================================  ==============================================
item                              ECO 1
================================  ==============================================
netlist difference against 1.0    one pin: ``u_reset_control.bus_hold$_DFFE_PP_/CLK``,
                                  ``clknet_leaf_10_clock_branch_tap_2`` to
                                  ``clknet_leaf_4__3168_``
cells added, removed, resized     0, 0, 0 (goals 0)
cells moved                       0 (goal 0)
nets routed again                 2 (goal at most 20)
router markers, opens             0, 0
================================  ==============================================

Sign-off's frozen check compares the result with release 1.0's DEF and
finds ports, pins, pin order, outline, placement, the cells and fill (base
layers), logic and clock tree unchanged but for the moved flop, which the
configuration names with its reason. The change is metal-only, and
equivalence with the synthesized patched RTL proves it the ECO's function.
Rebuilding in the clean clone of run 10 gave release 1.0's DEF and SPEF with
the hashes of run 7 and the ECO's DEF and SPEF with the hashes of the working
tree.

Slack and hold
--------------

Worst hold by endpoint group in ps, sign-off's figures, functional mode (run
7 for 1.0, run 10 for the ECO). The bus group is the registers on
``axi_clk``, so it holds the moved flop in the ECO.

============  =====  =====  =====  ========  =====  ======
corner        sram   lane   bus    register  scan   output
============  =====  =====  =====  ========  =====  ======
SS 1.0        92.1   64.4   70.3   49.4      45.3   116.2
SS ECO        92.1   64.4   69.7   49.4      45.3   116.2
TT 1.0        50.9   40.0   46.8   33.3      30.2   79.9
TT ECO        50.9   40.0   44.7   33.3      30.2   79.7
FF 1.0        27.5   25.2   33.4   22.0      16.4   56.0
FF ECO        27.5   25.2   32.1   22.3      16.7   55.8
============  =====  =====  =====  ========  =====  ======

Shift mode is the same within 0.2 ps, with 16.5 ps on scan inputs at FF in
both. Worst setup at SS is +33.0 ps in both, +211.9 ps at TT (1.0: +214.5)
and +255.3 ps at FF (1.0: +258.4).

The moved flop's own paths at FF, worst of each kind, from the layout tool
on each release's extraction (``make eco1-paths``):

==========================  ============  ===========  ===========  ==========
path                        setup, 1.0    setup, ECO   hold, 1.0    hold, ECO
==========================  ============  ===========  ===========  ==========
``rst_n`` to D              256.1         252.3        57.1         62.8
``request`` to D            792.8         773.7        44.0         32.9
``phase`` to D (enable)     705.2         690.9        76.8         71.8
scan predecessor to SI      834.2         815.0        39.4         26.8
to the READY outputs        -93.8         865.2        83.1         92.8
to ``core_reset``           780.9         785.1        58.3         54.4
to the scan successor SI    828.0         815.5        44.3         24.7
==========================  ============  ===========  ===========  ==========

Both columns time the ECO's constraints, which have no multicycle exception.
On release 1.0's layout the flop launches on every ``clk`` edge, so its path
to the READY outputs misses the bus budget by 94 ps at FF (257 ps at SS)
without the exception. On the ECO it launches on bus edges only and meets one
bus period with 865 ps. Sign-off reads the same paths as +717.6 ps at SS to
``s_axi_arready`` against one bus period, and 25.6 ps into SI, 32.1 ps from
``request`` and 23.9 ps to the scan successor at FF.

Clock arrival of the moved flop against its neighbours in ps (own clock
report on the ECO's extraction):

=======================  =========  =====  =====  =====
flop                     clock      SS     TT     FF
=======================  =========  =====  =====  =====
``bus_hold``             axi_clk    282.8  213.1  174.6
``request``              clk        280.1  213.5  177.0
``core_reset``           clk        279.2  213.8  177.9
``phase``                clk        281.7  215.0  178.6
=======================  =========  =====  =====  =====

The flop is the one bus sink outside the slave, at most 282.8 ps against the
420 ps limit. Core insertion (244.1 to 310.2 ps at SS) and skew (66.2 ps) did
not move.

Own checks on the ECO
---------------------

- Scan shift: all 16 chains pass on the ECO's netlist, the moved flop in its
  chain.
- Four-state reset: the patched RTL (3,138 checks) and the ECO's netlist
  (3,080 checks) have every control output and register known after reset.
- Bus hold: all twelve runs of the patched bench pass with the probe, and
  ``check-bus-hold-fails`` fails the bad case with both messages.
- Hold cells 5.10% of the area, SLVT 26.4%, unchanged.
- Hand-off (``make handoff`` on the ECO): ``rst_n`` is the one port that both
  clocks reach, the READY outputs are launched by ``axi_clk`` alone, and the
  1,156 arcs of each view lie within 1.04 ps (SS), 0.44 ps (TT) and 0.54 ps
  (FF) of the layout with no deviation listed. ``make handoff-fails`` refused
  each bad view. Flat timing of two instances matched the block alone to
  0.1 ps.

Sign-off
--------

Run 9 failed three checks. The frozen check could not read its start, a
database of the layout tool, and sign-off's tools read DEF, so it now starts
from ``6_final.def``. The ECO's goals then had no figures, and the record
had no rows for the new configuration, which run 10 wrote. Every other check
passed in run 9, with 29 of 30 mutants caught (17 of 20 control) and 99.8% of
lines and 99.4% of branches covered. Run 10 gave SIGNOFF PASS.

Unchecked
---------

- A mutant that drops the moved flop's enable changes nothing in functional
  mode, where the enable is high on every bus edge. The mutant step did not
  draw it in run 9 or 10.
- The netlist runs from random two-state starts were not run on the ECO's
  netlist.
- Release 1.0's frozen layout scripts still call two of the router's own
  commands and one of its routing settings directly (``flow/route.tcl``,
  ``flow/eco_hold.tcl``, ``flow/cts.tcl``). ECO 1's script reaches them
  through ``tools/layout_hooks.tcl``, but 1.0's stay as they are so that make
  rebuilds its database.
