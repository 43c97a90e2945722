Release 1.0
===========

Release 1.0 is commit a7c9547, the closure's layout (run 7) with its records
and documents. Run 8 is ``make signoff SIGNOFF_RECORD=--release`` in a clean
clone of that commit, which applies the release bars and compares the run's
figures with ``runs/signoff.csv``. It gave SIGNOFF PASS with 29 checks passed
and nothing open, in 44 minutes on four cores. ``make handoff
handoff-fails`` followed in the same clone and passed, and its manifest
names the commit and the sign-off run that judged the same DEF.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 2407 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one run 7 judged, bit for bit (``6_final.def`` and the
SPEF have the same hashes), so every figure of run 7 holds for the release.
From the hand-off manifest:

.. code-block:: text

   commit     a7c9547f4fa923a2b0d81711ea62cbc18668099b
   run        build/flow, layout 6_final.def sha256 451029775244
   sign-off   build/signoff/cd_estimator, SIGNOFF PASS, on this DEF as build/flow/6_final.def
   checked    make handoff-check: LEF, Liberty at ss tt ff, two-instance wrapper

The hand-off checks gave 296 LEF pins with no miss, 1,156 Liberty arcs a
corner within 8 ps outside the two listed deviations (READY outputs' early
clock-to-output, scan ports), and a two-instance wrapper with every endpoint
constrained in both tools. The DSP's two instances were then timed flat on the same netlist and SPEF
(``runs/flat_timing.rst``).

The DRC deck judges a draw of 112 of the die's 560 windows a run. After the
release we ran ``signoff run --only drc --seed N`` on the same GDS for seeds 2
and 3, which draw other windows:

.. code-block:: text

   seed 2:  PASS  drc          3 of 3 items passed, 1611 s
   seed 3:  PASS  drc          3 of 3 items passed, 1599 s

We did not measure how far the three draws overlap, so the share of the die
that the deck has judged is not known, and at most 336 of the 560 windows.

Release 1.1
===========

Release 1.1 is commit 52bd7c1, release 1.0's database with
ECO 1 (``runs/eco1.rst``). Run 11 is ``make signoff SIGNOFF_RECORD=--release``
in a clean clone of that commit with an empty build folder and an empty home
folder. It rebuilt release 1.0's database (``6_final.def`` with run 7's hash),
applied the ECO (DEF and SPEF with run 10's hashes) and signed off
``cd_estimator_eco1`` with the release bars: SIGNOFF PASS with 30 checks
passed and nothing open, in 55 minutes on four cores beside other runs.
``make handoff`` and ``make handoff-fails`` followed in the same clone and
passed.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 258 s
   PASS  slack        36 of 36 items passed, 689 s
   PASS  drc          3 of 3 items passed, 2696 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2811 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cd_estimator_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the hand-off manifest:

.. code-block:: text

   commit     52bd7c1fad49b6ed3983700149f0eba47535f58a
   run        build/eco1/flow, layout 6_final.def sha256 c66da7a02141
   sign-off   build/signoff/cd_estimator_eco1, SIGNOFF PASS, on this DEF as build/eco1/flow/6_final.def
   checked    make handoff-check: LEF, Liberty at ss tt ff with checks/handoff/liberty_deviations_eco1.tsv, two-instance wrapper

The hand-off checks gave 296 LEF pins with no miss, ``rst_n`` as the one port
that both clocks reach, 1,156 Liberty arcs a corner compared with 1,160
figures by clock with no miss and no deviation listed, and a two-instance
wrapper with every endpoint constrained in both tools.

Two more draws of the DRC deck on the same GDS (``signoff run --only drc
--seed N`` in the working tree, seeds 2 and 3) were clean:

.. code-block:: text

   seed 2:  PASS  drc          3 of 3 items passed, 545 s
   seed 3:  PASS  drc          3 of 3 items passed, 626 s

As for release 1.0, the overlap of the draws was not measured.

Release 1.0 after the ECO
-------------------------

Run 12 is ``make signoff-1.0`` in run 10's clean clone (commit e2601d2),
which holds release 1.0's database with run 7's DEF hash beside the ECO's.
Release 1.0's own configuration gave SIGNOFF PASS again, with 29 checks
passed and its record of 18 figures within 2%, and the own checks of 1.0 (scan
shift, four-state reset, bus hold probe, hold area, SLVT, clock report, floorplan
and the route under two other seeds) passed before it.

Release 1.2
===========

Release 1.2 is commit f6cb6fb, new base layers with spare cells, a metal
revision and ECO 1 in the RTL (``runs/base_1_2.rst``). Run 14 is ``make
signoff SIGNOFF_RECORD=--release`` in a clean clone of that commit with an
empty build folder and an empty home folder. It built every stage from the
RTL (``6_final.def`` and the SPEF with run 13's hashes), ran the project's
own checks and signed off ``cd_estimator`` with the release bars: SIGNOFF
PASS with 29 checks passed and nothing open, in 47 minutes on four cores.
``make handoff`` and ``make handoff-fails`` followed in the same clone and
passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 714 s
   PASS  drc          3 of 3 items passed, 2458 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2582 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From the hand-off manifest:

.. code-block:: text

   commit     f6cb6fb476df8d312d9aad9e90cec649e209ebaa
   run        build/flow, layout 6_final.def sha256 18877eae67dc
   sign-off   build/signoff/cd_estimator, SIGNOFF PASS, on this DEF as build/flow/6_final.def
   checked    make handoff-check: LEF, Liberty at ss tt ff with checks/handoff/liberty_deviations.tsv, two-instance wrapper

The hand-off checks gave 296 LEF pins with no miss, ``rst_n`` as the one port
that both clocks reach, 1,156 Liberty arcs a corner compared with 1,160
figures by clock with no miss and no deviation listed (worst 0.94 ps), and a
two-instance wrapper with every endpoint constrained in both tools. Two more
draws of the DRC deck on the same layout (seeds 2 and 3, in the working tree)
were clean, and the overlap of the draws was not measured.
