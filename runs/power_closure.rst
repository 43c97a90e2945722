Power recovery: closure of the gated layouts
============================================

Release 1.5 gates each SRAM's clock with its chip enable and stops the
sequencer, the bank address, capture's control and the register file while
the block waits (Specification, section Clock gating). The RTL landed at
commit 3cb280c with every run of the locked bench passing at both lane
counts, 12,441 and 24,729 cycles. This record follows the three levels from
that RTL through layout (run 30) to their sign-offs (run 31).

Run 30 is the layout attempts in the working build folders, four threads
each, at the commits named below. Each attempt was judged at the first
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
every gate's copies fed so                               branches to 414 ps, dropped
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
