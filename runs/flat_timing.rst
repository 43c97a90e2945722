Flat timing of the DSP's two instances
======================================

The DSP places two ``cd_estimator`` blocks, one for each line port, and
clocks both from its core clock. We timed the two-instance wrapper of the
hand-off checks with both instances as the block's routed netlist, each with
the block's SPEF read under its own instance path, in functional mode at SS,
TT and FF. The netlist and SPEF are the hand-off copies of the release
layout (DEF sha256 451029775244), and the run reads nothing else from the
layout. From release 1.3 the same check times the two-lane derivative too,
and both levels in shift mode as well (section "Release 1.3: both levels,
both modes").

How it was timed
----------------

``make flat-timing`` runs ``checks/handoff/flat_timing.tcl`` in the timing
tool, one session for each corner, with that corner's cell libraries and the
SRAMs' typical view. Each session:

- links ``cd_estimator_pair`` from the block's netlist and the wrapper, and
  checks that both instances are ``cd_estimator``;
- reads a SPEF of the wrapper's own nets, written by the session as wires
  without capacitance from each port to the block pins, and then the block's
  SPEF with ``read_spef -path`` for ``u_line0`` and ``u_line1``;
- fails unless every driver that has a load carries parasitics;
- reads ``checks/handoff/pair/cd_estimator_pair_flat.sdc`` and fails on any
  warning, on a clock count other than three or on any line of
  ``check_setup``;
- reports the worst setup and hold path of each instance in three kinds
  (inside the block, from the wrapper's inputs, to its outputs), and fails
  if setup inside a block is under 0 or hold inside under 10 ps.

The flat SDC is the block's functional SDC applied to each instance:
``clk`` at the wrapper's port, propagated, an ``axi_clk_line0`` and
``axi_clk_line1`` on each instance's divider gate, the bus-hold multicycles
of each instance into its own bus clock, ``test_mode`` and ``scan_en`` held
at 0, the same uncertainty and 5% derates (10% on the SRAMs), and the
block's port budgets from the mean arrival at the registers. The wrapper has
no registers of its own, so its port paths stand for the DSP's.

The same script also times the block alone with its own SDC, the same
netlist and the same SPEF. Sign-off extracts its own parasitics, so only the
block alone in the same tool separates what the wrapper changes from what
the extraction changes.

Without the wrapper's wires the timer found 578 drivers partially
annotated: every wrapper input and every block output port, with 0.7 fF of
block wire on ``clk`` alone left out. The timer stitches a port to the
parasitics inside an instance only through a parasitic net at the top, and
only if that is read before the instances' SPEFs. Read after them, it
stitches nothing and gives no warning.

Results
-------

Slack in ps. "All" is the worst of the three kinds, which is what the
block's sign-off figure covers, since sign-off judges every endpoint of the
block, port paths included.

.. code-block:: text

   corner check line      inside   alone vs alone from ports to ports     all sign-off vs sign-off
   SS     setup u_line0     28.5    28.5     +0.0      117.3    148.1    28.5     33.0        -4.5
   SS     setup u_line1     28.5    28.5     +0.0      117.3    148.1    28.5     33.0        -4.5
   SS     hold  u_line0     45.9    45.9     +0.0       55.8    113.1    45.9     45.3        +0.6
   SS     hold  u_line1     45.9    45.9     +0.0       55.8    113.1    45.9     45.3        +0.6
   TT     setup u_line0    286.6   286.6     +0.0      207.9    241.5   207.9    214.5        -6.6
   TT     setup u_line1    286.6   286.6     +0.0      207.9    241.5   207.9    214.5        -6.6
   TT     hold  u_line0     30.5    30.5     +0.0       34.8     78.9    30.5     30.2        +0.3
   TT     hold  u_line1     30.5    30.5     +0.0       34.8     78.9    30.5     30.2        +0.3
   FF     setup u_line0    358.8   358.8     +0.0      254.2    287.3   254.2    258.4        -4.2
   FF     setup u_line1    358.8   358.8     +0.0      254.2    287.3   254.2    258.4        -4.2
   FF     hold  u_line0     19.8    19.8     +0.0       21.3     56.3    19.8     16.4        +3.4
   FF     hold  u_line1     19.8    19.8     +0.0       21.3     56.3    19.8     16.4        +3.4

Inside each block, flat timing equals the block alone to 0.1 ps in every
corner, setup and hold, and both instances agree with each other. The
instances share nothing but the wrapper's ports, whose wires are ideal
here, and clock reconvergence takes the shared clock port out of every path
inside a block. The 4 to 6 ps of hold that flat timing cost another ASAP7 design, in the
sign-off tool's closing notes, did not appear here.

Against sign-off, hold inside is 0.3 to 3.4 ps better and setup at SS 4.5
ps worse. The block alone in the same tool shows the same figures, so these
differences are between the layout tool's SPEF and sign-off's own
extraction, not the wrapper's. The worst SS setup path is the same kind in
both (``u_transform.u_cost_accumulator.square`` into ``cost``).

The port paths differ from the block alone. Setup from the wrapper's inputs
is 8.9 ps worse at SS (117.3 against 126.2, ``rst_n`` into
``u_reset_control.bus_hold``) and 5.8 ps at TT, because ``rst_n`` and the
other shared inputs drive two block pins from one ``BUFx4_ASAP7_75t_R``.
Hold from the inputs is 0.4 to 2.1 ps worse. The block alone in the same
tool matches sign-off's port-limited setup at TT and FF within 1 ps, so the
"vs sign-off" column at TT and FF is this shared driver. The DSP drives
each block from its own cells, so these port figures are bounds of the
wrapper, not the DSP's.

A session took about four minutes flat and a minute and a half alone, with
two sessions of three threads side by side (``make -j2 FLAT_THREADS=3``,
10 minutes 19 seconds for all six). A flat session used 1.9 GB. The two
failure cases took 3 minutes 45 seconds with six threads.

======  ==========================  ===========================
corner  flat (2 x 50,776 cells)     alone (50,776 cells)
======  ==========================  ===========================
SS      246 s                       98 s
TT      242 s                       96 s
FF      264 s                       99 s
======  ==========================  ===========================

Failure cases
-------------

``make flat-timing-fails`` runs the script twice on bad inputs, at FF.
Without ``u_line1``'s SPEF it stops at the annotation check:

.. code-block:: text

   FLAT-FAIL: 57219 drivers without parasitics, such as {u_line1/CAP0._013_/Y (unannotated)} ...

With the hold uncertainty of ``clk`` raised from 8 to 80 ps in a copy of the
flat SDC, it times every path and then stops on the hold floor:

.. code-block:: text

   FLAT-FAIL: hold inside u_line0 -51.4 ps, under 10; hold inside u_line1 -51.4 ps, under 10

Release 1.1
-----------

``make flat-timing`` was run again on release 1.1's views (ECO 1, from the
working tree at commit 85d214a), with the wrapper's flat SDC patched as the
ECO patches it, without the multicycle exception on either instance's hold
flop. Inside each block the slack again equals the block alone to 0.1 ps:
setup +28.5 ps at SS, hold +45.9, +30.5 and +19.8 ps at SS, TT and FF, the
same figures as release 1.0. Against run 10's sign-off that is -4.5 ps of
setup and +0.6, +0.3 and +3.1 ps of hold.

Release 1.2
-----------

``make flat-timing`` ran on release 1.2's views, written by ``make handoff``
in run 13's clone (commit e9395c0), with the flat check taking the spare
prefix from the layout's settings. Every spare flop's clock pin is tied low,
and the check now allows those pins alone, 194 a block. ``make
flat-timing-fails`` showed it still refusing a block whose bus slave flop
has its clock pin held at 0 by the SDC, as well as its two earlier bad
cases. A first form of that case tied the pin low in a copy of the netlist,
and the check refused it earlier, because the SPEF no longer matched. Inside each
block the slack equals the block alone to 0.1 ps:

======  ============  =============  ===============  ===============
corner  setup inside  hold inside    sign-off inside  flat minus
                                     (setup, hold)    sign-off
======  ============  =============  ===============  ===============
SS      +29.9 ps      +40.7 ps       +35.6, +40.1     -5.7, +0.6
TT      +280.2 ps     +29.3 ps       +283.2, +29.0    -3.0, +0.3
FF      +348.9 ps     +20.7 ps       +331.5, +20.1    +17.4, +0.6
======  ============  =============  ===============  ===============

Sign-off's figures here are its worst paths between registers and macros of
the block, from run 13's tables. The differences come from the two
extractions, as in release 1.1. Port paths lose slack flat as before: the
worst is 15.6 ps of hold at FF from ``scan_in[8]``.

Release 1.3: both levels, both modes
------------------------------------

``make flat-timing`` and ``make flat-timing-fails`` ran at both levels on
run 19's hand-off views (release 1.3, commit 21c001a: the four-lane block's
layout is run 13's, the derivative's run 17's), with the scripts of commit
5cd274f, four sessions of three threads side by side for the timing and two
of six for the failure cases::

  make -j2 flat-timing FLAT_THREADS=3 HANDOFF_LAYOUT=<run 19's flow folder>
  make -j2 flat-timing FLAT_THREADS=3 HANDOFF_LAYOUT=<...> LEVEL=cd_estimator_l2
  make flat-timing-fails FLAT_THREADS=6 HANDOFF_LAYOUT=<...> [LEVEL=cd_estimator_l2]

What changed in the check:

- The derivative is timed in its own wrapper, the four-lane wrapper with
  the module and both instances renamed, against its own sign-off.
- Shift mode is timed, with the block's own shift SDC, which serves the
  wrapper unchanged: one clock at the shared ``clk`` port, ``test_mode``,
  ``scan_en`` and ``rst_n`` held at 1, and every input and output budgeted
  from the mean arrival over both blocks' registers.
- The kit's ICG cells carry ``when`` conditions on the falling arcs from
  ``CLK`` to ``GCLK``. With the kit's libraries and ``SE`` held at 1, the
  timer left every register behind a clock gate unclocked: 5,780 pins of
  the derivative alone at SS, among them every scan input behind a gate and
  every SRAM data input. The sessions now read run-time copies of the
  sequential libraries in which only the conditions of those output arcs
  are dropped (``checks/handoff/gate_conditions.py``, 40 lines of each of
  three files a corner, into the build folder). In functional mode the
  four-lane figures are those of release 1.2's flat run to 0.1 ps.
- The check also names every register whose clock pin is constant, or that
  no clock reaches, and lets through only the spare flops (388 pins in the
  four-lane pair, 496 in the derivative's, half of them the flops' own
  clock pins). Before, the derivative's unclocked bus flop was refused only
  through the scan input of the next flop in its chain, since the timer's
  own list did not name the flop.
- The summary sets slack inside each block against the sign-off's worst
  path between the block's registers and macros, as the release 1.2 table
  above does by hand. The release 1.0 table set the worst of all three kinds
  against sign-off's worst endpoint, and keeps its old columns.

Slack inside each block in ps, both instances alike. "Flat - alone" is
the wrapper against the block alone in the same session script, and
"flat - sign-off" is set against the sign-off's figures inside the block
(run 13 for four lanes, run 19 for the derivative; in shift mode the clock
is 10 ns, so setup is large). Paths through the SRAMs rest on their typical
view, so these figures are estimates.

======  =====  ======  ================  =================  =============  ===============
level   mode   corner  setup inside      hold inside        flat - alone   flat - sign-off
                                                                           (setup, hold)
======  =====  ======  ================  =================  =============  ===============
4 lane  func   SS      +29.9             +40.7              0.0, 0.0       -5.7, +0.6
4 lane  func   TT      +280.2            +29.3              0.0, 0.0       -3.0, +0.3
4 lane  func   FF      +348.9            +20.7              0.0, 0.0       +17.4, +0.6
4 lane  shift  SS      +9,088.9          +40.7              0.0, 0.0       -5.7, +0.6
4 lane  shift  TT      +9,339.2          +29.3              0.0, 0.0       -3.0, +0.3
4 lane  shift  FF      +9,407.9          +20.7              0.0, 0.0       +17.4, +0.6
2 lane  func   SS      +25.6             +42.5              0.0, 0.0       -9.3, +0.5
2 lane  func   TT      +282.7            +27.8              0.0, 0.0       -5.3, +0.4
2 lane  func   FF      +388.8            +20.6              0.0, 0.0       -6.2, +0.6
2 lane  shift  SS      +9,084.6          +42.5              0.0, 0.0       -9.3, +0.5
2 lane  shift  TT      +9,341.7          +27.8              0.0, 0.0       -5.3, +0.4
2 lane  shift  FF      +9,447.8          +20.6              0.0, 0.0       -6.2, +0.6
======  =====  ======  ================  =================  =============  ===============

Inside each block, flat timing equals the block alone to 0.1 ps at both
levels, in both modes and at every corner, so the 10 ps hold floor holds
in the wrapper as it does alone: the least is +20.6 ps (derivative, FF).
Hold inside is the same in both modes, since shift mode's worst hold
between registers is the same path as functional mode's. Against sign-off,
setup at SS is 9.3 ps worse for the derivative (four lanes: 5.7), and the
block alone shows the same, so it comes from the layout tool's SPEF against
sign-off's own extraction, not from the wrapper.

Port paths lose a little, as before, because the wrapper drives both
blocks' shared inputs from one buffer. Hold from the inputs at FF, flat
against the block alone:

======  =====  ============  ============  ========================
level   mode   flat          alone         worst input
======  =====  ============  ============  ========================
4 lane  func   +15.6 ps      +16.5 ps      ``scan_in[8]``
4 lane  shift  +15.1 ps      +16.0 ps      ``scan_in[8]``
2 lane  func   +17.7 ps      +18.6 ps      ``scan_in[6]``
2 lane  shift  +17.5 ps      +18.4 ps      ``scan_in[6]``
======  =====  ============  ============  ========================

Session times, flat and alone, with the four timing sessions side by side
(the make log's own counts): four lanes 208 to 223 s and 81 to 95 s in
functional mode, 184 to 188 s and 74 to 78 s in shift mode; the derivative
142 to 151 s and 58 to 69 s, and 108 to 128 s and 54 to 59 s. The whole
timing took 887 s for four lanes and 622 s for the derivative, and the
failure cases 482 s and 339 s.

``make flat-timing-fails`` passed at both levels. Each of its cases failed
as it must:

.. code-block:: text

   (no u_line1 SPEF)      FLAT-FAIL: 37906 drivers without parasitics, such as {u_line1/CAP0._013_/Y (unannotated)} ...
   (hold +80 ps, func)    FLAT-FAIL: hold inside u_line0 -51.4 ps, under 10; hold inside u_line1 -51.4 ps, under 10
   (hold +80 ps, shift)   FLAT-FAIL: hold inside u_line0 -51.4 ps, under 10; hold inside u_line1 -51.4 ps, under 10
   (bus flop held at 0)   unclocked register u_axi_lite_slave.active$_DFF_P_/CLK (held at 0)
                          FLAT-FAIL: unconstrained endpoints, unclocked registers or loops
   (INVBUF group)         GATE-FAIL: asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz holds no ICG cell
   (kit's libraries)      FLAT-FAIL: unconstrained endpoints, unclocked registers or loops

These are the derivative's lines; the four-lane block's differ only in the
counts (54,524 drivers, -51.3 ps). With the kit's own libraries, shift mode
listed 5,780 unclocked or unconstrained items at two lanes and 8,167 at
four.

What was not checked
--------------------

- Shift mode was timed flat from release 1.3 on, with the clock gates'
  output arcs read without their conditions. That copy of the libraries
  also times both falling arcs of every gate whatever its enables are,
  which can only make a path slower or faster by the spread between those
  two arcs. The four-lane block's functional figures with it equal release
  1.2's flat run without it; the derivative's were not compared so.
- The wrapper's nets are ideal wires, and its ports are driven and loaded as
  the block's own SDC assumes. The DSP's tree, its wires to the blocks and
  its own registers are not modelled, so port slack here says nothing of the
  DSP's timing.
- The SPEF is the layout tool's extraction, one set for every corner, and
  not sign-off's, which adds via resistance of its own.
- The stock ASAP7 sequential libraries were used. Sign-off's copies lift
  the ``when`` condition on the clock gates' arcs, which matters only where
  an enable is held at 1. Every endpoint was constrained here.
- Signal integrity between the two instances is out of reach of the timer,
  and the blocks abut only through the DSP's wiring.

Release 1.4: the 34 GBd grade
-----------------------------

``make handoff flat-timing flat-timing-fails LEVEL=cd_estimator_34g`` ran
on the grade's views from run 26's layout (DEF a6722f7ef2a7, the one that
run 27 signed off), at commit f634748's scripts with the sign-off report
of run 27. The wrapper's SDC reads the grade's row of the table of levels:
885 and 1,770 ps, and budgets of 358, 443 and 800 ps. The sessions ran one
after another on one thread each, beside other runs.

Slack inside each block in ps, both instances alike, against the grade
alone in the same script and against its sign-off (run 27) inside the
block:

======  ======  ================  =================  =============  ===============
mode    corner  setup inside      hold inside        flat - alone   flat - sign-off
                                                                    (setup, hold)
======  ======  ================  =================  =============  ===============
func    SS      +28.9             +45.2              0.0, 0.0       -2.6, +1.9
func    TT      +253.5            +29.6              0.0, 0.0       -11.6, +0.9
func    FF      +309.8            +20.4              0.0, 0.0       -17.5, +0.6
shift   SS      +9,143.9          +45.2              0.0, 0.0       -2.6, +1.9
shift   TT      +9,368.5          +29.6              0.0, 0.0       -11.6, +0.9
shift   FF      +9,424.8          +20.4              0.0, 0.0       -17.5, +0.6
======  ======  ================  =================  =============  ===============

Inside each block flat timing equals the grade alone, so the 10 ps hold
floor holds in the wrapper as it does alone: the least is +20.4 ps at FF.
Against sign-off, setup is 2.6 ps worse at SS and hold 0.6 to 1.9 ps
better, from the layout tool's SPEF against sign-off's own extraction.
Hold from the ports at FF is 23.5 ps in functional mode. Paths through the
SRAMs rest on their typical view, so these figures are estimates.
``make flat-timing-fails LEVEL=cd_estimator_34g`` failed as it must on
each bad case: a missing SPEF for ``u_line1``, hold cut by 80 ps in each
mode (``hold inside u_line0 -51.6 ps, under 10``) and an unclocked
register.


Release 1.5
-----------

``make flat-timing flat-timing-fails`` ran on run 32's views of each level,
in its release clone, at commit f33fd36, which lets the check take the SRAM
pins that shift mode leaves unclocked behind their shut clock gates, in that
mode alone. Its first try, at the release commit, stopped on those pins.
Inside each block the two instances equal the block alone to 0.0 ps at
every corner and in both modes, and every failure case failed, among them
an SRAM clock held in functional mode.

=====================  ===================  ======================  ======================
level                  setup inside, SS     hold inside, SS/TT/FF   hold from the ports, FF
=====================  ===================  ======================  ======================
``cd_estimator``       +11.6 ps             +45.0, +29.8, +19.0     +13.3 ps
``cd_estimator_l2``    +33.4 ps             +43.9, +29.5, +20.8     +13.5 ps
``cd_estimator_34g``   +18.7 ps             +43.0, +29.9, +19.2     +26.1 ps
=====================  ===================  ======================  ======================

The hold figures are the worst of both modes. Setup inside the four-lane
block reads 4.5 ps under sign-off's +16.1 ps, from the two extractions, as
the block alone shows. Every caveat of the earlier sections applies.


Bus multicycles on the bus pins alone (run 38)
----------------------------------------------

From commit a9bc72b the bus multicycles of the two-instance wrapper's SDC
(``checks/handoff/pair/cd_estimator_pair.sdc``), and the lines the
integration notes give the DSP, take only the paths through the blocks'
``s_axi_*`` pins. Before, they named the two clocks alone, so a DSP path
between its bus clock and its core clock that never reaches a block got
two core cycles too.

Run 38 built each level in a clean checkout of commit b2262c9 with an empty
build folder (``make layout gds layout-views``, then ``make handoff-views
flat-timing handoff-check``), at four threads. The netlists, DEFs and
SPEFs had the release hashes: run 31's for the four-lane block and the
derivative, run 34's for the grade. Each clone then took commit a9bc72b,
its flat-timing folder was emptied, since the check does not read the
changed SDC and make would have kept its results, and ``make flat-timing
handoff-check`` ran again.

- Flat timing: at each level, in both modes, the reports and all twelve
  tables a level are the same before and after but for the sessions'
  times. The flat SDC (``cd_estimator_pair_flat.sdc``) has no bus
  multicycle, since each instance gets its own ``axi_clk`` there. Inside
  each block: setup at SS +11.6, +33.4 and +14.2 ps, hold at FF +19.0,
  +20.8 and +18.5 ps (four lanes, two lanes, grade), as in the Release 1.5
  section and run 37.
- ``make handoff-check`` passed at each level after the change, with the
  mended interface table that its LEF check reads (commit 19c6584). Its
  pair check reads the changed SDC with the Liberty views, found no
  warning and every endpoint constrained; it does not judge slack.
- A scratch timing session, not kept in the project, read the wrapper with
  each level's SS view, plus one DSP flop on a bus clock at the wrapper's
  port feeding one on ``clk``, under the SDC before and after. The DSP
  path was captured at 1,882 ps before and 941 ps after (1,770 and 885 ps
  for the grade), and the 412 setup and hold slacks through the bus pins
  of both instances were the same under both SDCs at each level, so the
  multicycles still reach every bus pin path, the input pins as endpoints
  included.
