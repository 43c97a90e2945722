Draws of the DRC deck on release 1.2's layout
=============================================

Sign-off's ASAP7 DRC deck cuts the die into a grid of windows of about 10 um
and runs on a draw of them each run: 112 of the 560 windows of the four-lane
block (28 x 20 windows of 9.822 x 9.828 um), drawn at random with a weight
that favours windows with more signal wire. ``--seed N`` draws others.
Release 1.2's sign-off (seed 0) and two more draws (seeds 2 and 3) were
clean, and how far they overlap had not been measured (``runs/release.rst``).
Here we ran four further draws, seeds 4 to 7, on the same layout, ran the
draws of seeds 0, 2 and 3 again for their window lists (their earlier folders
were gone), and measured the union of the draws.

The layout is release 1.2's four-lane ``cd_estimator`` (run 13's, which
release 1.3 rebuilds): ``build/flow/6_final.def`` sha256
``18877eae67dcbfaec161ac7e8955f6ae99b8b75da0e63a41b969f52e8fd98487`` and
``build/flow/6_final.gds`` sha256 ``d6a16335dfbd``, as every draw's
``report.json`` gives them. The draws ran with signoff 1.6d in a working tree
from commit 4ec0460 on; the commits of this record change no file
that sign-off reads. The table is from commit a956617, which holds
``checks/drc_draws.py`` as used here.

How it was run
--------------

Each draw is sign-off's drc check alone, two draws at a time on two cores
each:

::

  signoff run signoff/cd_estimator.toml --only drc --seed N -j 2 --out build/drc/cd_estimator/seedN

for N = 4, 5, 6, 7, 2, 3, and the plain run with no ``--seed`` for the
default draw, which is seed 0 (sign-off's default), into
``build/drc/cd_estimator/default``, renamed ``seed0`` afterwards. A small
queue script outside the project ran these commands; ``draw.txt`` (``seed
N``) was then written into each folder, as ``make drc-draws`` writes it
after its own run of the same command. The table and the failure cases are
make's:

::

  make drc-draws-table                  # DRC_SEEDS defaults to 0 2 3 4 5 6 7
  make drc-draws-fails DRC_SEEDS=4      # damaged copies of seed 4's draw

``make drc-draws DRC_SEEDS="4 5 6 7"`` runs the draws that have no folder
yet and then the table; it was not run end to end here, since the draws
already stood. ``checks/drc_draws.py`` reads each folder's ``report.json``,
``drc/violations.txt`` and the cuts ``drc/window<K>.gds`` with their logs and
marker databases. Sign-off writes no list of its windows, so the script
finds each window from its cut: the grid square whose 0.6 um margin every
shape of the cut touches (a cut also holds one tap cell, which may lie
outside). As a one-off test outside the project, sign-off's own draw
function, fed with one run's routing dump, gave the same windows in the same
order for all seven seeds. The signal wire is the routed wire of
the DEF's NETS (clock nets included, SPECIALNETS not; vias and patches count
nothing), each segment's length clipped to the windows.

``make drc-draws-fails`` fails the table, each with a plain message, on a
missing folder, a draw whose cuts were removed (``no window list``), a line
added to ``violations.txt`` that does not read as a marker (``cannot
read``), a marker added in a judged rule with its failing item in
``report.json`` (``drc fail, 1 markers counted``), and a ``report.json``
whose DEF hash is another layout's (``ran on another layout``).

Draws
-----

Every draw passed with no marker in a judged rule. Seconds are the drc
check's own, from ``report.json``. *New* counts the windows that no draw
above it judged; *wire* is the draw's share of the die's signal wire
(629,882 um on 54,596 nets).

=====  =========  =======  =======  ======  =======  ====================
seed   seconds    windows  new      wire    markers  stock markers
=====  =========  =======  =======  ======  =======  ====================
0      2238       112      112      39.9%   0        59,014
2      2284       112      56       40.8%   0        60,329
3      1846       112      34       37.0%   0        54,541
4      2225       112      29       38.1%   0        55,658
5      2321       112      15       39.4%   0        58,197
6      2206       112      18       39.2%   0        56,114
7      2275       112      11       40.4%   0        58,547
union             275                78.1%   0
=====  =========  =======  =======  ======  =======  ====================

The union of the seven draws judged **275 of the die's 560 windows (49.1%),
which hold 78.1% of the signal wire** (492,011 of 629,882 um). The three
earlier draws alone (seeds 0, 2 and 3) judged 202 windows, and seeds 4 to 7
added 73, fewer with each seed (29, 15, 18, 11), since every draw favours the
same dense windows.

*Stock markers* are those that sign-off counted in the 15 rules that stock
ASAP7 blocks break too (the kit's cells and their abutment, M4 and M5
spacing rules that the technology LEF does not give the router, and the via
arrays of the supply grid), which it lists and does not judge. Each draw had
them in the same 15 rules: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2; the script's table lists them by
rule and draw. No draw had a marker in
any other rule.

The windows judged, by how many of the seven draws judged each (column i from
the west, line j from the south; the lower-left corner of window i,j is at
9.8222 i, 9.8280 j um; ``.`` none):

.. code-block:: text

            0123456789012345678901234567
     j=19  ...53.4332......42351..1...1
     j=18  ..313125511.11.656523.......
     j=17  ....1.2632..1122326552....1.
     j=16  ....1.144..13..1145432.1....
     j=15  ...11.153...1..1424352.1.1..
     j=14  .....12431.....422.2641.....
     j=13  .1..4..455....15111.63..1...
     j=12  .31.4.1554.11.151..243..1...
     j=11  .42.5.1734..1.143..1612.1.2.
     j=10  .12.41.565.32.243.1234......
     j= 9  ....3..5.4..2.362...44....1.
     j= 8  ....3..3.3..2.16...245.1....
     j= 7  .......1.5.11.321...63...1..
     j= 6  .1..1.12.4.1..143..211...1..
     j= 5  ....1..31...1.212.2443......
     j= 4  ....1114.3....2.364562......
     j= 3  ...11..2.3.1..75373652......
     j= 2  .....112.32.2.56222464......
     j= 1  ..11326646..235654664...1...
     j= 0  .1...1446312..2..356211.....

Each draw's windows, in the order of its cuts, are in the table that ``make
drc-draws-table`` writes (``build/drc/cd_estimator/table.txt``).

What was not checked
--------------------

- 285 windows, 51% of the die and 21.9% of its signal wire, were in no
  draw; 240 of them hold signal wire, the most 2,813 um (window 19,9), where
  the densest window of the die holds 4,557 um. The east end, columns 22 to
  27 over and beside WS4 to WS7, holds 3.5% of the wire, and 18 of its 120
  windows were drawn.
- Markers in the stock rules are not judged by sign-off, and were only
  counted here.
- A marker is counted only in a window that it touches; one in a cut's
  0.6 um margin counts only if the next window was drawn too. The cuts'
  marker databases, margins included, held 71,645 to 78,952 markers a draw,
  against 54,541 to 60,329 counted.
- The SRAMs are black boxes (their LEF pins); their insides are not checked.
- The draw's weight counts shapes, and the share here counts wire length, so
  the two need not rank windows alike.
- The derivative's layout and the speed grade's were not drawn here.

Draws on the 34 GBd grade's layout
----------------------------------

The grade's layout is run 26's (``runs/34g_closure.rst``), the one that its
sign-off judged: ``build/cd_estimator_34g/flow/6_final.def`` sha256
a6722f7ef2a7, on the four-lane block's die and window grid. Four further
draws ran at commit 99344f3 with ``make -j 4 drc-draws
LEVEL=cd_estimator_34g DRC_SEEDS="4 5 6 7" DRC_JOBS=2``, four draws at a
time on two cores each, beside other runs:

.. code-block:: text

    seed  drc   seconds windows  new wire % markers  stock in cuts  rules of the markers
       4  pass     1577     112  112   39.8       0  57292   74071  none
       5  pass     1656     112   64   42.2       0  59338   76972  none
       6  pass     1608     112   35   42.7       0  57858   75519  none
       7  pass     1619     112   29   42.2       0  57936   75700  none

   union: 240 of the die's 560 windows (42.9%), 74.5% of the signal wire (475,266 of 638,126 um)
   left out: 320 windows, 283 of them with signal wire; the most in 20,10 (3,942 um; the die's most: 6,644 um)

No draw had a marker in a rule that sign-off judges. Each new draw added
fewer windows than the last (112, 64, 35, 29), as on release 1.2's layout,
because the weight draws the same dense windows again. As for release 1.2, markers in the
stock rules were only counted, the SRAMs are black boxes, and 320 windows
with 25.5% of the signal wire were in no draw.


Release 1.5 (run 32)
--------------------

Each level's release 1.5 layout got four further draws, seeds 4 to 7, with
``make -j 2 drc-draws DRC_SEEDS="4 5 6 7"`` and the level's ``LEVEL``, two
draws at a time on two cores each, in the clean clones of run 31, whose
finished DEFs the release run repeated byte for byte. The grade's draws ran
at commit dd80b73 on ``6_final.def`` sha256 bfcc5c927199:

.. code-block:: text

    seed  drc   seconds windows  new wire % markers  stock in cuts  rules of the markers
       4  pass     1380     112  112   40.2       0  59320   76413  none
       5  pass     1506     112   57   43.0       0  61933   80430  none
       6  pass     1606     112   33   42.2       0  60699   78679  none
       7  pass     1629     112   23   41.2       0  60531   78519  none

   union: 225 of the die's 560 windows (40.2%), 71.3% of the signal wire (458,136 of 642,557 um)
   left out: 335 windows, 287 of them with signal wire; the most in 20,10 (3,854 um; the die's most: 5,227 um)

The four-lane block's draws ran at commit a5969de on ``6_final.def`` sha256
c6a25c136b1e, and the derivative's on b78c8803c7a7:

.. code-block:: text

    cd_estimator
    seed  drc   seconds windows  new wire % markers  stock in cuts  rules of the markers
       4  pass     1485     112  112   37.6       0  57660   74287  none
       5  pass     1583     112   58   38.4       0  60389   78319  none
       6  pass     1278     112   40   37.0       0  56922   74442  none
       7  pass     1326     112   21   38.9       0  60711   78301  none
    union: 231 of the die's 560 windows (41.2%), 68.7% of the signal wire (432,888 of 629,767 um)

    cd_estimator_l2
    seed  drc   seconds windows  new wire % markers  stock in cuts  rules of the markers
       4  pass     1308      99   99   41.8       0  46672   62292  none
       5  pass     1309      99   56   46.8       0  47680   63753  none
       6  pass     1126      99   32   48.9       0  47628   63821  none
       7  pass     1133      99   19   48.1       0  48609   65219  none
    union: 206 of the die's 494 windows (41.7%), 75.3% of the signal wire (318,853 of 423,656 um)

No draw had a marker in a rule that sign-off judges, at any level. Besides
these four, each release run judged one draw of its own (seed 0), which was
clean. About 58% of each die's windows, with 25 to 31% of the signal wire,
were in none of the four further draws; the stock rules were only counted,
and the SRAMs are black boxes.


Release 1.6 (runs 34 and 37)
----------------------------

Release 1.6 lays the grade out again (``runs/34g_margins.rst``). Its new
layout got four further draws, seeds 4 to 7, with ``make -j 2 drc-draws
LEVEL=cd_estimator_34g DRC_SEEDS="4 5 6 7"``, two draws at a time on two
cores each, in run 37's clean clone at commit b956ab1, on ``6_final.def``
sha256 e47348958f6f, the DEF of runs 34, 36 and 37. The draws of seeds 4
to 7 on the main working tree's build of the same DEF, made before the
machine was restarted, gave the same counts of windows, new windows and
union, the same wire share and no marker; their folders were lost with
the build disk, so the table below is run 37's:

.. code-block:: text

    seed  drc   seconds windows  new wire % markers  stock in cuts  rules of the markers
       4  pass     1468     112  112   38.9       0  60837   78285  none
       5  pass     1648     112   57   42.6       0  63347   81932  none
       6  pass     1427     112   34   41.2       0  61311   79507  none
       7  pass     1443     112   25   41.3       0  61739   80001  none

   union: 228 of the die's 560 windows (40.7%), 71.0% of the signal wire (459,422 of 647,473 um)
   left out: 332 windows, 292 of them with signal wire; the most in 20,10 (3,827 um; the die's most: 5,304 um)

No draw had a marker in a rule that sign-off judges. Each sign-off of the
layout (runs 34, 36 and 37) judged its own draw of seed 0 as well, which was
clean.

Release 1.5's grade layout was built again at its commit 3fe5f74 in a clean
clone (``make layout`` and its GDS; ``6_final.def`` sha256 bfcc5c927199,
the released one), and its draws of seeds 4 to 7 were run again there for
their window lists, since the earlier folders were gone. They gave release
1.5's table above again: 112, 57, 33 and 23 new windows, the same wire
shares, 225 windows in all, no marker.

The two layouts share the die and its window grid, so the union is taken
by window position: a window in it was judged on one layout or both, not
necessarily on the new one. ``checks/drc_draws.py`` refuses draws of two
DEFs in one table, so the union was taken from the two tables' window
lists by a one-off script outside the project:

.. code-block:: text

   release 1.5, seeds 4 to 7:  225 windows
   release 1.6, seeds 4 to 7:  228 windows
   both:                       221 windows
   either:                     232 of the die's 560 windows (41.4%),
                               71.8% of the new layout's signal wire (464,857 of 647,473 um)

The weight draws by shapes, and the two layouts differ little outside the
tree, so the same seed draws nearly the same windows on both: 221 of the
228 windows judged on the new layout had been judged on the old one, and
the union grew by 7 windows. Further draws on other seeds, not the same
seeds on another layout, would widen it. As before, the stock rules were
only counted, the SRAMs are black boxes, and 328 windows with 28.2% of the
new layout's signal wire were in no draw.
