Integration notes
=================

``cd_estimator`` is a flat hard block of 275.022 x 196.56 um with its signal
pins on the die's edges, on M4 and M5, and its supply pins on M9. The DSP
places two, one for each line port, and clocks both from its core clock. These
notes give what the DSP needs to place, clock, constrain and supply them, and
where the views fall short.

Views
-----

``make handoff`` writes every view of the release from its finished layout
into ``build/flow/handoff``, checks them and writes ``manifest.txt``, which
gives each view's hash, the commit, the layout run and the sign-off run that
judged the same DEF. Releases 1.0 and 1.1 are built from their own commits,
as the README says. ``make handoff LEVEL=cd_estimator_l2`` does the same for
the two-lane derivative, whose differences are in section Two-lane
derivative.

Release 1.2 is new base layers. The outline, the supply straps, each pin's
edge and layer and every port's function are those of release 1.1. What
changes is the following.

- The pins were placed again along their edges, so the DSP must route to
  release 1.2's positions, which its LEF gives. Against release 1.0's layout
  (rebuilt at commit a7c9547, ``6_final.def`` sha256 451029775244), on which
  release 1.1 is built, 256 of the 296 signal pins moved, by up to 40.3 um
  (``s_axi_araddr[0]``), and ``clk`` and ``rst_n`` changed places.
- ID[15:8] is the metal revision. It reads 0 in release 1.2, so ID still
  reads 0xCDE1_0004, and a metal-only change that alters function raises it.
- The views are new, since every cell was placed and routed again. Clock
  arrivals, port arcs and the figures below are release 1.2's.
- The layout holds 97 clusters of spare cells, which the netlist and GDS
  carry with their inputs tied low and their outputs open.

==========================  ====================================================================
view                        contents
==========================  ====================================================================
``cd_estimator.gds``        routed layout, cells as instances, SRAMs as empty cells
``cd_estimator.v``          routed netlist without fill, decap and tap cells
``cd_estimator.spef``       parasitics of the routed netlist, one set for every corner
``cd_estimator.lef``        abstract: pins, supply pins on M9, every metal blocked over the die
``cd_estimator_ss.lib``     timing model at SS, and the same for TT and FF
``cd_estimator_func.sdc``   the block's own constraints in functional mode, port delays resolved
``cd_estimator_shift.sdc``  the same in shift mode
``cd_estimator_clock.rpt``  clock arrival by sink group at SS, TT and FF
==========================  ====================================================================

Each Liberty view is written by a session that has only its corner loaded,
from the functional SDC without its ``set_driving_cell`` lines, so that no
view carries the slow corner's clock-to-output or a driver's delay in its
arcs. ``make handoff-check`` runs three checks, which ``make handoff`` runs
first:

- the LEF's pins, edges and layers against the routed DEF and the pin table of
  the Interface document, and the supply pins against the M9 straps;
- each Liberty view's clock-to-output, setup and hold arcs against the routed
  netlist with its SPEF at the same corner, with ideal clock and data edges at
  the ports and 10 fF on each output plus the view's pin capacitance, within
  8 ps, against the paths of every internal clock that captures or launches
  the port;
- a wrapper with two instances, read with the LEF and all three views into the
  layout tool and the timing tool, which must link, place both instances, time
  every endpoint and find an arc for every pin. In the layout tool a grid of
  the DSP's kind must land its vias on every M9 strap of both instances.

A level that must replace the four-lane block in the DSP, with no change to
the DSP's floorplan or grid, is held to the four-lane block's LEF by ``make
dropin-check``. It compares the level's LEF with
``build/flow/views/cd_estimator.lef``, which ``make layout-views`` and
``make signoff`` write at the four-lane level (``DROPIN_REFERENCE`` names
another file). Neither LEF is built by the check. It fails on any of
these, naming each:

- a changed size or origin;
- a signal pin that is missing or added, or whose direction or use changed;
- a pin shape that moved, or is missing or added, on its layer;
- a VDD or VSS strap that moved, or is missing or added, on its layer.

It also fails on a missing LEF and on any line of either LEF that it cannot
read. Blockages are not compared, since the LEF check above already holds
each level's blockages to its own layout. At the four-lane level the check
compares the LEF with itself and passes on 296 signal pins with 296 shapes
and 50 supply straps (25 on each net). ``make dropin-check-fails``
moves ``sample_valid`` by 1.08 um along the west edge, removes
``test_mode``, moves one VSS strap by 1.08 um and writes a polygon into
``clk``, each in a copy of the reference, and the check refuses each copy
with exactly one miss, or with the line it cannot read. The two-lane
derivative, which is not meant as a drop-in, is refused with 348 misses:
its macro name, its size, all 296 pin shapes and all 50 straps (48 moved,
two missing, since it has 24 on each net).

Placement
---------

The two instances may stand in any of the four orientations below, side by
side or apart. A rotated block is not allowed, because it would turn its M4
pins and M9 straps across their layers' direction.

===========  =============  ========  =========  ========  ===================  ===================
DEF          OpenROAD       sample    estimate   bus       ``clk`` corner       pin grid, x, y (nm)
===========  =============  ========  =========  ========  ===================  ===================
``N``        ``R0``         west      east       north     south edge, west     12, 12
``FN``       ``MY``         east      west       north     south edge, east     18, 12
``FS``       ``MX``         west      east       south     north edge, west     12, 36
``S``        ``R180``       east      west       south     north edge, east     18, 36
===========  =============  ========  =========  ========  ===================  ===================

Pin centres lie on a 48 nm grid, offset from the instance's origin as the
last column gives, so a mirrored instance is placed off the upright
instances' origin grid by the difference to keep its pins on the DSP's M4 and
M5 tracks.
The wrapper check places one instance ``R0`` and one ``MY`` and finds the
clock pin and the sample port on the edges above. The test and reset pins go
with ``clk``'s edge.

Pins
----

Positions are pin centres along the edge from the block's origin, upright,
in release 1.2's LEF (layout ``6_final.def`` sha256 18877eae67dc, that of runs
13 and 14, rebuilt at commit f28d6b0). An earlier version of this table gave
spans for the scan outputs, ``scan_en``, ``test_mode`` and the sample and
estimate ports that fit neither release 1.0's layout nor release 1.2's.

=======  =====  =========================================================  ==============
edge     layer  ports                                                      span (um)
=======  =====  =========================================================  ==============
south    M5     ``clk``, ``rst_n``                                         24.8 to 24.9
south    M5     ``scan_in``, one by each chain's first flop                26.9 to 270.8
south    M5     ``scan_out``, ``scan_en``                                  87.8 to 90.3
south    M5     ``test_mode``                                              151.9
west     M4     ``sample_valid``, ``sample_data``, ``sample_ready``        99.3 to 125.3
east     M4     ``estimate_data``, ``estimate_valid``, ``estimate_irq``    115.6 to 118.2
north    M5     ``s_axi_*``, ``axi_phase``                                 66.3 to 107.1
north    M9     ``VSS`` and ``VDD``, 25 straps each over the whole height  3.36 to 267.36
=======  =====  =========================================================  ==============

The ports' widths, directions and uses are those of the Interface document,
section Ports.

Clock
-----

``clk`` enters at the clock corner and reaches every sink through the
block's own tree. The bus slave's registers hang behind the divider's clock
gate. The DSP balances its tree so that each instance's ``clk`` pin leads the
DSP's own registers by the mean arrival at the block's core registers, the
first row of the figures. The port budgets count from that same mean, so with
the pin balanced this way each budget below is the DSP's share of the cycle.

Before its tree is built, the DSP times the blocks under an ideal clock, and
the timer then takes each block's insertion out of its arcs, as it does for
the DSP's own registers. A tree builder that reads the views' clock-tree
paths balances against them instead of the mean, which lies between them.

``axi_clk`` is not a port. The block divides ``clk`` by two and keeps in phase
with the DSP's 531.25 MHz bus clock through ``axi_phase``, which must be high
in the core cycle before each rising edge of the bus clock, so that the bus
edges of both fall on the same ``clk`` edges. A bus clock one core cycle off
sees every handshake on the wrong edge. The views time the bus pins against
``clk``, so the DSP gives paths between its bus clock and the blocks' bus
pins a two-cycle setup and a one-cycle hold multicycle, as the wrapper's SDC
does, with its own instance names for ``u_line0`` and ``u_line1``:

.. code-block:: tcl

   set bus_pins [get_pins {u_line0/s_axi_* u_line1/s_axi_*}]
   set_multicycle_path -setup 2 -end -from [get_clocks bus_clk] -through $bus_pins -to [get_clocks clk]
   set_multicycle_path -hold 1 -end -from [get_clocks bus_clk] -through $bus_pins -to [get_clocks clk]
   set_multicycle_path -setup 2 -start -from [get_clocks clk] -through $bus_pins -to [get_clocks bus_clk]
   set_multicycle_path -hold 1 -start -from [get_clocks clk] -through $bus_pins -to [get_clocks bus_clk]

No other path of the DSP may take them: the blocks sample and launch their
bus pins on bus edges alone, while a path of the DSP's own logic between the
two clocks keeps one core cycle.

No clock of the block is asynchronous to another, and the block has no
synchronizer.

Every bus output is launched by the bus clock alone from release 1.1. In
release 1.0 the READY outputs were also launched by the reset hold flop on
``clk``.

==========================================================  ============  =====================
ports                                                       1.1 and 1.2   release 1.0
==========================================================  ============  =====================
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``      ``axi_clk``   ``axi_clk``, ``clk``
``s_axi_bvalid``, ``s_axi_bresp``                           ``axi_clk``   ``axi_clk``
``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``          ``axi_clk``   ``axi_clk``
bus inputs but the unread address bits 1:0                  ``axi_clk``   ``axi_clk``
``rst_n`` (captured)                                        ``clk``,      ``clk``
                                                            ``axi_clk``
==========================================================  ============  =====================

Every arc of a view is given against ``clk``, the block's one clock pin, so
the DSP times these ports with the bus multicycles above, and ``rst_n`` as a
``clk`` input whose setup arc already holds the tighter of its two captures.

Resets
------

Both resets are synchronous and active low. The SRAMs keep their contents
through both, so the twiddle table survives a reset.

=================  ========  ===================================================================
reset              clock     what it does alone
=================  ========  ===================================================================
``rst_n``          ``clk``   One low sample is enough. The slave holds its READY outputs low from
                             the first bus edge at or after it, and one bus cycle later the core
                             resets for at least one bus cycle: capture, search, lanes and
                             registers return to their defaults, the record is cleared and the
                             estimate outputs go low.
``s_axi_aresetn``  bus       The slave drops a transaction in progress and returns to idle. A
                             search goes on, and the registers keep their values.
=================  ========  ===================================================================

Port budgets
------------

These are the functional SDC's delays outside the block, which the DSP must
meet from the mean clock arrival at the block's registers. Every input is
budgeted as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded by
10 fF. Minimum delays are 0.

===============================================  ======  ========  ==============
ports                                            edge    clock     budget (ps)
===============================================  ======  ========  ==============
``sample_valid``, ``sample_data``                west    ``clk``   380 in
``sample_ready``                                 west    ``clk``   380 out
``estimate_*``                                   east    ``clk``   470 out
``s_axi_*``                                      north   bus       850 in and out
``axi_phase``, ``rst_n``                         north,  ``clk``   470 in
                                                 south
``test_mode``, ``scan_en``, ``scan_in``          south   ``clk``   470 in
``scan_out``                                     south   ``clk``   470 out
every port in shift mode (10 ns clock)                   ``clk``   3,000 in and out
===============================================  ======  ========  ==============

The budget of 850 ps on the bus is out of the bus clock's 1,882 ps.

Supply
------

``VDD`` and ``VSS`` are 25 straps each on M9, 1.6 um wide at a 10.8 um pitch
and alternating, from 2.151 um to 194.409 um in y. They sit on a mesh of M8
and M9 over M7 to M5 straps and the M1 and M2 rails. The LEF blocks M9 over
the whole die with the pins inside the blockage. The DSP lands vias from its
Pad straps on the pins, and its own M9 straps stop at the block's edge. The
wrapper check built such a grid, with Pad straps 2 um wide at a 12 um pitch
across both instances, and every strap of both got its vias. Without the M9
blockage the DSP's M9 straps crossed the block.

The static drop in the figures was found with every M9 strap held at the
ideal supply, so the DSP's grid from its bumps to the straps takes what is
left of the 3% limit on each rail, and must reach every strap. The power is
that of the sign-off's workload at TT, with the SRAMs' power from the
specification's estimates.

Figures
-------

The figures are release 1.2's. Rows marked sign-off come from run 13 of the
runs table, the whole sign-off of release 1.2 from a clean checkout, which
gave SIGNOFF PASS. Rows marked hand-off come from the views that ``make
handoff`` wrote from the same layout (the manifest matches its DEF to that
sign-off) and from their checks.

==================================================  ==============  ==============  ==============  ==========
figure                                              SS              TT              FF              source
==================================================  ==============  ==============  ==============  ==========
mean arrival at the core registers, balance to it   288.8 ps        223.9 ps        189.3 ps        hand-off
mean arrival at the bus registers                   266.8 ps        205.4 ps        172.3 ps        hand-off
insertion to core sinks with SRAMs, min to max      237.5 to 310.1  176.2 to 240.5  141.3 to 205.9  hand-off
insertion to bus sinks, min to max                  266.3 to 268.3  203.8 to 206.6  169.9 to 173.6  hand-off
skew over core sinks with SRAMs                     72.6 ps         64.3 ps         64.6 ps         hand-off
views' clock-tree path, min and max (rise, 0 slew)  223.4, 305.8    167.1, 238.8    134.6, 205.3    hand-off
view against layout, clock-to-output                0.94 ps         0.50 ps         0.48 ps         hand-off
view against layout, setup and hold at the inputs   0.51 ps         0.51 ps         0.51 ps         hand-off
mean arrival at port registers, clk and axi_clk     289.4, 272.5    224.7, 210.3    190.2, 176.5    sign-off
worst setup and hold slack inside the block         +35.6, +40.1    +283.2, +29.0   +331.5, +20.1   sign-off
worst setup and hold slack with the ports           +35.6, +28.0    +226.7, +18.9   +270.3, +12.1   sign-off
==================================================  ==============  ==============  ==============  ==========

=================================================  ==================================  ==========================
figure                                             value                               source
=================================================  ==================================  ==========================
power on the workload at TT                        161.2 mW (39.4 uJ in 244.4 us)      sign-off, run 13
of which SRAMs, estimate                           143.7 mW                            sign-off, run 13
registers, logic, clock tree                       6.3, 7.2, 4.0 mW                    sign-off, run 13
leakage                                            2.4 mW                              sign-off, run 13
static drop, ``VDD``                               2.24% (15.7 mV), at TW0             sign-off, run 13
static drop, ``VSS``                               1.71% (11.9 mV), at TW1             sign-off, run 13
left for the DSP's grid, ``VDD`` and ``VSS``       0.76% and 1.29% of the 3%           from the two above
=================================================  ==================================  ==========================

The sign-off's mean arrivals are its own, on its own extraction and over the
registers that ports reach, and the clock report's come from the layout
tool's SPEF over every register. On ``clk`` they agree within 1 ps at every
corner. On ``axi_clk`` the sign-off reads the bus registers 4 to 6 ps later,
and we did not trace which extraction of the divider's branch differs.

Flat timing of the wrapper's two instances (``make flat-timing``, record
"Flat timing of the DSP's two instances" in the runs, repeated on release
1.2's views and on release 1.3's) gives the same slack inside each block as
the block alone in the same tool, to 0.1 ps, in functional and in shift
mode: setup +29.9 ps at SS, hold +40.7, +29.3 and +20.7 ps at SS, TT and FF.
Against the sign-off figures above that is -5.7 ps of setup and +0.6, +0.3
and +0.6 ps of hold, which the block alone shows too and which come from
the two extractions. Only port paths lose slack flat, about 1 ps of hold at
FF from the inputs that the wrapper drives into both blocks from one
buffer. With ``LEVEL=cd_estimator_l2`` the same target times two
derivatives against the derivative's sign-off (section Two-lane
derivative). In shift mode the timer needs the clock gates' output arcs
without their conditions, or it clocks no register behind a gate while
``scan_en`` is held at 1; the check reads such a copy of the kit's
sequential libraries, made at run time.

Caveats of the views
--------------------

- The SRAMs have a typical view only, which serves every corner, with twice
  the cells' derate. Every figure that rests on their timing or power is an
  estimate.
- One set of extraction rules serves every corner, so the SPEF and every view
  have the same wire capacitance at SS, TT and FF.
- The views are of functional mode: ``test_mode`` and ``scan_en`` are held at
  0 while they are written, so those two pins have no arc, and shift mode is
  timed flat with the shift SDC (the netlist and SPEF of each instance read
  with ``read_spef -path``).
- From release 1.1 the constraints have no path exception. Release 1.0's functional
  SDC has two multicycle paths from the reset hold flop into the bus domain,
  which reach the READY outputs as well as the slave's registers, and the
  views leave them out. An earlier version of these notes said that they
  reach no port, which was wrong.
- Clock-to-output arcs are nominal, and the DSP's cell derates apply to them as
  to its own cells. Setup and hold arcs already carry the block's derates, and
  the timer applies no derate to checks.
- ``rst_n`` is captured by both clocks from release 1.1, by the request and
  the core reset flops on ``clk`` and by the hold flop on the bus tree. The
  view's setup and hold arcs take the tighter capture of each, and the
  hand-off check compares both arcs with both captures.
- Release 1.0's views give the early clock-to-output of ``s_axi_arready``,
  ``s_axi_awready`` and ``s_axi_wready`` up to 82 ps late at SS, 54 at TT and
  38 at FF, because they keep only the arcs that ``clk`` launches for an
  output that both clocks launch. Their hold at the DSP is optimistic by that
  much. The hand-off check lists this for release 1.0 alone. Releases 1.1
  and 1.2 have no deviation listed, and every arc of release 1.2's views lies
  within 0.94 ps of the layout (1.04 ps in release 1.1). Earlier versions of
  these notes gave 112, 80 and 62 ps, which no report of the check supports.
- The scan ports' arcs had been reported as straying by up to 77 ps. The
  cause lay in the hand-off check, which cut the capture clock path at the
  first bracket of a register's name and read outputs without the view's pin
  capacitance. Both are mended, and the scan ports' arcs lie within 0.5 ps in
  every release.

Two-lane derivative
-------------------

``cd_estimator_l2`` has two butterfly lanes in place of four, so every pass
takes twice as long (Specification, section Schedule). Its ports, clocks,
modes, resets, port budgets, pin edges and layers, allowed orientations,
bus multicycles and the wrapper's SDC are those of ``cd_estimator``, and the
notes above hold for it except where this section differs. ``make handoff
LEVEL=cd_estimator_l2`` writes its views into
``build/cd_estimator_l2/flow/handoff`` and runs the same checks, with a
Liberty deviation list of its own, which is empty.

The derivative is signed off in release 1.3 (run 17 from a clean checkout,
and the release run). The figures here come from its hand-off views, which
``make handoff LEVEL=cd_estimator_l2`` writes from the signed-off layout
(``6_final.def`` sha256 ea0f48c55a00, built at four threads), and from its
sign-off.

=====================  =====================================  =====================================
item                   ``cd_estimator``                       ``cd_estimator_l2``
=====================  =====================================  =====================================
ID at 0x000            0xCDE1_0004                            0xCDE1_0002
SRAMs                  17, CAP0 to CAP4, WS0 to WS7,          15, without TW2 and TW3
                       TW0 to TW3
die                    275.022 x 196.56 um                    258.12 x 184.41 um
M9 supply straps       25 of each net, x 3.36 to 267.36 um,   24 of each net, x 3.36 to 256.56 um,
                       y 2.151 to 194.409 um                  y 2.151 to 182.259 um
spare clusters         97                                     124
views                  ``cd_estimator.*``, libraries          ``cd_estimator_l2.*``, libraries
                       ``cd_estimator_ss`` to ``_ff``         ``cd_estimator_l2_ss`` to ``_ff``
=====================  =====================================  =====================================

ID[7:0] is the lane count, so software tells the two blocks apart by it. The
straps keep the four-lane width, pitch and order.

The pins were placed for the derivative's own floorplan, so only their
edges and layers carry over. Positions are pin centres along the edge from
the block's origin, upright, in the derivative's LEF. Here ``test_mode``
lies west of ``scan_out`` and ``scan_en``.

=======  =====  =========================================================  ==============
edge     layer  ports                                                      span (um)
=======  =====  =========================================================  ==============
south    M5     ``clk``, ``rst_n``                                         20.5 to 20.6
south    M5     ``scan_in``, one by each chain's first flop                22.7 to 253.9
south    M5     ``test_mode``                                              119.8
south    M5     ``scan_out``, ``scan_en``                                  176.4 to 194.3
west     M4     ``sample_valid``, ``sample_data``, ``sample_ready``        88.4 to 102.8
east     M4     ``estimate_data``, ``estimate_valid``, ``estimate_irq``    72.3 to 112.1
north    M5     ``s_axi_*``, ``axi_phase``                                 62.1 to 102.7
north    M9     ``VSS`` and ``VDD``, 24 straps each over the whole height  3.36 to 256.56
=======  =====  =========================================================  ==============

Pin centres lie on the same 48 nm grid, 12 nm from the upright origin in x
and y. The die is 24 nm over a multiple of 48 nm wide and 42 nm over one
high, so the offsets are 12, 12 nm for ``N`` and ``FN`` and 12, 30 nm for
``FS`` and ``S``. A mirrored ``MY`` instance then needs no shift in x
against an upright one.

The wrapper check placed two derivatives ``R0`` and ``MY``, found ``clk``
at the south edge's west and east end and the sample port on the west and
east edge, gave 580 of the 592 block pins an arc (all but ``test_mode``,
``scan_en`` and the byte-address bits), and landed the DSP's grid on all 96
M9 straps of both instances.

==================================================  ==============  ==============  ==============  ===========
figure                                              SS              TT              FF              source
==================================================  ==============  ==============  ==============  ===========
mean arrival at the core registers, balance to it   315.0 ps        241.7 ps        201.8 ps        hand-off
mean arrival at the bus registers                   298.5 ps        229.7 ps        193.4 ps        hand-off
insertion to core sinks with SRAMs, min to max      271.8 to 333.5  208.5 to 257.0  168.7 to 215.4  hand-off
insertion to bus sinks, min to max                  297.0 to 300.0  227.0 to 231.2  188.9 to 194.8  hand-off
skew over core sinks with SRAMs                     61.7 ps         48.5 ps         46.7 ps         hand-off
views' clock-tree path, min and max (rise, 0 slew)  258.1, 330.2    199.4, 255.5    162.0, 214.6    hand-off
view against layout, clock-to-output                1.14 ps         0.48 ps         0.49 ps         hand-off
view against layout, setup and hold at the inputs   0.53 ps         0.54 ps         0.49 ps         hand-off
worst setup and hold slack, functional mode         +34.9, +41.9    +231.9, +26.6   +285.4, +14.9   sign-off
worst hold slack, shift mode                        +42.0           +27.4           +14.7           sign-off
==================================================  ==============  ==============  ==============  ===========

The clock report counts 4,302 core registers and 100 bus registers. The
mean arrival is 26 ps later at SS than in the four-lane block, on a smaller
die, and the latest core sink leaves 16.5 ps to the 350 ps insertion limit
where the four-lane block leaves 39.9 ps. Its latest sinks hang on lane
0's gate branch, 47.4 ps wide, because the gate copies that serve over
about 27 registers get a second tree level (record "Two-lane derivative:
closure and sign-off", section "Latest clock sinks"). The slack
rests on the SRAMs' typical view, so it is an estimate, and it is the worst
over every endpoint, port paths included.

Its sign-off gave 144.2 mW on the workload at TT (four lanes: 161.2 mW)
and a static drop of 1.53% on VDD and 1.29% on VSS, both with the macros'
estimated power, which leaves 1.47% of the 3% limit to the DSP's grid on
VDD. DRC was clean on the deck's draw of 99 of the die's 494 windows, and
LVS passed with the SRAMs taken as their LEF pins. Flat timing of two
derivatives (``make flat-timing LEVEL=cd_estimator_l2`` on release 1.3's
views) equals the derivative alone to 0.1 ps inside each block, in both
modes: setup +25.6 ps at SS (9.3 ps under sign-off, from the two
extractions, as the block alone shows), hold +42.5, +27.8 and +20.6 ps at
SS, TT and FF. Every caveat of the views above applies.

34 GBd grade
------------

``cd_estimator_34g`` is the four-lane block for a DSP that clocks its core
at 885 ps, 34/32 faster. The DSP instantiates the same module
``cd_estimator``, with the same ports, registers, ID (0xCDE1_0004, raised
to 0xCDE1_0104 by a metal revision), SRAMs and cycle counts, on the same
die. The grades are told apart by the DSP's own part number. ``make handoff
LEVEL=cd_estimator_34g`` writes its views into
``build/cd_estimator_34g/flow/handoff`` under the four-lane block's names
(``cd_estimator.*``, libraries ``cd_estimator_ss`` to ``_ff``) and runs the
same checks, with a Liberty deviation list of its own, which is empty.

The LEF is release 1.2's: ``make dropin-check LEVEL=cd_estimator_34g``
compares the two abstracts and finds the same outline, the same 296 signal
pins with one shape each, and the same 50 M9 straps. The pins were placed
from a table of release 1.2's finished pins, so the section Pins above
holds for the grade, and the DSP keeps its floorplan and its routes to the
block. Nothing on the DSP's side moves. What changes is the timing it must
meet and the supply it must deliver.

Port budgets keep each neighbour's share of the shorter period, rounded up
to the next picosecond (Specification, section 34 GBd speed grade):

===============================================  ========  ==============  ==============
ports                                            clock     four-lane (ps)  grade (ps)
===============================================  ========  ==============  ==============
``sample_valid``, ``sample_data`` in,            ``clk``   380             358
``sample_ready`` out
``estimate_*``, ``axi_phase``, ``rst_n``,        ``clk``   470             443
``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``
``s_axi_*``, in and out                          bus       850 of 1,882    800 of 1,770
every port in shift mode (10 ns clock)           ``clk``   3,000           3,000
===============================================  ========  ==============  ==============

The grade is signed off by run 27 of the runs table (``make signoff
LEVEL=cd_estimator_34g SIGNOFF_RECORD=--record`` from a clean checkout,
SIGNOFF PASS). The figures here come from that sign-off and from the views
that ``make handoff LEVEL=cd_estimator_34g`` wrote from the same layout
(``6_final.def`` sha256 a6722f7ef2a7, built at four threads).

==================================================  ==============  ==============  ==============  ===========
figure                                              SS              TT              FF              source
==================================================  ==============  ==============  ==============  ===========
mean arrival at the core registers, balance to it   301.9 ps        232.4 ps        194.8 ps        hand-off
mean arrival at the bus registers                   302.3 ps        228.8 ps        188.2 ps        hand-off
insertion to core sinks with SRAMs, min to max      257.1 to 323.7  190.5 to 253.9  152.2 to 216.5  hand-off
insertion to bus sinks, at most                     304.2 ps        230.8 ps        191.7 ps        hand-off
skew over core sinks with SRAMs                     66.7 ps         63.4 ps         64.3 ps         hand-off
view against layout, worst arc                      0.85 ps         0.54 ps         0.50 ps         hand-off
worst setup and hold slack inside the block         +31.5, +43.3    +265.1, +28.7   +327.3, +19.8   sign-off
worst setup and hold slack, functional mode         +31.5, +43.3    +215.7, +28.7   +252.7, +19.8   sign-off
worst hold slack, shift mode                        +43.3           +28.7           +19.8           sign-off
==================================================  ==============  ==============  ==============  ===========

The mean arrival at SS is 13 ps later than in release 1.2, since the
grade's gate copies are smaller and more numerous, so the DSP balances
its clock pin against 301.9 ps. Every Liberty arc of the views lies
within 0.85 ps of the layout, and the check refused the FF view read at
SS with 985 misses.

=================================================  ==================================  ==========================
figure                                             value                               source
=================================================  ==================================  ==========================
power on the workload at TT                        172.0 mW                            sign-off, run 27
of which SRAMs, estimate                           152.6 mW                            sign-off, run 27
registers, logic, clock tree                       6.9, 7.8, 4.8 mW                    sign-off, run 27
leakage                                            2.4 mW                              sign-off, run 27
static drop, ``VDD``                               2.38% (16.7 mV)                     sign-off, run 27
static drop, ``VSS``                               1.81% (12.7 mV)                     sign-off, run 27
current into the block, each rail                  245.8 mA over 25 M9 straps          ``make strap-current``
current per M9 strap                               1.4 to 21.0 mA (VDD), 0.1 to 27.0   ``make strap-current``
                                                   mA (VSS), 9.8 mA on average
left for the DSP's grid, ``VDD`` and ``VSS``       0.62% and 1.19% of the 3%           from the drops above
=================================================  ==================================  ==========================

The SRAMs' power is the grade's estimate of 6.38 and 3.72 mW for an
active macro (6.0 and 3.5 mW scaled by 941/885), so the power, the
currents and the drops are estimates. The drop was found with every M9
strap held at the ideal supply, as for the four-lane block, so the DSP's
grid from its bumps to the straps must keep within 0.62% on ``VDD``, 0.14
points less than release 1.2 left it, and must deliver up to 21 mA through
a ``VDD`` strap and 27 mA through a ``VSS`` strap. The straps that carry
most lie over the working stores and the twiddle tables (x of 114 to 245
um), whose estimated power is most of the block's.

Flat timing of two grades in the wrapper (``make flat-timing
LEVEL=cd_estimator_34g``) reads the two-instance SDC at the grade's
periods and budgets, and equals the grade alone to 0.1 ps inside each
block, in both modes: setup +28.9 ps at SS (2.6 ps under sign-off, from
the two extractions), hold +45.2, +29.6 and +20.4 ps at SS, TT and FF.
Every caveat of the views above applies.


Power of release 1.5
--------------------

Release 1.5 gates each SRAM's clock with its chip enable and stops the
register groups that hold their state while the block waits
(Specification, section Clock gating). The ports, pins, straps, outline,
function, registers, ID and cycle counts are those of the previous release
of each level, and the LEF of each is compared with that release's by
``make dropin-check``. The block now draws two clearly different currents:
a small one while it waits, and the search's while it works. The step
between them comes when software starts a capture or a search.

The workload figure is sign-off's, over its whole workload at TT with the
specification's SRAM estimates (6.0 and 3.5 mW an active macro, 6.38 and
3.72 mW at the grade's 885 ps) added to every macro. The idle and search figures are the project's own (``make
idle-power`` and ``make search-power``, Verification, section Power
checks): 10,000 core cycles after ``estimate_valid`` falls, with the bus
clock running and no transfer, and 10,000 cycles of the search alone, on
the finished netlist with its TT parasitics. They count each SRAM at its
kit view only, clock pin and leakage, so the search figure adds the
specification's estimates of the active macros. Every SRAM figure rests on
a typical-only view or on those estimates, so every total is an estimate.
The current is the power at the 0.7 V of TT.

=================================================  ======================  ======================  ======================
figure, run 31                                     ``cd_estimator``        ``cd_estimator_l2``     ``cd_estimator_34g``
=================================================  ======================  ======================  ======================
workload power at TT (sign-off, ``power_mw``)      125.2 mW                108.9 mW                133.4 mW
of it SRAM clock pins, kit view                    13.9 mW                 8.6 mW                  14.8 mW
of it SRAM estimates                               92.0 mW                 85.0 mW                 97.8 mW
idle power at TT                                   3.89 mW                 3.13 mW                 4.11 mW
of it leakage, cells and SRAMs                     0.11, 2.19 mW           0.08, 1.93 mW           0.16, 2.19 mW
of it the running tree                             1.50 mW                 1.02 mW                 1.65 mW
of it the bus domain                               0.07 mW                 0.07 mW                 0.07 mW
search alone, kit view                             35.8 mW                 22.8 mW                 38.1 mW
search alone, with the SRAM estimates              127.8 mW                107.7 mW                135.9 mW
step when a search starts, one block               123.9 mW                104.6 mW                131.8 mW
                                                   (177 mA)                (149 mA)                (188 mA)
step when both blocks start together               247.8 mW                209.2 mW                263.7 mW
                                                   (354 mA)                (299 mA)                (377 mA)
current into the block on the workload, each rail  178.8 mA                155.5 mA                190.6 mA
current per M9 strap, ``VDD``                      0.9 to 17.9 mA          0.0 to 14.0 mA          1.3 to 17.9 mA
current per M9 strap, ``VSS``                      0.1 to 23.1 mA          0.1 to 17.7 mA          0.1 to 23.1 mA
static drop, ``VDD`` and ``VSS``                   1.87%, 1.42%            1.36%, 1.11%            1.98%, 1.50%
left for the DSP's grid, ``VDD`` and ``VSS``       1.13%, 1.58%            1.64%, 1.89%            1.02%, 1.50%
=================================================  ======================  ======================  ======================

The step assumes that a search starts from idle and that the capture that
precedes it draws no more than the search. The workload's average lies
below the search's level, since it includes twiddle loading and read-back,
so a supply sized from it would be short. Both blocks of the DSP can start
in the same cycle, and the DSP's grid must carry the two-block step.

The static drop was found with every M9 strap held at the ideal supply, as
for the earlier releases, so the DSP's grid from its bumps to the straps
takes what is left of the 3% on each rail. The drop fell with the power
(release 1.2 left the DSP 0.76% on ``VDD``), and the straps that carry
most still lie over the working stores and the twiddle tables.

The views of release 1.5 were written by ``make handoff`` in run 32 from
each level's released layout, one corner a session, and checked there:
296 LEF pins with no miss, 1,156 Liberty arcs a corner within 8 ps of the
layout (the worst within 1.13 ps at four lanes, 1.09 ps at two and 1.12 ps
in the grade), no deviation listed, and the FF view read at SS refused.
Each LEF equals its previous release's. In shift mode the SRAM clock gates
stay shut, so the SRAMs' pins have no clock in the shift views and in flat
timing of that mode.


34 GBd grade, release 1.6
-------------------------

Release 1.6 lays the grade out again from its release 1.5 netlist, with a
clock tree designed for margin (``runs/34g_margins.rst``). The module,
ports, pins, straps, outline, function, registers, ID and cycle counts do
not change, and the four-lane block and the derivative keep release 1.5's
layouts, so the notes above stand for them. ``make dropin-check
LEVEL=cd_estimator_34g`` with ``DROPIN_REFERENCE`` set to release 1.5's
grade LEF (rebuilt at commit 3fe5f74) finds the same outline, the same 296
signal pins with one shape each and the same 50 straps on two supplies,
so the LEF is still release 1.2's.

The figures below come from run 37, which repeated the grade's record run
34 at commit b956ab1 in a clean clone after a machine restart had emptied
the build disk, and gave the same netlist (343fae8402ed), DEF
(e47348958f6f) and sign-off figures. In that clone, after the sign-off,
``make handoff handoff-fails``, ``sram-edges``, ``idle-power``,
``search-power``, ``power-split``, ``strap-current``, ``dropin-check``,
``flat-timing`` and ``flat-timing-fails``, each with
``LEVEL=cd_estimator_34g``, all ended with exit 0. Every SRAM figure rests
on the kit's typical-only view or on the specification's estimates, so
every power, current and drop below is an estimate.

==================================================  ==============  ==============  ==============  ===========
figure                                              SS              TT              FF              source
==================================================  ==============  ==============  ==============  ===========
mean arrival at the core registers, balance to it   315.6 ps        242.7 ps        203.2 ps        hand-off
mean arrival at the bus registers                   318.6 ps        241.2 ps        198.8 ps        hand-off
insertion to core sinks with SRAMs, min to max      296.6 to 332.0  219.4 to 254.0  175.4 to 218.2  hand-off
insertion to bus sinks, at most                     324.0 ps        247.4 ps        205.5 ps        hand-off
skew over core sinks with SRAMs                     35.4 ps         34.6 ps         42.8 ps         hand-off
view against layout, worst arc                      0.85 ps         0.53 ps         0.46 ps         hand-off
worst setup and hold slack, functional mode         +21.3, +43.0    +219.9, +28.8   +260.1, +17.6   sign-off
worst hold slack, shift mode                        +43.0           +28.8           +18.4           sign-off
==================================================  ==============  ==============  ==============  ===========

The DSP balances its ``clk`` pin against 315.6 ps at SS, 13.7 ps later
than against release 1.4's grade (301.9 ps), since the tree now pads the
early gate copies up towards the late ones (``runs/34g_margins.rst``). Every
Liberty arc of the views lies within 0.85 ps of the layout (1,156 arcs a
corner, no miss at 8 ps, no deviation listed), the FF view read at SS was
refused with 967 misses, and the DSP's grid landed on all 100 M9 straps of
the two instances in the wrapper.

=================================================  ======================  ======================
figure                                             release 1.6             release 1.5 (run 31)
=================================================  ======================  ======================
workload power at TT (sign-off, ``power_mw``)      133.7 mW                133.4 mW
of it SRAM clock pins, kit view                    14.8 mW                 14.8 mW
of it SRAM estimates                               97.8 mW                 97.8 mW
of it registers, logic, clock tree                 5.7, 7.4, 4.7 mW        --
idle power at TT                                   4.34 mW                 4.11 mW
of it leakage, cells and SRAMs                     0.15, 2.19 mW           0.16, 2.19 mW
of it the running tree                             1.90 mW                 1.65 mW
of it the bus domain                               0.07 mW                 0.07 mW
search alone, kit view                             38.4 mW                 38.1 mW
search alone, with the SRAM estimates              136.2 mW                135.9 mW
step when a search starts, one block               131.9 mW (188 mA)       131.8 mW (188 mA)
step when both blocks start together               263.7 mW (377 mA)       263.7 mW (377 mA)
current into the block on the workload, each rail  191.0 mA                190.6 mA
current per M9 strap, ``VDD``                      1.3 to 17.9 mA          1.3 to 17.9 mA
current per M9 strap, ``VSS``                      0.1 to 23.0 mA          0.1 to 23.1 mA
static drop, ``VDD`` and ``VSS``                   1.98%, 1.93%            1.98%, 1.50%
left for the DSP's grid, ``VDD`` and ``VSS``       1.02%, 1.07%            1.02%, 1.50%
SRAM clock edges without chip enable               0 of 1,265,152 enabled  0
=================================================  ======================  ======================

The figures are taken as in section Power of release 1.5: the workload
power is sign-off's with the SRAM estimates (6.38 and 3.72 mW an active
macro at 885 ps), the idle and search figures the project's own at TT on
the finished netlist, the search figure with the estimates of the 17
active macros added (97.8 mW), the step the search's figure less the idle
one, and the currents at the 0.7 V of TT. The running tree while the block
waits draws 0.25 mW more than release 1.5's; the new tree has more pads
above the idle gates, but the split was not measured pad by pad. The ``VSS`` drop rose by 0.43 points, and the
DSP's grid now has 1.07% of the 3% on ``VSS``, close to the 1.02% on
``VDD``; the worst point was not traced. The straps that carry most still
lie over the working stores and the twiddle tables (x of 111 to 243 um,
12 to 23 mA on ``VSS``). The SRAM edge count gave 133 edges with an
unknown chip enable at the start of the run, which it does not judge, and
no edge without one.

Flat timing of two grades in the wrapper (``make flat-timing
LEVEL=cd_estimator_34g`` on these views) equals the grade alone to 0.0 ps
inside each block in both modes, with every endpoint constrained: setup
+14.2 ps at SS in functional mode (7.1 ps under run 37's sign-off, from
the two extractions), hold +44.4, +29.4 and +18.5 ps at SS, TT and FF.
The check's column headed sign-off still quotes release 1.4's grade
figures (+31.5 ps setup at SS, set in ``flow/handoff.mk``), not run 37's;
that column is only printed, the check compares the blocks with the block
alone, and the figure is listed as open. ``make flat-timing-fails`` failed
on each of its bad inputs. Every caveat of the views above applies.
