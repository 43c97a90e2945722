Runs
====

Every run that decided something, in order. Slacks are at SS for setup and
at the worst corner for hold, in ps. Area is the standard-cell area without
fill and taps. The record of each run is in the file named in the last
column.

=====  ========  ================  ======  ======  ======  ========  =====  ==========  =================
run    commit    stage reached     WNS     TNS     hold    overflow  DRC    area (um2)  record
=====  ========  ================  ======  ======  ======  ========  =====  ==========  =================
1      92a0769   synthesis         +3      0       -10     --        --     5,558       synthesis.rst
2      92a0769   placement         +9.0    0       +12.9   --        --     7,516       placement.rst
3      4a9ea1a   clock tree        +21.0   0       +5.5    --        --     6,546       clock_tree.rst
4      4a9ea1a   routed, sign-off  +26.0   0       +4.0    0         1      6,564       routing.rst
5      1272d59   placement, ports  -16.3   --      +22.9   --        --     --          routing.rst
6      43bff88   routed, sign-off  +23.7   0       +5.8    0         0      6,591       routing.rst
7      da082b2   routed, sign-off  +33.0   0       +16.4   0         0      7,005       closure.rst
8      a7c9547   release           +33.0   0       +16.4   0         0      7,005       release.rst
9      27bb066   ECO 1, sign-off   +33.0   0       +16.5   0         0      7,005       eco1.rst
10     e2601d2   ECO 1, sign-off   +33.0   0       +16.5   0         0      7,005       eco1.rst
11     52bd7c1   release 1.1       +33.0   0       +16.5   0         0      7,005       release.rst
12     e2601d2   1.0 alone again   +33.0   0       +16.4   0         0      7,005       release.rst
13     e9395c0   1.2, sign-off     +35.6   0       +12.1   0         0      6,944       base_1_2.rst
14     f6cb6fb   release 1.2       +35.6   0       +12.1   0         0      6,944       release.rst
15     e7c3012   l2, floorplans    +31.1   0       +24.4   0         --     4,562       l2_floorplan.rst
16     086e7da   l2, sign-off      +34.9   0       +14.7   0         0      4,926       l2_closure.rst
17     086e7da   l2, record        +34.9   0       +14.7   0         0      4,926       l2_closure.rst
18     086e7da   1.2 layout again  +35.6   0       +12.1   0         0      6,944       release.rst
19     21c001a   release 1.3, l2   +34.9   0       +14.7   0         0      4,926       release.rst
19     21c001a   release 1.3       +35.6   0       +12.1   0         0      6,944       release.rst
20     41aacac   34g, 1.2 at 885   -36.0   -534.2  --      --        --     6,944       34g_study.rst
21     d9b2de9   34g, global rt    +18.7   0       +20.0   1 to 9    --     6,488       34g_closure.rst
22     d9b2de9   34g, 1.2 netlist  +15.3   0       +20.0   0         --     6,485       34g_closure.rst
23     d9b2de9   34g, routed       +2.8    0       +20.6   0         0      6,870       34g_closure.rst
24     f2eb7f2   34g, 1.2's pins   +10.7   0       +20.5   0         0      6,782       34g_closure.rst
25     121b1ed   34g, gate copies  +28.4   0       +20.4   0         0      6,964       34g_closure.rst
26     99344f3   34g, port pads    +28.4   0       +20.4   0         0      6,965       34g_closure.rst
27     99344f3   34g, record       +31.5   0       +19.8   0         0      6,965       34g_closure.rst
28     f634748   release 1.4, 34g  +31.5   0       +19.8   0         0      6,965       release.rst
28     f634748   release 1.4, l2   +34.9   0       +14.7   0         0      4,926       release.rst
28     f634748   release 1.4       +35.6   0       +12.1   0         0      6,944       release.rst
29     b289280   1.4, power base   --      --      --      --        --     --          power_baseline.rst
30     a5969de   1.5, closure      --      --      --      0         --     --          power_closure.rst
31     a5969de   1.5, record       +16.1   0       +14.0   0         0      6,897       power_closure.rst
31     a5969de   1.5, l2 record    +42.8   0       +16.8   0         0      5,001       power_closure.rst
31     dd80b73   1.5, 34g record   +25.9   0       +18.7   0         0      6,949       power_closure.rst
32     3fe5f74   release 1.5, 34g  +25.9   0       +18.7   0         0      6,949       release.rst
32     3fe5f74   release 1.5, l2   +42.8   0       +16.8   0         0      5,001       release.rst
32     3fe5f74   release 1.5       +16.1   0       +14.0   0         0      6,897       release.rst
33     25140bf   1.6, tree study   --      --      --      --        --     --          34g_margins.rst
34     b956ab1   1.6, 34g record   +21.3   0       +17.6   0         0      6,961       34g_margins.rst
35     4d9ddcd   1.6, margin 93    +18.6   0       +16.0   0         --     --          34g_margins.rst
35     4d9ddcd   1.6, margin 97    +10.7   0       +19.2   0         --     --          34g_margins.rst
36     10a28cc   release 1.6, 34g  +21.3   0       +17.6   0         0      6,961       release.rst
36     10a28cc   release 1.6, l2   +42.8   0       +16.8   0         0      5,001       release.rst
36     10a28cc   release 1.6       +16.1   0       +14.0   0         0      6,897       release.rst
37     b956ab1   1.6, 34g again    +21.3   0       +17.6   0         0      6,961       34g_margins.rst
38     a9bc72b   bus multicycles   --      --      --      --        --     --          flat_timing.rst
=====  ========  ================  ======  ======  ======  ========  =====  ==========  =================

Run 1 is the synthesis tool's estimate of the layout, and its hold figure is
before any repair. Runs 2, 3 and 5 time ideal (2, 5) or estimated (3) wires.
Runs 4, 6 and 7 are whole sign-offs in both modes, on extracted parasitics,
with the DRC count from the kit's deck. Runs 6 and 7 gave SIGNOFF PASS, and
run 7 was made from a clean checkout with an empty build folder. Run 8 is
the release run on run 7's layout, with the release bars. Runs 9 and 10 are
whole sign-offs of ECO 1, which reconnects one clock pin on run 7's layout
and routes two nets again: run 9 in the working tree failed three checks
that the configuration caused (the frozen comparison's start, the goals that
depend on it, and the new configuration's record), and run 10, from a clean
checkout with the ECO's record, gave SIGNOFF PASS. Run 11 is release 1.1's
run on the same layout, with the release bars. Run 12 is ``make signoff-1.0``
in run 10's clone, which signed off release 1.0 alone again (SIGNOFF PASS,
record 18 of 18). Run 13 is the whole sign-off of release 1.2's new base layers
(spare cells, ECO 1 in the RTL, the metal revision, ``scan_en`` held for
setup repair only), built from the RTL by ``make signoff`` in a clean
checkout with ``--record``. It gave SIGNOFF PASS, and its area includes the
157.0 um2 of spare cells. Run 14 is release 1.2's run on the same layout, with the release
bars. Runs 15 to 17 are the two-lane derivative's (``l2``). Run 15 is its
floorplan study: the row gives the chosen floorplan at placement (hold
before the tree) with no overflow at any draw, and the record gives all six
floorplans. Run 16 is its whole sign-off in the working tree, which failed
only its record check, since the record had no row for it yet; run 17 is
the same from a clean checkout with ``--record``, which gave SIGNOFF PASS.
Run 18 is the four-lane block's whole sign-off at the derivative's commit,
from a clean checkout with its record, which gave release 1.2's layout
again (the same netlist, DEF and SPEF hashes as run 13). Run 19 is release
1.3's run of both levels, each from a clean checkout with the release bars,
followed by each level's hand-off; it has a row for each level.

Run 20 times release 1.2's routed layout at the grade's 885 ps, before any
fix (the slack is the flow's, on its own extraction). Run 21 is the grade's
closure attempts at synthesis's default effort, each judged by its first
global route, all of which overflowed; run 22 is release 1.2's netlist under
the grade's layout, which routed; run 23 is the grade's netlist at high
synthesis effort taken to the finished layout, whose pins moved; run 24 is
the same with release 1.2's pins, whose tree missed the skew limit; run 25
copies the clock gates per 16 um square, whose sign-off missed the port
registers' skew by 1.2 ps; run 26 pads those registers on the routed
layout and is the grade's layout. Their slacks are the flow's at SS and
hold the flow's at FF. Run 27 is the grade's whole sign-off from a clean
checkout with ``--record``, with sign-off's own slacks. Run 28 is release 1.4's run of all three levels,
each from a clean checkout with the release bars, followed by each level's
hand-off; it has a row for each level. Run 29 measures the idle power, the SRAM clock
edges of the workload and the split of sign-off's workload power on run
28's three layouts, the baseline of release 1.5; it changes no layout.

Runs 30 and 31 are release 1.5's closure and record runs, and run 32 its
release run. Run 33 is release 1.6's study of the grade's clock tree on
release 1.5's netlist, in a scratch worktree from commit 25140bf, each
attempt judged at the tree stage and the promising ones through routing,
with the flow's figures; the chosen settings routed without overflow, and
the attempt with a fill reach of 27 um overflowed on 2 gcell edges. Run 34
is the grade's whole sign-off with ``--record`` at commit b956ab1 from a
clean checkout; its first try, at commit b95885b, failed the electrical
check alone (``runs/34g_margins.rst``, The slew pass). Run 35 is the grade's
two margin layouts, with the flow's slacks and hold at FF, never signed off.
Run 36 is release 1.6's run of all three levels at commit 10a28cc, each from
a clean checkout with the release bars, followed by each level's hand-off;
it has a row for each level. Run 37 repeated run 34 in a new clean checkout
after the machine's restart had emptied the build disk, for the integration
notes and the DRC draws, and gave the same netlist, DEF and sign-off
figures. Run 38 rebuilt all three layouts in clean checkouts at commit
b2262c9, with the release hashes, and ran flat timing and the hand-off's
checks before and after the bus multicycles were limited to the blocks' bus
pins (commit a9bc72b); it has one row and signs nothing off.
