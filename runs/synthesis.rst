First synthesis
===============

The whole RTL of ``cd_estimator`` (four lanes) was synthesized at the slow
corner (SS, 0.63 V, 100 C) against the functional constraints, with LVT, RVT
and SLVT cells and the SRAMs as macros. The command is ``make synth``, and the
reports are in ``build/flow/reports/``. Units were kept for the count and the
netlist was written flat, as ``build/flow/1_synth.v``.

Cells by unit
-------------

======================  ======  ==========  ==========
unit                    copies  cells       area (um2)
======================  ======  ==========  ==========
top (memory owners)     1       931         48.8
axi_lite_slave          1       246         45.5
capture                 1       355         66.2
register_file           1       1,913       296.6
search_sequencer        1       3,800       541.8
SRAM wrappers           17      177         20.0
transform               1       32,370      4,539.0
  bank_address          1       1,132       192.2
  butterfly_lane        4       18,205      2,574.3
  cost_accumulator      1       9,315       1,230.1
total                           39,792      5,558.0
======================  ======  ==========  ==========

The transform's own logic (the working store's data permutation and the
chirp and cost plumbing) is the remaining 3,718 cells. The divider, the reset
control and the clock gates are small and are counted in their parents.
There are 5,722 registers, all DFFHQN, and the 17 SRAMs add 20,639 um2, for
26,197 um2 in all. SLVT is 15.1% of the cells (LVT 25.0%, RVT 59.8%), under the
35% cap that the synthesis target checks.

Timing at SS before placement
-----------------------------

==========================================================  ============
timing                                                      worst setup
==========================================================  ============
synthesis estimate of the layout (wires, tree, repair)      +3 ps
synthesis timing, wires by fan-out, no buffering            -118 ps
OpenSTA, ideal clocks and no wires, ``clk``                 +78 ps
OpenSTA, ideal clocks and no wires, ``axi_clk``             +476 ps
==========================================================  ============

The unbuffered figure is led by the lanes' chirp phase and multiplier words
(``u_transform.g_lane[1].u_lane.chirp_phase[33]``), which placement repair
buffers. OpenSTA's worst ``clk`` path runs from ``real_high[2]`` to
``product_real[34]`` in lane 1 through 23 cells, and the worst hold before
repair is -10 ps. It was run on the flat netlist with the SS libraries and
``constraints/func.sdc``.

Bus ready outputs
-----------------

The first run missed the bus clock. AWREADY, WREADY and ARREADY are gated by
the reset control's hold flop, a ``clk`` register, and were timed from the
``clk`` edge one core cycle before the bus edge, which leaves 61 ps after the
850 ps output budget. That flop loads only on bus edges, so the functional
SDC now gives its paths into the bus domain a two-cycle setup (and the
matching hold). For the constraints to find the flop under its flat name, the
reset control is no longer kept as a unit.

=====================  ======================  ==========
run                    worst path              estimate
=====================  ======================  ==========
before the multicycle  hold flop to ARREADY    -181 ps
after                  lane 2 multiplier       +3 ps
=====================  ======================  ==========

Open points
-----------

- The multicycle path needs a proof or an assertion that the hold flop
  changes only on bus edges, which the early sign-off run asks for.
- The figures are of the RTL as it stood for this run, which was still
  changing between runs.
- Hold was not repaired here and is left to the layout.
