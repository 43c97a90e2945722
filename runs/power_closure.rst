Power recovery: closure of the gated layouts
============================================

Release 1.5 gates each SRAM's clock with its chip enable and stops the
sequencer, the bank address, capture's control and the register file while
the block waits (Specification, section Clock gating). The RTL landed at
commit 3cb280c with every run of the locked bench passing at both lane
counts, 12,441 and 24,729 cycles. This record follows the three levels from
that RTL through layout (run 30) to their sign-offs (run 31).

Run 30 is the layout attempts in the working build folders and in
clones of the grade, four threads each, between commits 3cb280c and
a5969de. Each attempt was judged at the first
global route and, once that was clear, by the clock report, the flow's own
slack and a partial sign-off (``--only slack,electrical,power``).

Placement
---------

The gated netlist, laid out as release 1.2 was, overflowed at its first
global route on 8 gcell edges (four-lane) and on 1 (grade). Every overflow
sat at the mouths of the midline gap between WS2 and WS3, where the spine
runs between the two macros and the lanes meet the stores' pin edges.

::

    violation type: Horizontal congestion
        comment: capacity:15 usage:16 congestion:3
        bbox = (140.2200, 98.0400) - (140.7900, 98.6100) on Layer -

Counting the first draw's guides across the gap at x = 131 um gave 25 nets in
release 1.2's layout and 58 in the new one, most of them the transform's
read permutation placed west of the column with loads east of it. The new
placement had moved whole units: the sequencer from the north edge (y 178
+/- 12 um) to the middle (118 +/- 38 um), the register file from a spread
over the die to a heap at the centre. The netlist had changed in a few
hundred cells, so the placer had found another solution, not a worse one
for the same reason.

=======================================================  ==========  ==========
attempt (four-lane unless named)                         overflow    die > 100%
=======================================================  ==========  ==========
release 1.2's settings                                   8 edges     3.4%
idle-stop registers on the gates' clock in placement     7           3.4%
placement's routing target at 95%                        5           3.3%
density capped at 60% in 10 um beside the pin edges      17          4.1%
synthesis at high effort                                 6           2.8%
each SRAM gate's tie cell beside its gate                6           3.5%
registers start at release 1.2's places                  0           1.3%
grade, registers at release 1.4's places                 0           2.2%
=======================================================  ==========  ==========

The fix keeps the released placement's shape. Each level's registers start
where its released layout placed them, from a table that
``flow/seed_table.py`` wrote from the released placed DEF
(``flow/levels/*_seeds.tsv``, 5,722, 4,402 and 5,722 registers, every name
found in the new netlists), and placement goes on from there and places the
other cells among them. The idle-stop registers hang on their gates' clock
during global placement, and the SRAM gates' tie cells follow their gates.

Clock tree
----------

Most free registers of release 1.2 now sit behind a gate, so they hang two
tree levels below a tap instead of one. The first routed four-lane layout
missed the skew limit:

::

    ss: core insertion 242.1 to 326.4 ps, skew 84.3 ps (SRAMs included)
    MISS: ss: skew 84.3 ps over 80

=======================================================  ==============  ==========
change, four-lane                                        insertion (ps)  skew (ps)
=======================================================  ==============  ==========
first layout, 24 um gate copies                          242.1 to 326.4  84.3
idle-gate copies fed from the tap nearest each           246.6 to 327.7  81.2
every gate's copies fed so                               up to 414.6     --
16 um copies, as the grade has them                      243.7 to 324.3  80.7
pads rounded to the nearest count, SRAM gates at 3 um    243.4 to 325.4  82.0
SRAM lead 35 ps in place of 40                           255.3 to 326.6  71.3
=======================================================  ==============  ==========

Feeding every gate's copies from their nearest taps made the lanes' copies
near the east end of the spine late, since those taps are the spine's last,
so only the idle gates do it. The early end was always an SRAM pin that
the balance's pads, about 17 ps each, left up to 12 ps ahead of its aim. A
lead of 35 ps moves every SRAM 5 ps later. The hold buffers rose from 4.0%
to 4.8% of the cell area, well under the 10% limit.

The derivative took the same flow with 16 um copies, which cut its latest
sink from 326.4 to 315.7 ps, 34.3 ps under the limit (the design review
asked for 30 ps; release 1.3 left 16.5 ps). The grade's first gated tree
missed insertion at the bank address (351.5 ps), which the idle-gate copies
fed from their nearest taps cured (338.5 ps, skew 73.5 ps).

Setup after the hold ECO
------------------------

One four-lane layout ended at -22.8 ps of setup at SS after the hold ECO,
though its route had +17.4 ps: the FF pass had put two hold buffers on the
D pin of ``error[23]`` in the cost accumulator, on a path that is critical
at SS only. The FF and TT passes guard setup at their own corner. The last
ECO pass, at SS, now also mends setup under 10 ps by sizing and buffering
alone, with no buffer taken out, so the fast corners' hold cells stay:

::

    eco: ss setup mended from -22.8 ps
    eco: 6 cells new or resized, 17 nets to route again
    eco: ss worst setup slack 10.6 ps, worst hold slack 43.5 ps

The grade under two seeds
-------------------------

The grade's first record run (commit b289280) stopped at the project's
seed check: its placement at a routing target of 95% routed with no
overflow at the first draw and under seed 1, and overflowed on 2 gcell
edges under seed 2 at the WS3 pin edge. Lower densities (58% and 60%)
routed under every seed but spread the sequencer so far that its gate's
branch reached 363 to 368 ps. A 90% target overflowed at the first draw. A
density cap of 75% in a band of 6 um beside the lane-facing pin edges of
WS2 to WS5, on top of the 95% target, routed with no overflow at all three
draws and kept the tree (insertion 336.1 ps, skew 73.1 ps).

Scan enable
-----------

The four-lane block's first record run stopped at the project's scan-enable
check, which found the 17 SRAM gates' SE pins unreached from ``scan_en``.
They are tied low by design. The check now holds each SRAM gate's SE to a
tie-low cell and fails on one that ``scan_en`` reaches, and its failure
cases include such a copy.

Pins
----

The four-lane block and the derivative still placed their pins by
connectivity, as at their releases. With the gated netlists the first
record runs' LEFs, compared with the previous releases' by ``make
dropin-check``, moved 254 pins at four lanes and 262 at two, where the LEF
must stay as released. Both levels now take their pins from tables that
``flow/pin_table.py`` wrote from their released finished DEFs (release
1.2's, sha256 18877eae67dc, and release 1.3's, ea0f48c55a00), as the grade
has done since release 1.4. Relaid out with them, the four-lane block kept
its tree (insertion 327.7 ps, skew 72.4 ps) and the derivative improved
(300.4 ps, 64.4 ps), and both routed with no overflow at all three draws.
Their sign-offs were then run again, and their earlier record runs are
superseded.

Sign-off (run 31)
-----------------

Each level's ``make signoff LEVEL=... SIGNOFF_RECORD=--record`` ran in a
clean checkout with an empty build folder and an empty home folder, at four
threads: the four-lane block and the derivative at commit a5969de, the grade
at commit dd80b73. Each built every stage from the RTL, ran the project's
own checks, and gave SIGNOFF PASS with 28 checks in both modes (frozen,
antenna, rebuilt, levels, faults and record not applicable), and its
figures replaced the level's rows in ``runs/signoff.csv``. The earlier
record runs of this release (commits b289280 and a0920ab) stopped at the
scan-enable check, the hold-group table, the grade's seed check and its
spare check, as told above, or were superseded by the pins.

::

    SIGNOFF PASS cd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=125.19 period_ns=0.941 setup_slack_ns=0.016073 hold_slack_ns=0.014023
    SIGNOFF PASS cd_estimator_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=108.87 period_ns=0.941 setup_slack_ns=0.04278 hold_slack_ns=0.016836
    SIGNOFF PASS cd_estimator_34g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=133.44 period_ns=0.885 setup_slack_ns=0.025918 hold_slack_ns=0.01866

The project's power checks then ran on each record's finished netlist and
sign-off files (``make idle-power search-power sram-edges power-split
POWER_BUILD=...`` at commit 1fdfc70), and ``make dropin-check`` compared
each LEF with the previous release's (release 1.2's for the four-lane block
and the grade, release 1.3's for the derivative): the same outline, 296
signal pins with one shape each, and 50, 48 and 50 straps.

=============================================  =====================  =====================  =====================
figure, run 31 (release 1.4's in brackets)     four-lane              derivative             grade
=============================================  =====================  =====================  =====================
workload power at TT, sign-off                 125.2 mW (161.2)       108.9 mW (144.2)       133.4 mW (172.0)
of it SRAM clock pins, kit view                13.9 mW (48.6)         8.6 mW                 14.8 mW
idle power at TT, estimate                     3.89 mW (55.3)         3.13 mW (48.8)         4.11 mW (58.9)
SRAM clock edges without chip enable           0 (3,149,476)          0 (5,024,620)          0 (3,149,476)
setup at SS                                    +16.1 ps (+35.6)       +42.8 ps (+34.9)       +25.9 ps (+31.5)
hold at SS, TT, FF, both modes                 +44.7, +27.3, +14.0    +41.6, +28.7, +16.8    +42.6, +29.2, +18.7
gate enables, worst setup (SS) and hold (FF)   +163.7, +90.4 ps       +200.5, +91.2 ps       +135.2, +88.5 ps
insertion, core sinks (SS)                     327.7 ps (310.1)       300.4 ps (333.5)       333.0 ps (323.7)
skew with the SRAMs (SS)                       72.4 ps (72.6)         64.4 ps (61.7)         79.5 ps (66.7)
port registers from their mean                 24.2 ps                25.8 ps                32.6 ps
hold buffers                                   4.56% (4.24%)          5.30% (5.52%)          4.65% (4.65%)
SLVT share                                     13.1% (22.6%)          13.9% (13.8%)          25.1% (30.3%)
leakage at TT, sign-off                        2.30 mW (2.36)         2.01 mW                2.36 mW
static drop, worst rail                        1.87% (2.24%)          1.36% (1.53%)          1.98% (2.38%)
cells at synthesis (sign-off's count)          39,056 (39,747)        27,267 (26,858)        38,920 (38,594)
spare reach, farthest cell                     37.3 um                37.7 um                39.9 um
=============================================  =====================  =====================  =====================

Every power target is met. The workload's saving is 36.0, 35.3 and 38.6 mW,
of which the SRAM clock pins give 34.7 mW at four lanes. The idle power is
the SRAMs' leakage in their kit views (2.19 mW at four lanes), the running
tree (1.5 mW) and the bus domain (0.07 mW). The SLVT share and the leakage
fell without a repair confined to failing paths, which was not tried.
Every figure that rests on the SRAMs is an estimate.

Pictures of the finished layouts and of their first global routes:
``runs/power_routing.png``, ``runs/power_congestion.png``,
``runs/l2_power_routing.png``, ``runs/l2_power_congestion.png``,
``runs/34g_power_routing.png`` and ``runs/34g_power_congestion.png``.

What was not checked
--------------------

- The gating checks compare RTL alone; the SRAM edge count and the power
  checks ran on the finished netlists without cell delays.
- The grade's skew and spare reach keep 0.5 ps and 0.1 um. Its closure runs
  showed how far both move with small changes of placement.
- The grade's routed ECO pads the clock pins of early port registers, as in
  release 1.4; ordering the chains after the tree was not tried.
