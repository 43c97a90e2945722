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
  spine. We did not trace the tree's path to them further.

The derivative's hold ECO left 11.9 ps at FF on TW1's chip enable and
18.5 ps on the scan inputs before sign-off; sign-off's worst is 14.7 ps, on a
scan input in shift mode at FF (``make hold-groups``):

.. code-block:: text

   mode   corner      sram      lane       bus  register      scan    output
   func   FF          28.8      23.5      20.1      23.3      14.9      54.0
   shift  FF          28.8      23.5      28.5      23.3      14.7      47.7
   hold groups: 0 groups under 10 ps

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
