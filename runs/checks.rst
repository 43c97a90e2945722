Project checks
==============

The sign-off command does not trace scan chains, does not simulate the
reset from unknown values, and has no limit on hold buffers or on the SLVT
share. We measure these four with the scripts in ``checks/``, run by
``make checks`` on the latest stage of the layout in ``build/flow``
(``4_place`` for the figures below). Each input can be given on the command
line (``CHECK_NETLIST``, ``CHECK_DEF``, ``CHECK_TREE_DEF``, ``CHECK_PLACED``,
``CHECK_CHAINS``, ``CHECK_RTL``). ``make checks-fail`` runs every check on a
damaged input and passes only when each one fails with the message that
names the damage. The simulator's command lines are in the tools' make
include for the checks, and the simulations use two threads.

=================  ==================================  ===============  ==================
check              input                               limit            result at 4_place
=================  ==================================  ===============  ==================
scan shift         ``4_place.v``, ``scan_chains.txt``  every bit        16 of 16 chains pass
reset, RTL         ``design.json`` sources             nothing unknown  3,138 checks pass
reset, netlist     ``4_place.v``                       nothing unknown  3,080 checks pass
hold-buffer area   DEF after the tree                  10% of cells     not run, no tree yet
SLVT share         ``4_place.def``                     35% of cells     10.6%
=================  ==================================  ===============  ==================

Every run takes a few seconds.

Scan shift
----------

The bench holds shift mode (``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1,
``clk`` at 10 ns, no timing) and drives a pseudo-random bit into each
``scan_in`` every cycle. The SRAMs use the models in ``tb/models``, and the
standard cells the kit's behavioural models, which cover the RVT cells only.
The three flavors share their logic, so the script simulates a copy of the
netlist in ``build/checks`` in which every cell is named by its RVT twin.

Before the run the script reads the chain list and requires all 16 chains,
and it requires the chains' lengths to add up to the netlist's scan flops
(5,722). Each chain's output must then equal its input delayed by the
chain's length, inverted when the length is odd, because every SDFH stage
drives only QN. The simulation starts from X, so the output is unknown for
the first length less one cycles, and from then on 129 or 130 bits of each
chain are compared.

::

    scan shift: build/flow/4_place.v, 5722 flops, 486 cycles
    chain  length  inverted  bits  result
        0     358  no         129  ok
       ...
       15     357  yes        130  ok
    scan shift: all 16 chains pass

``checks/break_chain.py`` writes a netlist copy in which the first flop of
chain 3 takes its SI from ``scan_in[4]``. The check then fails on that chain
alone:

::

    scan shift: 1 of 16 chains fail: chain 3 (output known from cycle 357 but follows no delay of scan_in[3])

Four-state reset
----------------

The reset bench starts from X with ``rst_n`` and ``s_axi_aresetn`` low for
10 core cycles, and ``axi_phase`` high every other cycle from the start, so
that the divider's phase flop is known after the first edge. It then
requires, at every cycle, known values on ``sample_ready``,
``estimate_valid``, ``estimate_irq``, ``estimate_data``, the three READY
outputs, BVALID, BRESP, RVALID and RRESP. It reads every register that has a
reset value in the interface specification (Registers), from ID to
MEM_ADDRESS, and requires that value with OKAY. It writes IRQ_STATUS and
reads STATUS again. Before the first edge at least one of the control outputs
must be unknown, so a simulator that starts from zeros fails the check rather
than passing it without meaning.

On the RTL the bench also reaches inside the design. It checks the core
reset and bus hold, the busy and done flags of capture, search and transform,
every SRAM chip and write enable, the sequencer's state and the control
flops behind the clock gates (the capture counter and write index, the
twiddle staging word and data, the cost pipeline's valid and last flags).
A netlist has other names for these, so there it is judged at its outputs
and through the register reads.

Two copies of the RTL with one reset removed, written to
``build/checks/fails``, make the check fail:

==============================================  =====================================================
reset removed                                   first failures
==============================================  =====================================================
``accepting`` in ``capture``                    ``capture_busy`` and ``sample_ready`` unknown, STATUS
                                                reads ``0000000X`` (276 of 3,138 checks)
``staged_word`` in ``register_file`` (gated)    ``u_register_file.staged_word`` unknown (2 checks)
==============================================  =====================================================

The second case is seen only through the probe, because an unknown staging
word has no effect until a twiddle write. Datapath flops without a reset
(lane pipelines, the read pipeline of the register file) are not checked,
and are known to stay unknown until they are first loaded.

Hold-buffer area
----------------

The check compares a DEF after the clock tree with the placed DEF. A cell
is counted as a hold buffer when it is absent from the placed DEF, is a
buffer or delay cell (BUF or HB master), has no pin on a net marked as a
clock, and carries the hold repair's name (``hold`` and a number). Delay
cells count under any name, because only hold repair uses them. New cells
on clock nets or named ``clkbuf`` and the like are the tree's, and new
buffers with the names of the setup and design repairs (``rebuffer``,
``load_slew``, ``split`` and so on) are left out. A new buffer with any other
name stops the check, so that a change in the tool's naming can not hide
hold buffers. The standard-cell area is that of every LEF class ``CORE``
cell, tie cells included, without fill, decap, tap cells or SRAMs. The check
fails above 10%.

No ``5_cts.def`` exists yet. To try the rule, we built a clock tree and
repaired hold on a scratch copy of ``4_place`` in ``build/checks``. The count
below equals the number of hold buffers that the repair reported. The
scan and reset checks pass on that netlist too, with the tree and the hold
buffers in a zero-delay simulation.

================  =======  ============
new cells         count    area (um2)
================  =======  ============
hold buffers      2,269    205.04
clock tree        465      78.79
standard cells    46,086   6,546.41
hold share                 3.13%
================  =======  ============

The bad input is a pair of small DEFs in ``tests/cases/checks``, in which
three hold buffers come to 17.4% of the cells' area.

SLVT share
----------

The share counts instances whose master ends in ``_ASAP7_75t_SL`` over all
standard cells, without fill, decap and tap cells, in a DEF or a netlist.

=============  =======  =====  =====  =====
input          cells    LVT    RVT    SLVT
=============  =======  =====  =====  =====
``1_synth.v``  39,792   25.0%  59.8%  15.1%
``4_place``    43,352   33.3%  56.2%  10.6%
=============  =======  =====  =====  =====

The bad input is a copy of the netlist with every RVT cell made SLVT (66.7%).

Spare cells
-----------

Release 1.2 adds clusters of spare cells for metal-only fixes. The check
``checks/spare_check.py`` takes the spare settings from ``flow/config.tcl``
(``spare_prefix``, the recipe ``spare_cluster``, ``spare_tie``,
``spare_tie_fanout``, ``spare_reach`` and ``spare_clusters``, with
``macro_halo`` and ``south_corridor``), and reads the DEF, the LEFs, the
netlist written with the DEF and the chain list. ``make check-spares`` runs
it on ``6_final``, and CI runs it on ``4_place`` (``make ci-spares``).
``SPARES_DEF``, ``SPARES_NETLIST``, ``SPARES_CHAINS`` and
``SPARES_SETTINGS`` point it at other files. It requires:

- clusters 0 to ``spare_clusters`` less one, each with every kind of the
  recipe at its master and count and ``ceil(inputs / spare_tie_fanout)`` tie
  cells (25 inputs and two tie cells with the present recipe), and no other
  instance that starts with the prefix;
- every input of a spare, the flops' D and CLK included, on a net driven by
  the L pin of a tie cell of the same cluster, so never open, on a rail or on
  another cluster's tie net;
- every tie cell driving ``spare_<N>_zero_<i>``, whose loads are at most
  ``spare_tie_fanout`` inputs of its own cluster's spares;
- no load on any spare output;
- no spare flop at either end of a chain in the chain list, and the
  netlist's spares equal to the DEF's, master and nets alike, with no
  ``assign`` on a spare net;
- every spare inside the core and clear of the macros' keep-outs, of every
  placement blockage of the DEF, hard or soft, and of the south and north
  corridors (``south_corridor`` from the core's edges);
- every cell of a cluster near the cluster's centre (bound below);
- every standard cell within ``spare_reach`` of a complete cluster's centre.

==================  ===========================================================
quantity            as the check takes it
==================  ===========================================================
cluster centre      mean of the centres of its cells, tie cells included
distance            Manhattan, between cell centres
standard cell       LEF class ``CORE`` without spacers (fill, decaps), well
                    taps and antenna cells, and without spares. The design's
                    own tie cells are included.
spread bound        5.0 um, half of the 6.0 um row that a cluster's 15 cells
                    fill, plus 2.0 um
area share          spare area over the area of the standard cells above
==================  ===========================================================

The spread bound is computed from the LEF widths, so it follows the recipe.
Packed in one row, the cells' centres lie within 3.45 um of their mean, and
the 2 um on top leaves the legalizer a few sites or a row. With the bound
met, every spare cell lies within 45 um of each standard cell that its
cluster serves.

``make check-spares-fails`` writes damaged copies of the same inputs with
``checks/break_spares.py`` to ``build/checks/spares_fails`` and requires
each message. ``make check-spares-cases`` does the same on the small layout
in ``tests/cases/spares`` (four clusters, ten logic cells, one SRAM with its
keep-out and a soft blockage), which must first pass and must equal what its
generator writes.

======================================  =======================================================
damage                                  message
======================================  =======================================================
cluster 1 deleted, cells and nets       ``cluster 1 missing: no spare_1_* instance``
B of ``spare_0_nand2_0`` left open      ``spare_0_nand2_0/B is open``
Y of ``spare_0_inv_0`` on a logic net   ``spare_0_inv_0/Y is loaded: n1 also reaches ...``
A of ``spare_0_nor2_0`` on VSS          ``spare_0_nor2_0/A is tied to the rail VSS``
``spare_0_flop_0`` before chain 0       ``spare_0_flop_0 is the first flop of scan chain 0``
``spare_0_xor2_0`` in a soft blockage   ``spare_0_xor2_0 lies in the soft placement blockage``
settings without ``spare_clusters``     ``no_count.tcl: no setting spare_clusters``
a recipe count written as ``two``       ``garbled.tcl:17: cannot parse the cluster line``
a DEF that does not exist               ``cannot read``
======================================  =======================================================

On the small layout the deleted cluster also leaves ``u_xor0`` 58.3 um from
the nearest complete cluster, which the check names. The good layout gives
a largest distance of 37.4 um (``u_and0``).

The first layouts with spares, ``4_place`` and ``6_final`` of the
insertion's build as read on 2026-12-21 at 04:45 UTC, were checked with the
insertion's own settings (commit f7c6224: the recipe above and
``spare_clusters`` 92). Both fail on one rule:

=====================================  ==============  ==============
figure                                 ``4_place``     ``6_final``
=====================================  ==============  ==============
clusters complete                      92 of 92        92 of 92
spare cells (15 a cluster)             1,380           1,380
spare area                             148.9 um2       148.9 um2
standard cells (base of the share)     43,797          48,065
share of their area                    2.36%           2.20%
largest spread in a cluster            1.94 um         1.94 um
largest distance to a cluster          35.9 um         35.9 um
clusters in the south corridor         11              11
clusters in the north corridor         12              12
=====================================  ==============  ==============

The largest distance is that of ``u_transform.g_lane[2].u_lane._05390_`` to
cluster 84. Ties, loads, scan chains and the netlists agree with the rules.
The 23 clusters of the bottom and top rows of the grid sit within 10 um of
the core's south and north edges, beside the soft blockages of the corridors
but inside the corridors as ``south_corridor`` defines them (cluster 0 has
its centre at 17.48, 11.21). They must move out of the corridors, and the
check is left as it is. ``make check-spares-fails`` gave every message on
damaged copies of both layouts.

The insertion then kept clusters out of both corridors and added clusters
where the grid left cells far away. On release 1.2's layout (run 13, commit
e9395c0) the check passed on the finished DEF and netlist: 97 complete
clusters of 97 specified, 1,455 cells, 157.0 um2 (2.31% of the standard
cells' 6,786.5 um2), largest spread 2.02 um, and the largest distance 36.4 um
(``load_slew5654``). CI on the same commit ran it on the placed DEF (37.5 um)
with every damaged case.

Inputs that cannot be read
--------------------------

Every check exits with 1 and one line of explanation when a file is missing,
a section is absent, a line cannot be parsed, the simulator is missing or
ends with an error, or the bench prints no summary. ``make checks-fail``
shows nine of these cases: a chain list without chain 9, a chain list with a
garbled length, a missing netlist, a missing RTL file, a DEF without its
COMPONENTS section, a DEF with a broken component, a placed DEF given as the
layout after the tree (no clock nets), and a missing or sectionless DEF for
the SLVT share.

Open points
-----------

- ``make checks`` leaves the hold check out, with a notice, until a layout
  after the tree exists. ``make check-hold`` fails without one.
- The scan and reset simulations have no timing. Races in the clock tree
  are not checked.
- The reset check on a netlist sees only outputs and registers, not the
  internal flops.
