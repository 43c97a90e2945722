Verification
============

The reference model (``model/``) defines every rounding of the datapath and
the search. Its generator writes the cases in ``tests/cases/``, and the
testbench (``tb/``) reads them and compares the block's results bit for bit.

Case files
----------

``tests/cases/twiddle.hex`` holds the 512 twiddle entries, one 32-bit word a
line ({S, C}, 8 hex digits), in entry order. Each case is a folder
``tests/cases/NAME/`` with:

================  ==========================================================================
file              contents
================  ==========================================================================
``beats.hex``     1,280 lines of 32 hex digits, the ``sample_data`` beats in order
``setup.hex``     register writes before the start, one a line as 12 hex digits: ``0AAA`` then
                  ``DDDDDDDD`` (address and data); the last line is ``FFFFFFFFFFFF``
``expect.hex``    16 lines of 16 hex digits: ESTIMATE (sign-extended to 64 bits),
                  EVALUATIONS, LAST_DISPERSION (sign-extended), LAST_COST, BEST_COST, then
                  the number of output points stored in ``output.hex`` (0 or 2,048), and 0
                  for the rest
``output.hex``    only where ``expect.hex`` says so: the compensated output of the last
                  hypothesis's last block, 4,096 lines of 8 hex digits ({Q, I}), X points 0
                  to 2,047 then Y points 0 to 2,047
``trace.hex``     every evaluated hypothesis in order, one a line: dispersion (5 hex digits,
                  20-bit two's complement) and cost (16 hex digits), 21 digits a line
``case.txt``      the true dispersion, noise, seed and settings, in words
================  ==========================================================================

``setup.hex`` always writes every search register (0x020 to 0x038), so a case
does not depend on the defaults.

Testbench
---------

The testbench ``cd_estimator_tb`` drives the block through its ports alone.
It makes the core clock from ``+period_ns`` and its own bus clock from the
DSP's definition: the bus clock rises on every even core edge, and
``axi_phase`` is high in the core cycle before each of those edges. Every
input changes on a falling edge of ``clk``. The bus master works in the
falling edge before each bus edge of its own clock, where what it drives
meets what the slave shows at the next bus edge, so every handshake is known
without a race. A monitor fails the run if any bus output changes after a
core edge that is not a bus edge, which is what a block whose bus clock is
one core cycle off does from its first transfer on. Every run thus covers the
second reading's case of a phase flop that enables the gate one core cycle
early.

The bench has these parts:

- The bus master has one write and one read in flight at a time, on
  independent channels, so a write and a read can meet at one bus edge. It
  checks BRESP and RRESP on every transfer and can hold BREADY and RREADY low
  at random.
- The sample source offers the case's beats with random gaps and pauses
  during a capture. At every other time, before a capture, after its 1,280th
  beat and during a core reset, it offers random beats with ``sample_valid``
  high, and any beat accepted then fails the run.
- The estimate monitor checks that ``estimate_valid`` is high for one cycle
  and only at the end of a search, that ``estimate_data`` then equals the
  case's estimate and does not change without ``estimate_valid``, except to
  go to 0 in a core reset, and records the edges on which ``estimate_irq``
  rises and falls.
- The reset monitor predicts the core reset from the edges on which the
  bench holds ``rst_n`` low, by the timing that Control units (Core reset)
  gives, and checks that READY, ``sample_ready`` and the estimate outputs
  are low while the hold and the reset last. Every transfer that waited
  through the reset must be accepted on the bus edge after the reset ends.
- Each run has a watchdog in core cycles, scaled by the lane count that ID
  reports, and each transfer fails after 4,000 bus cycles without a
  handshake.

Results are read back through the bus and compared with ``expect.hex``
whole, since bits outside a field read as 0. Where a case has
``output.hex``, the bench reads the compensated output of both
polarizations through MEM_ADDRESS and MEM_DATA (WS0 and WS1 for X, WS4 and
WS5 for Y, 1,024 words) and compares all 4,096 points. While a search runs,
the bench reads LAST_DISPERSION and LAST_COST every 800 core cycles, and
every new pair must be the next line of ``trace.hex``. Every check prints a
line, and the run ends with ``BENCH PASS`` when no check failed.

Runs
~~~~

The runs take their name from ``+test``, and ``+seed`` sets the bench's own
random generator. Each run loads the twiddle table first.

===============  ==========================================================  ============================  =====
run              checks                                                      review cases                  s
===============  ==========================================================  ============================  =====
``workload``     Case ``workload`` (13 hypotheses) from CAPTURE and SEARCH   R3 (cost), R1 (output)        0.48
                 to the interrupt, with every result, the trace and the
                 output. Prints ``FIGURE hypothesis_cycles`` (start write
                 to interrupt over hypotheses times blocks, capture
                 included) and ``FIGURE lanes``, and fails above 12,600
                 cycles at 4 lanes.
``single``       Case ``single``, one hypothesis: LAST_COST and the whole    R1, R3                        0.24
                 compensated output bit for bit.
``four_blocks``  Case ``four_blocks``, four blocks a hypothesis.             R3                            0.91
``midway``       Case ``midway``, truth between two grid points.             R2                            0.57
``ends``         Cases ``low_end`` and ``high_end`` in turn, with their      grid minimum at the grid's    0.78
                 outputs.                                                    first or last point
``samples``      Seeds 1 and 2 (0.05 and 0.08 s). Beats before the           R6 (capture gate)             0.13
                 capture, a core reset in mid-capture with beats offered
                 through it, then case ``short`` with random gaps, pauses
                 and BREADY and RREADY gaps, the interrupt disabled,
                 enabled over a pending DONE and cleared.
``reset_core``   Core reset in mid-capture with ``sample_valid`` low, then   R6, R7                        0.21
                 a full capture and search of ``single`` with three bus
                 resets in mid-transfer (read waiting on RREADY, write
                 waiting on BREADY, AW without W) and the search
                 undisturbed; core reset in mid-search (no estimate, record
                 cleared, SEARCH refused); case ``short`` after it; core
                 reset after a completed search. Every register reads its
                 default after each reset.
``reset_bus``    Six core resets during back-to-back TWIDDLE writes and      R4, R7, the one-cycle         0.45
                 GRID_COUNT reads, first sampled on odd and even core        ``rst_n`` pulse on an odd
                 edges, for 6, 6, 1, 1, 2 and 3 cycles. No transfer          or an even core edge
                 accepted in the hold, every odd entry with OKAY in the
                 table, the staging cleared, the waiting transfers
                 accepted on the first bus edge after the reset and every
                 default read back. Then a search on the defaults: the
                 first hypothesis at 0 ps/nm over four blocks, the second
                 at 500 ps/nm, after which a core reset ends the search to
                 save about 5 million cycles.
``conflicts``    SEARCH without a record, unmapped addresses, partial        twiddle writes, memory        0.16
                 strobes, writes to read-only registers, byte addresses,     reads, a second start and
                 a write and a read of one register at one bus edge;         parameter writes in a
                 CONTROL, parameter, MEM_DATA and TWIDDLE accesses during    search; an IRQ_STATUS
                 capture and search (SLVERR, reads 0, no effect, the         clear on the edge on which
                 estimate still right) with status reads allowed; an         a search ends
                 IRQ_STATUS clear aimed at the edge on which a search ends
                 (DONE stays set).
``twiddle``      Table read back, a matched pair, a mismatched odd entry,    R8, R6 (staging gate)         0.04
                 a lone even entry, a second even entry, partial strobes,
                 a write and a read of one entry at one bus edge, and the
                 staging cleared by core resets of four and one cycles.
===============  ==========================================================  ============================  =====

The clear in ``conflicts`` is aimed as follows. With CAPTURE and SEARCH the
search starts after the capture's last write, so the bench measures the
delay from the last beat to ``estimate_irq`` in one search, and in a second
one holds the last beat back until the search will end on a bus edge. The
clear's own delay from acceptance to ``estimate_irq`` is measured beforehand.
A search started by SEARCH alone ends on an odd core edge with this RTL, so
no bus request can meet it there.

The eleven runs took 4.2 s together on the RTL (Verilator 5.046, built with
``--binary --timing`` as the sign-off command builds the bench, in about
three minutes), with ``workload`` giving 12,441 cycles a
hypothesis-block at 4 lanes (12,334 cycles from a SEARCH write to
``estimate_valid`` for one hypothesis on one block).
The gate-level runs, coverage and mutants were not run here.

The runs for ``bench.plusargs`` are ``+test=workload``, ``+test=single``,
``+test=four_blocks``, ``+test=midway``, ``+test=ends``, ``+test=samples
+seed=1``, ``+test=samples +seed=2``, ``+test=reset_core``,
``+test=reset_bus``, ``+test=conflicts`` and ``+test=twiddle``.
