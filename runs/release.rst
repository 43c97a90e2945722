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

Release 1.6
===========

Release 1.6 is commit 10a28cc. It lays the 34 GBd grade out again from
its release 1.5 netlist with a clock tree designed for margin, and holds
each SRAM's accesses to the specification's figures per event
(``runs/34g_margins.rst``; Verification, section Clock gating checks).
The RTL, the testbench and its cases, the four-lane block's and the
derivative's layouts, and every level's ports, pins, straps and outline
are those of release 1.5.

Run 36 is the release run of all three levels at commit 10a28cc, each in
a clean clone of its own beside the other two, where the lock is judged,
with an empty build folder and an empty home folder, on four threads each:
``make signoff SIGNOFF_RECORD=--release`` with ``LEVEL`` unset,
``cd_estimator_l2`` and ``cd_estimator_34g``, then ``make handoff
handoff-fails`` with the same ``LEVEL``. Each built every stage from the
RTL, ran the project's own checks and gave SIGNOFF PASS with the release
bars, 30 checks each (the faults check now counts, with both faults
caught), and each hand-off passed. The make runs took 2,603 s for the
four-lane block, 2,338 s for the derivative and 2,684 s for the grade,
beside each other. The netlists, DEFs and SPEFs:

=====================  =============  =============  =============  ===============  ===============
level                  1_synth.v      6_final.def    SPEF           record           same as
=====================  =============  =============  =============  ===============  ===============
``cd_estimator``       da0eec72072c   c6a25c136b1e   2571e2ce24e0   17 of 17         run 31
``cd_estimator_l2``    5427f77e8f32   b78c8803c7a7   713cf2ab378b   16 of 16         run 31
``cd_estimator_34g``   343fae8402ed   e47348958f6f   4bbae4f18891   16 of 16         run 34
=====================  =============  =============  =============  ===============  ===============

The grade's netlist is release 1.5's and its DEF and SPEF are new. Run 36's
folders and logs were on the build disk, which a restart of the machine
emptied after the run; its verdicts, check counts, times and hashes above
were read from them before then, and no longer stand as files. Run 37
repeated the grade's record run 34 at commit b956ab1 in a clean clone
afterwards, with the same hashes and sign-off figures, and its sign-off
excerpt is in ``runs/34g_margins.rst`` (Sign-off). The four-lane block's
and the derivative's layouts are run 31's, whose excerpts are under
Release 1.5 above.

The hand-off checks passed at every level in run 36. For the grade, run 37
repeated them: 296 LEF pins with no miss, 1,156 Liberty arcs a corner with
no miss at 8 ps (the worst within 0.85 ps of the layout), the FF view read
at SS refused with 967 misses, the DSP's grid on all 100 M9 straps of both
instances, and its LEF equal to release 1.5's (``make dropin-check``).

CI (``.ci/run``, a clean clone of commit 10a28cc with an empty home
folder) passed in 811 s, after the restart; the result of an earlier CI
run of the same commit, started beside run 36, was lost with the restart.

Release 1.5
===========

Release 1.5 is commit 3fe5f74. It is the power recovery of all three
blocks (``runs/power_baseline.rst``, ``runs/power_closure.rst``): each
SRAM's clock behind a gate of its own, and the idle stop. Function, ports,
registers, ID, cycle counts, outlines, macros, pins and straps are those of
each level's previous release.

Run 32 is the release run of all three levels at commit 3fe5f74, each
in a clean clone of its own beside the other two, where the lock is judged,
with an empty build folder and an empty home folder, on four threads each:
``make signoff SIGNOFF_RECORD=--release``, ``make signoff
LEVEL=cd_estimator_l2 SIGNOFF_RECORD=--release`` and ``make signoff
LEVEL=cd_estimator_34g SIGNOFF_RECORD=--release``, then ``make handoff
handoff-fails`` with the same ``LEVEL``. Each built every stage from the
RTL, ran the project's own checks and gave SIGNOFF PASS with the release
bars, 29 checks each. The whole make run took 44 minutes for the four-lane
block, 39 for the derivative and 45 for the grade, beside each other, and
each hand-off under a minute. The synthesized netlists, finished DEFs and
SPEFs are those of run 31 at every level:

=====================  =============  =============  =============  ===============  ===============
level                  1_synth.v      6_final.def    SPEF           record           same as
=====================  =============  =============  =============  ===============  ===============
``cd_estimator``       da0eec72072c   c6a25c136b1e   2571e2ce24e0   17 of 17         run 31
``cd_estimator_l2``    5427f77e8f32   b78c8803c7a7   713cf2ab378b   16 of 16         run 31
``cd_estimator_34g``   343fae8402ed   bfcc5c927199   5840e1af68e9   16 of 16         run 31
=====================  =============  =============  =============  ===============  ===============

The four-lane block's sign-off in run 32 (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1129 s
           note: not a full proof: 822 of 19354 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 2296 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2429 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's and the grade's gave the same verdict, with their records
at 16 of 16 and their random compare points at 344 of 15,242 and 833 of
19,354.

The hand-off checks passed at every level: 296 LEF pins with no miss, 1,156
Liberty arcs a corner with no miss at 8 ps (the worst arc within 1.13,
1.09 and 1.12 ps of the layout), the FF view read at SS refused with 922,
1,005 and 905 misses, and the DSP's grid landed on every M9 strap of both
instances in the wrapper. Each LEF equals its previous release's (``make
dropin-check``, run 31).

CI (``.ci/run``, a clean clone of commit 3fe5f74 with an empty home
folder) passed in 949 s beside run 32. Its first try, on commit 7118416,
stopped in the model's test of the case files, which took the gating and
power checks' folders for stale cases. Commit 3fe5f74 leaves them out, and
run 32 was started again on it; the runs on 7118416 were stopped.

Release 1.4
===========

Release 1.4 is commit f634748. It adds the 34 GBd grade
``cd_estimator_34g`` (``runs/34g_study.rst``, ``runs/34g_closure.rst``)
beside the four-lane block (release 1.2's layout) and the two-lane
derivative (release 1.3's), whose synthesized netlists, DEFs and SPEFs are
unchanged.

Run 28 is the release run of all three levels at commit f634748, each in a
clean clone of its own beside the other two, where the lock is judged,
with an empty build folder and an empty home folder, on four threads each:
``make signoff SIGNOFF_RECORD=--release``, ``make signoff
LEVEL=cd_estimator_l2 SIGNOFF_RECORD=--release`` and ``make signoff
LEVEL=cd_estimator_34g SIGNOFF_RECORD=--release``, then ``make handoff
handoff-fails`` with the same ``LEVEL``. Each built every stage from the
RTL, ran the project's own checks and gave SIGNOFF PASS with the release
bars, 29 checks each. The whole make run took 39 minutes for the four-lane
block, 33 for the derivative and 40 for the grade, and each hand-off under
a minute.

=====================  =============  =============  =============  ===============  ===============
level                  1_synth.v      6_final.def    SPEF           record           same as
=====================  =============  =============  =============  ===============  ===============
``cd_estimator``       b8d0146db07f   18877eae67dc   4475275cddb1   17 of 17         run 13
``cd_estimator_l2``    988c58e9696b   ea0f48c55a00   72901d416727   16 of 16         run 17
``cd_estimator_34g``   814a8a6f05c5   a6722f7ef2a7   98ecb7c04f2a   16 of 16         run 27
=====================  =============  =============  =============  ===============  ===============

The grade's sign-off in run 28 (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 741 s
   PASS  rtl          7 of 7 items passed, 1270 s
           note: not a full proof: 834 of 19337 compare points rest on 20000 random cycles
   PASS  clocks       13 of 13 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 2126 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2208 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cd_estimator_34g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four-lane block's and the derivative's gave the same verdict, with
their records at 17 of 17 and 16 of 16 and their random compare points at
835 of 19,337 and 344 of 15,227. The hand-off checks passed at every
level: 296 LEF pins with no miss, 1,156 Liberty arcs a corner with no
miss, the FF view read at SS refused with 940, 941 and 985 misses, and the
DSP's grid landed on every M9 strap of both instances in the wrapper. The
grade's hand-off LEF matches the four-lane block's of the same run
(``checks/handoff/compare_lef.py``): the same outline, 296 pins with one
shape each and 50 straps.

CI (``.ci/run``, a clean clone of commit f634748 with an empty home
folder) passed in 948 s beside run 28, with the grade's part in it.

Release 1.3
===========

Release 1.3 is commit 21c001a. It adds the two-lane derivative
``cd_estimator_l2`` (``runs/l2_floorplan.rst``, ``runs/l2_closure.rst``)
beside the four-lane block, whose RTL, scripts' results and layout are
release 1.2's.

- Run 18 is ``make signoff`` for the four-lane block in a clean clone of
  commit 086e7da, beside run 17, with an empty build folder and an empty
  home folder. It gave SIGNOFF PASS with 28 checks passed and the record
  check at 17 of 17, and the synthesized netlist, DEF and SPEF have run
  13's hashes.
- Run 19 is the release run of both levels at commit 21c001a, each in a
  clean clone of its own beside the other, with an empty build folder and
  an empty home folder, on four threads each: ``make signoff
  LEVEL=cd_estimator_l2 SIGNOFF_RECORD=--release`` and ``make signoff
  SIGNOFF_RECORD=--release``, then ``make handoff handoff-fails`` at each
  level. Each built every stage from the RTL, ran the project's own checks
  and signed off with the release bars: the derivative in 53 minutes, the
  four-lane block in 65, and the hand-offs in under two minutes each.

Two earlier tries of run 19 did not count. At commit 2215b48 both
sign-offs passed with the release bars, but ``make handoff`` stopped,
since the LEF check read the LEF as a second settings file; commit 301a435
mended the make rule. A try at 21c001a was cut off when its machine shut
down, and its build folders were lost with it, so run 19 started again
from empty folders.

The derivative's sign-off in run 19 (excerpt):

.. code-block:: text

   signoff run signoff/cd_estimator_l2.toml -j 4 --out build/cd_estimator_l2/signoff/cd_estimator_l2 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 724 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  rtl          7 of 7 items passed, 1459 s
           note: not a full proof: 384 of 15227 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2685 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2860 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cd_estimator_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four-lane block's sign-off in run 19 (excerpt):

.. code-block:: text

   signoff run signoff/cd_estimator.toml -j 4 --out build/signoff/cd_estimator --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 2702 s
           note: not a full proof: 835 of 19337 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3342 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3504 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both records passed, so every recorded figure of each level came out
within its record's tolerance of runs 13 and 17. The project's own checks
ran ahead of each sign-off in the same make run and passed: scan shift (16
chains), the four-state reset check on the RTL and the finished netlist,
the bus hold probe, hold area (5.52% at two lanes), SLVT share (13.8% at two
lanes), the floorplan check, the clock report (every limit met; 333.5 ps
and 61.7 ps of skew at two lanes), the route under seeds 1 and 2 (no
overflow), the scan-enable check (fanout 45, 241.5 ps at two lanes), the
constrained check and the spare check (124 clusters, 38.6 um at two lanes).
After them, ``make hold-groups`` found no group under 10 ps at either
level.

The files that make the layout are the same as run 13's at four lanes and
run 17's at two (first 12 hex digits of the SHA-256):

========================  ============  ============  ============
four-lane file            run 13 (1.2)  run 18        run 19
========================  ============  ============  ============
``1_synth.v``             b8d0146db07f  b8d0146db07f  b8d0146db07f
``6_final.def``           18877eae67dc  18877eae67dc  18877eae67dc
``cd_estimator.spef``     4475275cddb1  4475275cddb1  4475275cddb1
========================  ============  ============  ============

========================  ============  ============  ============
two-lane file             run 16        run 17        run 19
========================  ============  ============  ============
``1_synth.v``             988c58e9696b  988c58e9696b  988c58e9696b
``6_final.def``           ea0f48c55a00  ea0f48c55a00  ea0f48c55a00
``cd_estimator_l2.spef``  72901d416727  72901d416727  72901d416727
========================  ============  ============  ============

From the derivative's hand-off manifest in run 19:

.. code-block:: text

   commit     21c001a1c9b5cd0961eb6dd4cef2a065d20e6521
   run        build/cd_estimator_l2/flow, layout 6_final.def sha256 ea0f48c55a00
   sign-off   build/cd_estimator_l2/signoff/cd_estimator_l2, SIGNOFF PASS, on this DEF as build/cd_estimator_l2/flow/6_final.def
   checked    make handoff-check LEVEL=cd_estimator_l2: LEF, Liberty at ss tt ff with checks/handoff/liberty_deviations_cd_estimator_l2.tsv, two-instance wrapper

   view                       sha256        made by
   cd_estimator_l2.gds        da305d152bf6  flow/gds.py
   cd_estimator_l2.v          43f7f6756153  flow/finish.tcl, without fill, decap and taps
   cd_estimator_l2.spef       72901d416727  flow/finish.tcl, extracted with the platform rules
   cd_estimator_l2.lef        ec67bf823eee  flow/views.tcl VIEW=lef
   cd_estimator_l2_ss.lib     4a3a3970074c  flow/views.tcl VIEW=ss, constraints/func.sdc
   cd_estimator_l2_tt.lib     bbfbfa536fe9  flow/views.tcl VIEW=tt, constraints/func.sdc
   cd_estimator_l2_ff.lib     317b0e4cb39c  flow/views.tcl VIEW=ff, constraints/func.sdc

The four-lane manifest names the same commit and run 13's DEF and SPEF
hashes. At each level the hand-off checks gave 296 LEF pins with no miss,
blockages on M1 to M9, ``rst_n`` as the one port that both clocks reach,
1,156 Liberty arcs a corner compared with 1,160 figures by clock with no
miss and no deviation listed (worst 1.14 ps at two lanes, 0.94 ps at four),
and a two-instance wrapper with every endpoint constrained. Each Liberty
view was written in a session of its own with one corner loaded, and
``make handoff-fails`` showed the Liberty check refusing the fast view
judged against the slow corner's figures, the mismatch that a view written
with several corners loaded would carry (941 misses and worst -279.98 ps
at two lanes, 940 and -306.44 ps at four), besides its other bad views.

After the hand-off, ``make revision-test revision-test-fails
LEVEL=cd_estimator_l2`` passed on run 19's database in the same clone: the
raised revision read ID 0xCDE1_0102 against 0xCDE1_0002, both equivalence
proofs passed, and the test refused a moved tie cell and an unchanged
revision.

CI (``.ci/run`` in a clean clone with an empty home folder) passed on
commit 21c001a in 8 minutes 21 seconds, with the derivative's part
included, and on commit 3c42b9e, which records run 19, in 13 minutes.
