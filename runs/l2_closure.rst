Two-lane derivative: closure and sign-off
=========================================

The derivative ``cd_estimator_l2`` was taken from its RTL to GDS by the
four-lane block's flow, with the floorplan that its study chose
(``runs/l2_floorplan.rst``) and the same scripts, settings by stage and
targets. ``LEVEL=cd_estimator_l2`` selects its design file, sign-off
configuration, level settings (``flow/levels/cd_estimator_l2.tcl``) and build
folder. Every run below was at the pinned four threads, and every build of
the chosen floorplan gave the same finished DEF (sha256 ea0f48c55a00).

.. image:: l2_routing.png
   :width: 500

Runs
----

- Run 16 is ``make signoff LEVEL=cd_estimator_l2`` in the working tree of
  commit 086e7da. It rebuilt the layout, ran the project's own checks and
  the whole sign-off in both modes in 41 minutes. Every check passed except
  ``record``, since ``runs/signoff.csv`` had no row for the derivative yet.
- Run 17 is ``make signoff LEVEL=cd_estimator_l2 SIGNOFF_RECORD=--record``
  in a clean clone of commit 086e7da, with an empty build folder and an
  empty home folder, beside a four-lane run. It built every stage from the
  RTL to the same DEF, synthesized netlist (988c58e9696b) and SPEF
  (72901d416727) as run 16, ran the project's own checks, and gave SIGNOFF
  PASS with 27 checks passed in 43 minutes. It wrote the derivative's 14
  figures to ``runs/signoff.csv``. The clone stood where sign-off finds no
  locked limits, so its lock check was not applicable; CI and the release
  run judge the lock.
- Run 19 is release 1.3's run (``runs/release.rst``), ``make signoff
  LEVEL=cd_estimator_l2 SIGNOFF_RECORD=--release`` in a clean clone of
  commit 21c001a where the lock is judged, with an empty build folder and
  an empty home folder. It built the same three files again, passed the
  project's own checks, and gave SIGNOFF PASS with 29 checks passed (lock
  and record 16 of 16 among them) in 53 minutes, and ``make handoff
  handoff-fails LEVEL=cd_estimator_l2`` passed after it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 507 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  gatesim      24 of 24 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2154 s
   PASS  mutants      2 of 2 items passed, 2346 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cd_estimator_l2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   hold groups: 0 groups under 10 ps

Run 16's log, for the same layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 331 s
   PASS  ir           2 of 2 items passed, 1329 s
           drop/VDD: 1.5274 % (at most 3), 10.7 mV at TW0.u_ram (159.074, 31.968)
           drop/VSS: 1.2947 % (at most 3), 9.06 mV at clock_branch_buf_sram_TW1 (186.678, 52.38)
   PASS  rtl          7 of 7 items passed, 1410 s
           note: not a full proof: 344 of 15227 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 2142 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2297 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cd_estimator_l2: run once with --record, and commit it

Targets
-------

The four-lane column is release 1.2's sign-off (run 13). The derivative's
is run 16, whose layout run 17 rebuilt. Slacks are sign-off's, in ps;
insertion, skew, hold buffers, SLVT, spares, scan and the route's seeds are
the project's own checks on the same layout.

=============================================  ================  ==================  ==================
target                                         limit             ``cd_estimator``    ``cd_estimator_l2``
=============================================  ================  ==================  ==================
cells at synthesis                             ceiling (54,000)  39,747              26,858
die, fixed by the floorplan                    1.4:1, 52%        275.02 x 196.56     258.12 x 184.41
setup at SS                                    0 or better       +35.6               +34.9
hold at SS, TT and FF, both modes              10 or better      +28.0 +18.9 +12.1   +41.9 +26.6 +14.7
insertion to core and bus sinks (SS)           350, 420          310.1, 268.3        333.5, 300.0
skew over core sinks with SRAMs (SS)           80                72.6                61.7
hold buffers                                   10% of area       4.24%               5.52%
SLVT share                                     35% of cells      22.6%               13.8%
static IR drop, VDD and VSS                    3%                2.24%, 1.71%        1.53%, 1.29%
overflow, first draw, seeds 1 and 2            none              0, 0, 0             0, 0, 0
DRC, signals on M1 to M7                       clean             clean, M2 to M7     clean, M2 to M7
scan chains                                    16 within 10%     357 to 358 flops    275 to 276 flops
scan-enable tree, slew and fanout (SS)         320 ps, 64        230.9, 43           241.5, 45
spare reach                                    40 um             36.4 um             38.6 um
one hypothesis on one block                    12,600 / 25,200   12,441              24,729
mutants (all, control), coverage (lines)       85%, 70%, 90%     96.7%, 85%, 99.8%   96.7%, 85%, 99.8%
power on the workload at TT                    none              161.2 mW            144.2 mW
=============================================  ================  ==================  ==================

Power and IR drop rest on the macros' typical view and the specification's
estimates of 6 and 3.5 mW a macro, so they are estimates, as are the
slacks through the SRAMs.

Closure
-------

The derivative needed no change of script to close, and no ECO beyond the
flow's own hold ECO stage. Three things came up on the way.

- Placement's setup repair on the first build of the chosen floorplan took
  ``sample_valid``'s port buffer away ("Removed 198 buffers"), and the
  sign-off's electrical check failed on it (``port_buffers: 1 ports meet
  logic with no buffer or pad between: sample_valid``). The layouts that
  followed, after the floorplan's last change (the lifted twiddle island),
  keep every port buffer, and run 16's electrical check passed. The flow has
  no guard of its own for this, so a later layout could lose one again; the
  sign-off check would then fail.
- The spare grid of the four-lane block (20 x 18 um) with its 6 um margin at
  the working stores' pin edges gives 124 clusters, 4.25% of the standard
  cells, against 2.31% in the four-lane block. The derivative has two thirds
  of the cells but the same macros, channels and keep-outs, so it needs
  about as many clusters for the same reach.
- The tree reaches the latest core sink at 333.5 ps at SS, 16.5 ps under the
  limit, against 310.1 ps in the four-lane block on a larger die. The latest
  sinks are lane 0's registers beside the twiddle island, south of the
  spine. Their path is traced in the next section.

The derivative's hold ECO left 11.9 ps at FF on TW1's chip enable and
18.5 ps on the scan inputs before sign-off; sign-off's worst is 14.7 ps, on a
scan input in shift mode at FF (``make hold-groups``):

.. code-block:: text

   mode   corner      sram      lane       bus  register      scan    output
   func   FF          28.8      23.5      20.1      23.3      14.9      54.0
   shift  FF          28.8      23.5      28.5      23.3      14.7      47.7
   hold groups: 0 groups under 10 ps

Latest clock sinks
------------------

The latest core sinks at SS hang on the branch of lane 0's clock gate
(``gate_4``). We traced the tree to them on run 17's finished database and
SPEF (DEF ea0f48c55a00, SPEF 72901d416727, the files that run 19 rebuilt)
with ``make clock-path-final LEVEL=cd_estimator_l2`` (``flow/clock_path.tcl``),
and on the tree stage's placement estimates with ``make clock-path``. Both
read the release build's files through links in a build folder of their own,
at two threads, with the stage databases marked old (``make -o``) so that
nothing was rebuilt. Arrivals are midway between early and late, as in the
clock report, and the end points agree with it. The released layout is not
changed.

The path to ``u_transform.g_lane[0].u_lane.difference_cosine_i[4]`` at
(156.9, 79.2) um, 26 um north of TW0, from
``reports/6_final_clock_path.rpt`` (fanout, routed length and reach in um,
times in ps, each level's delay counting the wire it drives):

.. code-block:: text

   level part     cell                         x       y fanout  net_um reach_um layers                    input   cell   wire   adds
   0     port     port                      20.6     0.0      1     5.1     5.2 M6:3 M5:2                   0.0    0.0    5.7    5.7
   1     trunk    BUFx16f_ASAP7_75t_SL      18.2     2.3      1    91.2    89.9 M5:90 M6:1                  5.7   19.3    8.8   28.1
   2     trunk    BUFx16f_ASAP7_75t_SL      18.2    91.7      3   224.8    48.2 M5:177 M6:47               33.7   24.2    9.6   33.8
   3     trunk    BUFx16f_ASAP7_75t_SL      66.7    91.4     11   261.7    24.2 M5:182 M6:79               67.5   30.5    6.6   37.1
   4     pad      BUFx2_ASAP7_75t_L         90.7    91.1      1     0.6     0.7                           104.6   26.0    0.0   26.0
   5     pad      BUFx2_ASAP7_75t_L         91.6    91.1      1     0.8     0.9                           130.7   18.3    0.0   18.3
   6     pad      BUFx2_ASAP7_75t_L         91.6    91.9      1     1.2     1.1                           149.0   18.9    0.1   19.0
   7     branch   BUFx8_ASAP7_75t_SL        91.1    91.7      1     1.2     1.3 M3:1                      168.0   20.5    0.2   20.7
   8     tree     BUFx12f_ASAP7_75t_SL      91.7    92.7      3   166.5    92.7 M6:129 M7:37              188.7   19.3   12.5   31.8
   9     tree     BUFx8_ASAP7_75t_SL       162.3    70.3      5    93.3    15.6 M7:47 M6:45               220.4   38.2    3.5   41.7
   10    gate     ICGx4_ASAP7_75t_SL       158.9    82.5      1     4.1     3.7 M4:3 M5:1                 262.1   22.4    0.5   22.9
   11    tree     BUFx12f_ASAP7_75t_SL     157.0    81.1      6    43.9     8.0 M6:18 M7:11 M5:10 M4:5    285.0   20.9    2.1   23.0
   12    tree     BUFx12f_ASAP7_75t_SL     160.9    76.5     36    35.7     6.7 M4:22 M5:11 M3:2 M2:1     308.1   23.3    2.2   25.5

Level 10 is ``u_lane_gate.u_icg_copy12``, the copy of lane 0's gate
beside the island. By part of the tree, against a typical (median)
register, the earliest register and the earliest core sink, in ps (the
port adds 5.7 to each):

=====================================  =======  ======  =====  =====  ======  =====  =====
path                                   arrival  levels  trunk  pads   branch  tree   gate
=====================================  =======  ======  =====  =====  ======  =====  =====
latest, lane 0 beside TW0              333.5    12      99.0   63.3   20.7    121.9  22.9
median, sequencer (tap_5)              313.4    11      142.0  64.5   26.8    74.5   --
earliest register, ``g_read_two``      286.1    11      99.0   63.3   20.7    74.7   22.7
earliest sink, WS1's clock pin         271.8    9       147.9  84.9   33.3    --     --
=====================================  =======  ======  =====  =====  ======  =====  =====

The branches of the clock gates against the widest register branch:

.. code-block:: text

   branch              root_x  root_y  pads  sinks   early  middle    late  spread
   gate_0                91.2    91.9     2    677   290.7   308.5   326.3    35.6
   gate_2                91.1    92.2     2    708   287.9   307.9   328.0    40.1
   gate_4                91.1    91.7     3   1220   286.1   309.8   333.5    47.4
   gate_8                91.2    92.5     0    100   297.0   298.5   300.0     3.0
   tap_5                145.8    91.7     3    760   311.5   314.1   316.8     5.3

Cause
~~~~~

The latest sink is late because its branch is wide, and the balance
centres each branch on the aim.

- Lane 0's gate clocks 1,220 registers from x = 69 um, where lane 0's and
  ``g_read_two``'s registers sit above CAP4, to x = 223 um, where the write
  staging (``g_write_two``) and the bank result registers sit in working
  store Y's channel. All 17 copies hang on one branch, rooted at the spine
  tap at x = 91 um, the tap nearest the gate before it was copied. The
  core's earliest register (286.1 ps) is on the same branch, 20 um from
  the root, so this branch alone is 47.4 ps wide.
- 30.0 ps of that width is a second tree level. Copy 12 serves 195
  registers in its 24 um square, which the tree builder hangs on a root and
  six leaves (23.0 and 25.5 ps). Copy 16 drives its 15 registers from one
  buffer (18.5 ps). Every lane 0 copy of 27 registers or fewer got one
  level, and every one of 31 or more got two.
- 17.3 ps is the run east from the root. The builder's root at the tap
  reaches the leaf beside the island over 92.7 um of M6 and M7, with
  12.5 ps of wire against 2.8 ps to the west leaf. That leaf is a BUFx8
  driving five copies over 93.3 um with a 48 ps slew at its input, and it
  takes 38.2 ps against 30.6 ps for the west leaf.
- The balance evens out the middles of the branches, not their late ends.
  Three BUFx2 pads (63.3 ps) put ``gate_4``'s middle at 309.8 ps, and its
  late end lies half its width above that, at 333.5 ps. The register
  branches are at most 5.3 ps wide, so the latest free register is at
  316.8 ps (``tap_5``). The aim at the tree stage, 313.6 ps, was set by
  the divider's gate (``gate_8``), the only branch without pads.

The trunk, the island and the gate are not the cause. The latest and the
earliest register share the same three trunk buffers, on M5 and M6 as
specified (99.0 ps), and the median register passes one spine buffer more.
The root's net is 166.5 um long, the half perimeter of the box around
its three leaves (128.6 by 37.8 um), so it takes no detour around TW0 and
TW1. The gate copy adds 22.9 ps here and 22.7 ps on the earliest
register's path.

Lane 1's gate and the cost gate have the same shape and come next, at
328.0 ps (``gate_2``, 40.1 ps wide) and 326.3 ps (``gate_0``, 35.6 ps
wide). A change to lane 0's branch alone would leave 22 ps. On the tree
stage's estimates the latest sink, on the same gate copy, was at
341.5 ps and ``gate_4`` was 52.6 ps wide, which routing narrowed to
47.4 ps.

What a later layout can change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both figures below are estimates from the traced delays. No tree was built
with either change, and hold was not checked.

- Balance a branch that is wider than a pad on its late end. A pad gives
  18 to 19 ps (26 ps for the first behind a tap). One pad fewer on
  ``gate_4``, ``gate_2`` and ``gate_0`` brings their late ends to about
  314.5, 309 and 307 ps, so the latest sink becomes ``tap_5``'s at
  316.8 ps, 33.2 ps under the limit, and core skew falls from 61.7 to about
  50 ps. The near ends of those branches would then arrive about 19 ps
  earlier (about 267 ps), so hold must be repaired again.
- Make the gate branches as narrow as the register branches. Each gate is
  copied so that no copy needs a second level (27 registers or fewer at
  lane 0, about 45 copies in place of 17), and each copy hangs on the tap
  nearest it, so that lane 0's copies east of x = 145 um hang on ``tap_5``
  at x = 145.8 um. The latest sink would then sit a few ps above the aim,
  at about 317 ps as ``tap_5`` does now.

Either gives more than the 30 ps that the first design review asked for,
provided lane 1's and the cost gate's branches are treated the same way.

Metal revision
--------------

``make revision-test LEVEL=cd_estimator_l2`` raised the metal revision to 1
on a copy of run 16's database: one bit changed, one pin moved and two nets
were routed again in 4.5 s, with all 135,368 cells kept where they were. The
finished netlists read ID 0xCDE1_0002 (base) and 0xCDE1_0102 (revision) in
gate simulation, the revision-1 RTL was proved equal to the revised netlist,
and setup and hold at SS and FF came out unchanged in the flow's own timing
sessions (21.9 and 42.5 ps at SS, 268.6 and 18.7 ps at FF). ``make
revision-test-fails LEVEL=cd_estimator_l2`` refused a moved tie cell and an
unchanged revision, as for the four-lane block.

Not checked
-----------

- Sign-off's RTL check proves 4,058 of 4,402 registers' next states, and the
  other 344 of its 15,227 compare points rest on 64 random runs of 20,000
  cycles. In release run 19 (``runs/release.rst``) 384 points rested on
  them: the lanes' ``real_high``, ``imaginary_high``, ``real_low`` and
  ``imaginary_low`` (172), the cost accumulator's ``square``, ``power_x``,
  ``power_y`` and ``error`` (210) and two bits of the sequencer's
  ``product``. The
  project's own equivalence proves the RTL against the synthesized netlist,
  and that netlist against the placed one, with no undecided point (in CI).
- The DRC deck judged 99 of the die's 494 windows in each run.
- Flat timing of two derivatives was not run in this closure. It was run
  later on release 1.3's views, in both modes, and equals the derivative
  alone inside each block (record "Flat timing of the DSP's two
  instances", section Release 1.3).
- The study's floorplans that were not chosen were not routed in detail.
- The clock path was traced at SS only, and the four-lane block's tree
  (310.1 ps) was not traced.
