Threshold voltages by stage
===========================

The block's standard cells come in the kit's three flavors (LVT, RVT and
SLVT), and the project holds SLVT under 35% of the cells. Release 1.0 ends
at 26.4%, against 17.5% in run 6, and the closure record left open which
step of the flow added the SLVT cells. This record traces the share through
every stage of the release 1.0 database (commit a7c9547, run 8, the same
layout as run 7) as input for a later power recovery. Nothing in the flow
was changed.

We ran ``flow/vt_by_stage.py`` over the 13 stage results in ``build/flow``,
from ``1_synth.v`` to ``6_final.def`` (``make vt-by-stage``). It counts the
standard cells of each stage by flavor, without fill, decap and tap cells and
without the SRAMs, takes each cell's area from the kit's LEF, and compares
each stage with the one before by instance name, so that new, removed and
swapped cells are told apart. It fails on a missing stage, a line that it
cannot read and a master in no LEF. The stage logs in ``build/flow/logs``
were read for the causes.

Share after each stage
----------------------

Hold repair at TT and SS after the tree, the ECO's TT and SS sessions and
the finish changed no cell, so they are left out of the table.

==========================  ======  ======  ======  ======  =======  =========
stage                       cells   LVT     RVT     SLVT    SLVT, %  SLVT, %
                                                                     of area
==========================  ======  ======  ======  ======  =======  =========
synthesis                   39,792  9,953   23,811  6,028   15.1     9.6
floorplan and power grid    39,792  9,953   23,811  6,028   15.1     9.0
placement                   43,723  14,121  25,265  4,337   9.9      7.5
clock tree and its repair   46,343  5,250   23,995  17,098  36.9     40.4
hold repair at FF           48,963  5,250   26,615  17,098  34.9     39.3
routing and its repair      48,976  8,589   26,992  13,395  27.4     25.5
hold ECO at FF              50,759  8,588   28,776  13,395  26.4     24.9
==========================  ======  ======  ======  ======  =======  =========

The final count and share are the same as the project's SLVT check gives on
``6_final.def``, and the final standard-cell area is 7,004.9 um2.

What each stage changed
-----------------------

=========================  ==========  =========  ==========  ==========  ==========
stage                      new SLVT    removed    swapped to  swapped     net SLVT
                                       SLVT       SLVT        from SLVT
=========================  ==========  =========  ==========  ==========  ==========
placement                  737         186        1,337       3,579       -1,691
clock tree and its repair  3,021       192        10,774      842         +12,761
routing and its repair     0           0          958         4,661       -3,703
=========================  ==========  =========  ==========  ==========  ==========

No other stage added, removed or swapped an SLVT cell. The hold cells are
all RVT (2,620 at FF after the tree, 72 in the tree stage, 13 at routing and
1,783 in the ECO, 4,488 in all), so hold repair only dilutes the share. The
floorplan's 5,722 scan swaps keep each flop's flavor.

Lines from the report on the tree stage:

.. code-block:: text

   stage              cells     LVT     RVT    SLVT  area um2  SLVT um2  SLVT % of area
   4_place.def        43723   14121   25265    4337    6302.5     473.2     9.9     7.5
   5_1_tree.def       46343    5250   23995   17098    6777.2    2740.5    36.9    40.4

   stage                      new L/R/SL       removed L/R/SL   L>SL   R>SL   SL>L   SL>R   L<>R resized SLVT net
   5_1_tree.def             157/432/3021          195/603/192   8708   2066    475    367   4176    2863   +12761

   stage                  clock tree    timing repair             hold      port buffer            other
   5_1_tree.def            145/0/605      12/360/2416           0/72/0            0/0/0            0/0/0

Where the SLVT cells come from
------------------------------

Nearly all of them enter in the setup repair at the end of the tree stage
(``flow/cts.tcl``, timing after the tree). The stage added 3,021 SLVT cells
and removed 192. Of those added, 605 are the tree's own buffers and gate
copies, which are SLVT by choice, and 2,416 are buffers that the repair
inserted. The repair also swapped 10,774 cells from LVT or RVT to SLVT and
842 back, a net 9,932.

The tree stage's log shows why the repair did so much. Its first pass found
5,637 failing endpoints (the block has 5,722 scan flops), worst -934 ps at
the scan-enable pin of ``u_transform.kept_delay[1][42]``, and it ended at
+4.6 ps. Placement reads the functional constraints, which hold ``scan_en``
at 0, so it never timed the scan-enable pins. The tree stage frees
``scan_en`` and ``test_mode``, so that hold repair covers the shift paths.
Its setup repair is therefore the first to time ``scan_en`` to the scan
flops, and it does so at the functional period of 941 ps. Neither sign-off
mode asks for that, because functional mode holds ``scan_en`` at 0 and shift
mode runs at 10 ns. The log also says that this repair sizes every cell for
slack and area, not only those of failing paths, which fits 10,774 swaps for
5,637 endpoints.

The routing stage's repair had one failing endpoint (-14.5 ps) and in the
same pass swapped 4,661 cells out of SLVT and 958 in, which brought the
share from 36.9% to 27.4%. The ECO's hold cells took it to 26.4%.

For power recovery
------------------

- The tree stage's setup repair is the place to act. Holding ``scan_en`` at
  its functional value for setup repair, and freeing it for hold repair only,
  should avoid most of the 10,774 swaps, and a repair confined to failing
  paths would make fewer still. Either changes the tree stage and needs the
  whole layout and sign-off again.
- The routing stage already swaps cells back when it has slack. The released
  layout has +33.0 ps of setup at SS, so a recovery pass on the routed layout
  can try more.
- The 36.9% after the tree is over the 35% cap. The SLVT check reads only the
  latest stage, so it did not see this, and the cap held at the end.

What was not checked
--------------------

- The cause of the -934 ps is read from the tree stage's log and the
  constraints. We did not run the tree stage again with ``scan_en`` held, so
  the SLVT that it would save is not measured.
- The stage results of run 6 are not kept, so the change from 17.5% to
  26.4% between run 6 and run 7 was not traced stage by stage.
- Cells are matched by instance name, so a cell removed and added again
  under a new name counts as removed and new. The logs count more resized
  cells than the DEFs show changed (30,531 flavor changes in the tree
  stage's log against 15,792 cells of another flavor in its DEF, 57 resized
  cells against 10 in hold repair at FF, 631 against 482 in the ECO), and we
  did not trace the difference.
- No leakage or power figure was taken by flavor. The block's power on the
  workload (161.6 mW at TT) is the sign-off's figure for the whole layout.

Release 1.2 beside release 1.0
------------------------------

Release 1.2 holds ``scan_en`` and ``test_mode`` at 0 for setup repair only
(``runs/scan_enable.rst``). We ran ``make vt-by-stage`` on run 13's build
(commit e9395c0) and ``make leakage`` on its finished layout. Release 1.0's
leakage is ``flow/leakage.tcl`` on release 1.0's finished database (DEF hash
of run 7), one corner a session, with the SRAMs' leakage given apart.

==========================  ===================  ===================
stage                       SLVT, release 1.0    SLVT, release 1.2
==========================  ===================  ===================
synthesis                   15.1%                14.9%
placement                   9.9%                 10.4%
clock tree and its repair   36.9%                11.8%
hold repair at FF           34.9%                11.4%
routing and its repair      27.4%                23.5%
hold ECO at FF, finished    26.4%                22.6%
==========================  ===================  ===================

The tree stage's repair now swaps 385 cells to SLVT and 255 back, against
10,774 and 842. Routing's repair sized every cell for slack and area and
swapped 6,258 cells into SLVT and 509 out, where in release 1.0 it took
3,703 away. Release 1.2 counts its 1,455 spare cells, all RVT.

====================================  =============  =============  ==========
standard-cell leakage                 release 1.0    release 1.2    change
====================================  =============  =============  ==========
TT                                    158.5 uW       135.6 uW       -14.4%
SS                                    1,017.4 uW     886.7 uW       -12.8%
====================================  =============  =============  ==========

The SRAMs' 2,191.3 uW at either corner come from their typical view, so they
are estimates and the same in both releases. Release 1.1 differs from 1.0 in
one clock pin, so its leakage is release 1.0's.

- The tree stage no longer passes the 35% cap on its way, as release 1.0's
  did at 36.9%.
- Most of the SLVT that remains comes from routing's repair. A repair
  confined to failing paths is an option of the layout tool's own and was
  not tried.
