Scan enable in the layout flow
==============================

``scan_en`` drives the SE pin of every scan flop and clock gate, 5,793 pins
after the tree (5,722 flops and 71 clock gates). Functional mode
holds it at 0 and shift mode at 1, so sign-off never times it switching. The
layout flow frees it from the tree stage on, so that hold repair covers the
shift paths. In release 1.0 the SLVT share rose from 9.9% after placement to
36.9% in the tree stage's setup repair (``runs/vt_by_stage.rst``). This
record confirms the cause, gives the change and a check of the scan-enable
network, and measures the layout built with the change (release 1.2) against
release 1.0.

Cause
-----

We replayed the tree stage on release 1.0's placement up to its setup repair
and listed the failing setup endpoints at SS with the test inputs free and
held at 0:

======================================  =========  ===========  ===============
state before the setup repair           failing    worst, ps    total, ps
======================================  =========  ===========  ===============
``scan_en`` and ``test_mode`` free      5,637      -934.0       -2,592,529.5
``scan_en`` held at 0                   18         -168.0       -1,387.5
both held at 0                          2          -3.1         -4.8
======================================  =========  ===========  ===============

With both free, 5,619 of the failing endpoints are SE pins, 16 are SRAM
``ce_in`` pins and 2 are data pins at -3.1 ps. The SE paths run from the
port's 470 ps input budget through the scan-enable tree at the 941 ps core
period. The ``ce_in`` paths run through the AND gates by which ``test_mode``
turns off every SRAM enable. The repair met these by building the
scan-enable tree anew in SLVT. It had 372 buffers in 13 levels after
placement and 2,189 buffers in 19 levels after the tree, 2,114 of them SLVT.

``test_mode`` is held for setup repair as well. The tester sets it for a
whole test, so it never switches within a functional cycle, and neither
mode times its paths. Its port buffer drives three gates on the way to the
17 SRAM enables, so repair_design needs no tree for it.

Change
------

Every setup repair runs with ``scan_en`` and ``test_mode`` at 0, the
values of ``constraints/func.sdc``, and frees them right after, so that
repair_design and hold repair see them free as before:

- the tree stage (``flow/cts.tcl``), after its repair_design;
- the SS session of hold repair (``flow/hold.tcl``), which also judges with
  them held whether setup needs repair;
- the repair at global route (``flow/route.tcl``).

The setup figures of the stage reports (tree, hold sessions, global route,
extraction after routing and the hold ECO) are taken in the same functional
state. Hold figures keep both inputs free.

Check of the scan-enable network
--------------------------------

``make scan-enable-check`` runs ``flow/scan_enable.tcl`` at SS on
``5_cts.odb`` with estimated wires and on ``6_final.odb`` with its SPEF. It
walks every net from the ``scan_en`` port through buffers and inverters to
the SE pins, and reports each net's fanout, its tightest pin's slew and the
load against its driver's limit. It fails on any of the following:

- a net driving more than 64 pins (the Liberty sets no fanout limit);
- a slew over the Liberty's limit (320 ps at SS);
- a load over the driver pin's maximum capacitance;
- an SE pin that the walk does not reach;
- a missing ``scan_en`` port, or a net that the timer does not check.

``make scan-enable-check-fails`` builds three databases from ``5_cts.odb`` in
``build/layout/scan_enable`` and asserts that the check refuses each with its
message:

================  ==========================================================
database          check's finding
================  ==========================================================
``no_tree``       every SE pin on the port buffer: 5,795 pins, 7,040 fF on a
                  92 fF driver, slew 84 ns, last SE pin 34.5 ns after the
                  port, which misses a 10 ns shift cycle
``unreached``     one flop's SE pin disconnected
``no_port``       the ``scan_en`` port removed
================  ==========================================================

Expected effect
---------------

We expected the following before the run. The tree stage's setup repair
would see the 2 failing data pins in place of 5,637 endpoints. The tree
stage would then end near placement's 9.9% SLVT plus the 605 SLVT cells of
the clock tree, and the scan-enable tree would stay about as placement built
it. Its slew faults at placement would be mended by repair_design. Routing
would find less SLVT to trade back, so the block should end well under
release 1.0's 26.4%. Leakage should fall with it, and hold cells and
overflow should stay about the same.

Measured
--------

Release 1.0 is a copy of the seeded release build (``build/flow_1.0``).
Release 1.2 is ``build/flow``, built by ``make layout THREADS=4`` on commit
32a74f7 from release 1.0's placement, which is unchanged. Both were read by
the same scripts. Setup and hold in the table are from a layout-tool session on
``6_final.odb`` with the finish stage's SPEF, one corner a session. Leakage
is the Liberty's, from ``report_power`` in the same kind of session.

=========================================  ===================  ===================
figure                                     release 1.0          release 1.2
=========================================  ===================  ===================
SLVT after the tree stage                  36.9%                11.4%
SLVT after routing                         27.4%                22.3%
SLVT at finish                             26.4%                21.3%
standard cells at finish                   50,759               47,829
standard-cell area at finish               7,004.9 um2          6,778.4 um2
cell leakage at TT                         158.5 uW             121.4 uW
cell leakage at SS                         1,017.4 uW           796.6 uW
setup at SS, TT, FF (functional)           +28.1, 210.7, 256.1  +21.2, 222.4, 264.8
hold at SS, TT, FF (functional)            +45.9, 30.5, 19.8    +43.6, 30.3, 18.8
hold at SS, TT, FF (shift)                 +45.9, 30.5, 19.8    +43.6, 30.3, 18.8
hold cells (area)                          4,488 (5.10%)        3,753 (4.48%)
scan-enable buffers and levels, finish     2,189 in 19          341 in 16
largest fanout, tree stage and finish      32, 32               44, 44
worst slew, tree stage and finish          128.7, 80.6 ps       308.6, 237.8 ps
worst load of its driver's limit, finish   21%                  39%
last SE pin after the port, finish (SS)    307 ps               1,147 ps
global-route overflow (flow's, seeds 1-2)  0, 0, 0              0, 0, 0
=========================================  ===================  ===================

The SRAMs' leakage (2,191.3 uW at either corner, from their view) is left
out of the leakage lines. Total leakage went from 2,349.8 to 2,312.7 uW at
TT and from 3,208.7 to 2,987.9 uW at SS.

Lines from the tree stage's log, release 1.0 and then release 1.2:

.. code-block:: text

   [INFO RSZ-0094] Found 5637 endpoints with setup violations.
   [INFO RSZ-0051] Resized 40946 instances: 7770 up, 0 up match, 2645 down, 30531 VT

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 63 instances: 5 up, 0 up match, 6 down, 52 VT

The sign-off's slack check on the finished layout gave +28.4 ps of setup at
SS, and hold of +43.0, +30.0 and +15.7 ps at SS, TT and FF over both modes
(release 1.0: +33.0 ps of setup and +16.4 ps of hold at its worst corner,
``runs/signoff.csv``). Its electrical check passed.

The check fails on the placement of both releases with 14 slew faults
(worst 562.7 ps), because placement repairs with ``scan_en`` held. The tree
stage's repair_design mends them.

The tree stage came out as expected. Routing did not. Its repair found 15
failing endpoints at global route (worst -20.6 ps, against one at -14.5 ps in
release 1.0), and since it sizes every cell for slack and area, it swapped
5,724 cells into SLVT and 544 out. That stage now adds SLVT where in release
1.0 it took 3,703 away. The scan-enable tree is placement's, with 341 buffers
at finish against 372. Its slew is near the limit after the tree stage (308.6 ps), and
its last SE pin switches 1.1 ns after the port, against 0.3 ns before. That
is well inside the 10 ns shift cycle.

What failed or was not checked
------------------------------

- Only the sign-off's slack and electrical checks were run on this layout
  (``signoff run --only slack,electrical``, both passed). The rest of the
  sign-off, the hand-off views and the GDS were not redone.
- The repair at global route now puts back about half of the SLVT that the
  tree stage saved. A repair confined to failing paths would keep it, but
  that option is the layout tool's own, so it would go behind a hook in
  ``tools/``.
- Hold repair still times the SE pins with ``scan_en`` free. Their setup at
  the core period now fails, so the setup guard at FF keeps hold cells off
  them. The flow's FF reports give 1.0 ps of hold after hold repair and
  after the ECO, both at SE pins, where the ECO's target is 14 ps. No mode
  times these pins, and hold in both modes is 18.8 ps at FF.
- The tree stage's setup repair takes the held ``scan_en`` for a constant
  net and removes its buffers. repair_design had left the tree at 425
  buffers with a worst slew of 250.3 ps, and the setup repair took it to 332
  buffers and 308.6 ps, close to the 320 ps limit. This was mended before
  the release (below).
- Release 1.0's layout scripts are changed, so releases 1.0 and 1.1 are
  built from their own commits (README).

In release 1.2
--------------

The measurement above was made on release 1.0's netlist, before the spares,
the roll-in of ECO 1 and the revision cells joined the layout. Two changes
followed it. Each held setup repair now keeps the buffers of both test
inputs' trees dont-touch and frees them after, so the tree stays as
repair_design built it. The hold ECO puts a buffer of its own on each scan
input still under its margin. Run 13 (commit e9395c0, ``runs/base_1_2.rst``)
gave:

==========================================  ===================
figure                                      release 1.2, run 13
==========================================  ===================
scan-enable buffers and levels, finished    425 in 12
largest fanout                              43
worst slew, tree stage and finished         256.5, 230.9 ps
worst load of its driver's limit, finished  43%
last SE pin after the port, finished (SS)   945 ps
SLVT after the tree stage and finished      11.8%, 22.6%
sign-off setup at SS, hold at FF            +35.6 ps, +12.1 ps
==========================================  ===================

Hold repair still times the test inputs free, so the flow's own FF hold
figures can sit on paths that no mode times. After run 13's ECO the flow
reads 12.4 ps at FF, at ``TW0.u_ram/ce_in`` behind the ``test_mode`` gate.
Sign-off's hold in both modes is the figure that counts.
