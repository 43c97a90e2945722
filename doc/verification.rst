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
                  the number of output points stored in ``output.hex`` (0 or 2,048), the
                  search's length in core cycles at 4 lanes, the same at 2 lanes, and 0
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
One bench file serves both tops. The define ``DUT_TOP`` names the design
(``cd_estimator`` when it is not set), and the design file of the two-lane
derivative sets it to ``cd_estimator_l2``. The bench reads the lane count from
ID[7:0] right after the first reset, checks that ID reads 0xCDE100 above it
with 2 or 4 lanes, and stops otherwise. Every lane-dependent expectation
follows from that count: the ID in every later read, the cycle limits, the
watchdogs, the search lengths (the case's own for that count, or the
specification's formula with 49,152 / L cycles of passes a block) and the
check that the first default hypothesis takes four blocks.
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
early. At the start of every run the bench releases ``s_axi_aresetn`` four
bus cycles before ``rst_n``. With the bus still idle it then holds ``rst_n``
low for one cycle, sampled on an odd core edge, so that every run shows the
hold set and released on the READY outputs.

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
- The hold monitor checks what release 1.0's multicycle path from
  ``u_reset_control.bus_hold`` into the bus domain rests on, that the hold
  flop changes only on core edges that are bus edges. The hold clears
  AWREADY, WREADY and ARREADY, so a READY high shows it released, and a
  READY low on a channel that is otherwise free (slave out of bus reset,
  nothing accepted on the channel, no response waiting) shows it set.
  Wherever the hold is seen in two core cycles in a row, a change between
  them must follow an even edge of the bench's bus clock, or the run fails
  with ``$error`` and "bus hold released (or set) at the ports after core
  edge N, which is not a bus edge". The monitor reads ports only, so it runs
  unchanged on netlists. It is on from the end of the first core reset, and
  a run in which it saw fewer than two releases and one set fails. Its other READY terms are flops on
  ``axi_clk``, so after the first reset it fails only where the bus-output
  monitor fails too, and its use there is to name the hold.
- Built with ``RESET_PROBES``, the bench also watches the flop itself
  (``dut.u_reset_control.bus_hold``) against the pulses of the divider's
  gate (``dut.axi_clk``). Each change of the flop must fall on a core edge
  that the gate passed ("bus_hold changed to V on core edge N, which the bus
  clock gate did not pass"), and the gate must pass exactly the bench's even
  edges. The sign-off bench may not reach inside the design, and the
  netlists name the flop otherwise, so the sign-off command's builds, RTL and
  gate level alike, leave this part out and rely on the port view alone.
  ``make check-bus-hold`` runs the twelve runs with it in our simulator.
- The length monitor compares the length of every search that ends with the
  model's, exactly. As the specification's Sizes and margins counts it, the
  length runs from the bus edge that accepts the SEARCH write, or the edge
  that accepts the last beat of a CAPTURE | SEARCH, to the edge that raises
  ``estimate_valid``. Case runs take the length from ``expect.hex``, and
  ``golden`` computes it with its own prediction, both at the lane count that
  ID reports. A mismatch fails the run with ``$error``, and so does a search
  whose length the bench does not know. A search that a core reset ends has
  no length.
- Each run has a watchdog in core cycles, scaled by the lane count that ID
  reports, and each transfer fails after 4,000 bus cycles without a
  handshake.

Results are read back through the bus and compared with ``expect.hex``
whole, since bits outside a field read as 0. Where a case has
``output.hex``, the bench reads the compensated output of both
polarizations through MEM_ADDRESS and MEM_DATA (WS0 and WS1 for X, WS4 and
WS5 for Y, 1,024 words) and compares all 4,096 points. It then reads half B
(WS2, WS3, WS6 and WS7), which still holds the inputs of pass 23. That pass
pairs points ``n`` and ``n + 1024`` with exponent 0, and twiddle entry 0 is
{0, 32767}, so each I or Q part gives ``u + v`` and ``rnd(32767 (u - v), 15)``.
The bench recovers ``u`` and ``v`` from the two outputs, taking the difference
with the parity of the sum, and skips a part whose output saturated (none do
in the present cases). No case file is needed for half B. While a search runs,
the bench reads LAST_DISPERSION and LAST_COST every 800 core cycles, and
every new pair must be the next line of ``trace.hex``. Every check prints a
line, and the run ends with ``BENCH PASS`` when no check failed.

The cases rarely exercise the final compare, since the golden section
normally ends with ``x1`` equal to ``x2`` and costs seldom tie at different
dispersions. The run ``golden`` makes both happen on the record of case
``short``. With CHIRP_SCALE at 32,768, ``c40`` is ``(D + 1) >> 1``, so
dispersions ``2j - 1`` and ``2j`` cost the same. The bench measures the costs of
``c40`` 200,013 and 200,014 by two searches of one grid point, checks that
the second is lower, and predicts each later search from the specification's
pseudocode on those costs, in the bench itself. A search that needs a cost it
has not measured fails, and so does the run if a new record of ``short`` no
longer has its cost fall there, in which case another pair must be chosen.
The two searches, both with one grid point, are:

- start 400,027, step 4, tolerance 5. The search stops after one round with
  ``x1 = x2 = 400,028`` at the grid point's cost, and the tie goes to the grid
  point, 400,027. Bit 4 of 400,028 is set, so a compare that loses that bit of
  ``x2`` chooses wrongly.
- start 400,026, step 3, tolerance 0. The bracket sticks at 400,026 to 400,027
  with the upper end cheaper, so the search meets its bound of 32 rounds with
  ``x1`` and ``x2`` apart (35 hypotheses), and the final compare must take
  ``x2``.

The run then sets CHIRP_SCALE to 0, which gives every dispersion ``c40 = 0``
and one cost, measures it, and searches twice more, so that only the order of
signed dispersions decides:

- start 0, step 4, tolerance 5. The estimate is ``x1 = -1``, below the grid
  point.
- start 524,284, step 4, three grid points, tolerance 5. The grid crosses the
  wrap, so the lowest grid point is the second (-524,288), and it stays the
  estimate against ``x1 = x2 = 524,287``.

Every search checks ESTIMATE, EVALUATIONS, LAST_DISPERSION, LAST_COST,
BEST_COST and ``estimate_data`` against the prediction.

Runs
~~~~

The runs take their name from ``+test``, and ``+seed`` sets the bench's own
random generator. Each run loads the twiddle table first.

===============  ==========================================================  ============================  =====
run              checks                                                      review cases                  s
===============  ==========================================================  ============================  =====
``workload``     Case ``workload`` (13 hypotheses) from CAPTURE and SEARCH   R3 (cost), R1 (output)        0.56
                 to the interrupt, with every result, the trace and the
                 output. Prints ``FIGURE hypothesis_cycles`` (start write
                 to interrupt over hypotheses times blocks, capture
                 included) and ``FIGURE lanes``, and fails above 12,600
                 cycles at 4 lanes or 25,200 at 2.
``single``       Case ``single``, one hypothesis: LAST_COST and the whole    R1, R3                        0.45
                 compensated output bit for bit.
``four_blocks``  Case ``four_blocks``, four blocks a hypothesis.             R3                            0.69
``midway``       Case ``midway``, truth between two grid points.             R2                            0.48
``ends``         Cases ``low_end`` and ``high_end`` in turn, with their      grid minimum at the grid's    0.85
                 outputs.                                                    first or last point
``samples``      Seeds 1 and 2 (0.09 s each). Beats before the               R6 (capture gate)             0.18
                 capture, a core reset in mid-capture with beats offered
                 through it, then case ``short`` with random gaps, pauses
                 and BREADY and RREADY gaps, the interrupt disabled,
                 enabled over a pending DONE and cleared.
``reset_core``   Core reset in mid-capture with ``sample_valid`` low, then   R6, R7                        0.16
                 a full capture and search of ``single`` with three bus
                 resets in mid-transfer (read waiting on RREADY, write
                 waiting on BREADY, AW without W) and the search
                 undisturbed; core reset in mid-search (no estimate, record
                 cleared, SEARCH refused); case ``short`` after it; core
                 reset after a completed search. Every register reads its
                 default after each reset.
``reset_bus``    Six core resets during back-to-back TWIDDLE writes and      R4, R7, the one-cycle         0.33
                 GRID_COUNT reads, first sampled on odd and even core        ``rst_n`` pulse on an odd
                 edges, for 6, 6, 1, 1, 2 and 3 cycles. No transfer          or an even core edge
                 accepted in the hold, every odd entry with OKAY in the
                 table, the staging cleared, the waiting transfers
                 accepted on the first bus edge after the reset and every
                 default read back. Then a search on the defaults: the
                 first hypothesis at 0 ps/nm over four blocks, the second
                 at 500 ps/nm, after which a core reset ends the search to
                 save about 5 million cycles (10 million at 2 lanes).
``conflicts``    SEARCH without a record, unmapped addresses, partial        twiddle writes, memory        0.15
                 strobes, writes to read-only registers, byte addresses,     reads, a second start and
                 a write and a read of one register at one bus edge;         parameter writes in a
                 CONTROL, parameter, MEM_DATA and TWIDDLE accesses during    search; an IRQ_STATUS
                 capture and search (SLVERR, reads 0, no effect, the         clear acting on the edge
                 estimate still right) with status reads allowed; an         that sets DONE
                 IRQ_STATUS clear aimed at the edge that sets DONE, one
                 after ``estimate_valid`` (DONE stays set), and DONE of a
                 SEARCH on an odd edge.
``twiddle``      Table read back, MEM_ADDRESS memories 13 to 15 (MEM_DATA    R8, R6 (staging gate),        0.04
                 reads 0 with OKAY, a MEM_DATA write ignored, the table      no address for one table
                 unchanged and read from TW0), a matched pair and a second
                 odd entry after it (SLVERR), a mismatched odd entry, a
                 lone even entry, a second even entry, partial strobes, a
                 write and a read of one entry at one bus edge, and the
                 staging cleared by core resets of four, one and two
                 cycles, the last with word 0 staged, the staged word's
                 reset value.
``golden``       Capture alone, then on the held record three cost           ties at different             1.42
                 measurements and four searches: a tie between ``x2`` and    dispersions in the grid and
                 the grid point, a search that meets the bound of 32         the final compare; the bound
                 rounds, and equal costs around 0 and across the wrap.       of 32 rounds; the wrap
===============  ==========================================================  ============================  =====

The clear in ``conflicts`` is aimed as follows. With CAPTURE and SEARCH the
search starts after the capture's last write, so the bench measures the
delay from the last beat to ``estimate_irq`` in one search, and in a second
one holds the last beat back until the edge that sets DONE, one after
``estimate_valid``, will be a bus edge. The clear's own delay from
acceptance to ``estimate_irq`` is measured beforehand. A search started by
SEARCH alone sets DONE on an odd core edge with this RTL, since its length
is even unless the bound of 32 rounds ends it, so no clear can act on the
edge that sets DONE in the case's search. This holds at both lane counts,
because the passes add an even number of cycles at either, and
``conflicts`` checks it on the case's SEARCH.

The runs for ``bench.plusargs`` are ``+test=workload``, ``+test=single``,
``+test=four_blocks``, ``+test=midway``, ``+test=ends``, ``+test=samples
+seed=1``, ``+test=samples +seed=2``, ``+test=reset_core``,
``+test=reset_bus``, ``+test=conflicts``, ``+test=twiddle`` and
``+test=golden``.

Bus hold checks
~~~~~~~~~~~~~~~

``make check-bus-hold`` runs the twelve runs of ``bench.plusargs`` in our
simulator on the RTL with ``RESET_PROBES``, and passes when each ends with
BENCH PASS and reports the hold flop's changes. The flop changed 3 times in
each run without a later core reset (the first reset's release and the
start pulse), 5 times in ``samples``, 9 in ``reset_core`` and ``twiddle``
and 17 in ``reset_bus``, every time on an edge that the gate passed. The
port view saw every one of these changes except in ``reset_bus``, where it
saw 9 releases and 2 sets of the 17, since the traffic there keeps most
channels busy.

``make check-bus-hold-fails``, a part of ``make checks-fail``, builds the
bench around ``tests/cases/checks/reset_control_every_edge.sv``, whose hold
flop loads on every core edge, in place of the reset control. It passes
only if run ``twiddle`` then fails with the probe's message and, built
without ``RESET_PROBES``, with the port view's. The hold ends one core
cycle into the first reset:

.. code-block:: text

   FAIL [edge 57] bus hold released at the ports after core edge 57, which is not a bus edge
   FAIL [edge 57] bus_hold changed to 0 on core edge 57, which the bus clock gate did not pass

The sign-off command's Verilator build of the bench, tried on that file in
``twiddle``, ``workload`` and ``golden``, stops at the first of these lines.
Every run starts with the same reset, and all twelve fail on that file in
our simulator, in both forms. So do all twelve on a reset control whose
hold is set on the edge of an odd low sample, one core cycle early, which
we tried once on a copy of the RTL.

ECO 1 clocks the hold flop from ``axi_clk``, the very gate output that the
probe compares it with, so from release 1.1 on (and in ``rtl/`` from release
1.2) the probe cannot see a change off a bus edge. It still checks that the gate passes exactly the bench's
even edges, and it still names the flop in a reset control that clocks it
from ``clk``, as release 1.0 does with its bus-edge enable and as the bad
case does. Both views now rest on the interface's rule that AWREADY, WREADY
and ARREADY are bus outputs, which change only on bus edges, and no longer
on the multicycle exception that ECO 1 removed. The port view is the check
of the hold at the ports, in our runs and in the sign-off command's. The bad
case has an ``axi_clk`` input that it leaves unused, so that it builds in
place of the reset control, and its flop stays on ``clk``. The failure
target finds ``rtl/reset_control.sv`` in ``CHECK_RTL`` by name.

On ECO 1's RTL with its bench, ``make check-bus-hold`` passed
all twelve runs, and ``make check-bus-hold-fails`` failed ``twiddle`` with
the two lines above, on core edge 57, as on release 1.0. The twelve runs on
release 1.0's RTL with the patched bench gave the same counts:

==========================================  ============  ====================
runs                                        flop changes  port view, releases
                                                          and sets
==========================================  ============  ====================
the seven without a later core reset        3             2 and 1
``samples``, seeds 1 and 2                  5             3 and 2
``twiddle``                                 9             5 and 4
``reset_core``                              13            5 and 4
``reset_bus``                               17            9 and 2
==========================================  ============  ====================

``reset_core`` has four changes more than before, from the two core resets
of its split writes. Those writes are driven directly by the run, outside
the bus tasks that the port view follows, so it sees the same nine changes as without them.

The split writes end ``reset_core``. In the first, AW (GRID_STEP) is taken
alone, ``rst_n`` is then low for one core cycle sampled on an even edge, and
W is offered once the reset has ended. The second takes W (TOLERANCE) first
and samples the low ``rst_n`` on an odd edge. The core reset leaves the
slave alone, so the half taken before the hold stays held. The other half is
taken on the bus edge after the one that ends the reset, and the register
file acts on the next bus edge with OKAY, after the reset has loaded the
defaults. The bench checks those edges and the response, then reads every
register back. The written register holds the new value and every other one
its default, although the bench wrote other values to the search registers,
IRQ_ENABLE and MEM_ADDRESS before the split. The interface did not state
this case until review finding F3, and its Reset section now gives the
outcome. It follows from Control
units (Bus timing), where the register file acts on the bus edge after both
halves are held, and from the slave, whose only reset is ``s_axi_aresetn``.
The run passes on release 1.0's RTL and on ECO 1's RTL in our simulator,
and in the sign-off command's bench check on the ECO's design (signoff 1.6d,
Verilator 5.046, all twelve runs with BENCH PASS in 9.2 s of simulation, of
which ``reset_core`` took 0.31 s). A slave that drops its held halves during
the hold, tried once on a copy of ECO 1's RTL, fails it with "no write response
for the split write to 0x024".

Run record
~~~~~~~~~~

The twelve runs took 5.3 s together on the RTL in the sign-off command's
bench check (signoff 1.6d, Verilator 5.046), about what they took before the
hold and length monitors (5.2 s). The time varies with the load of the
shared machine, and two loaded runs, one before the monitors and one with
them, took 7.0 and 7.1 s. ``workload`` gives 12,441 cycles a
hypothesis-block at 4 lanes, capture included, and its search alone takes
160,454 cycles from the last beat. The half B reads add about 0.1 s to each
case with an output, and ``golden`` runs 49 hypotheses.

In the same run coverage passed (840 of 842 lines, 360 of 361 branches), and
the mutant check caught 29 of 30 in the draw over all modules (96.7%) and 17
of 20 in control logic (85%). The draw over all modules had one mutant set
aside by rule and redrawn, and the control draw one set aside and one
proved equivalent, both redrawn. The final compare's flag not set in the
FINAL state, a survivor before, is now caught by the length monitor:
``midway``'s search took 111,066 cycles against 111,064. The survivors change
nothing that the documents fix at the ports:

- ``read_block`` taken one pipeline stage early differs only in a cycle
  whose older record is not a valid capture read, so no lane result, write
  or cost uses it.
- The grid index's reset value is loaded again by every start before it is
  read.
- A memory read's holding register loaded on every edge still holds the
  word loaded on edge R + 5 when RDATA is registered on R + 6, since the
  read's select and slice do not change between them.
- The chirp coefficient loaded during a core reset is loaded again before
  the next transform uses it.

The sign-off command's gate-level runs were not run here. In our simulator
the twelve runs pass on the synthesized netlist, from X with the kit's cell
models, so the port view and the length monitor also hold at gate level.

Release 1.2
~~~~~~~~~~~

Run 13 (commit e9395c0) is the whole sign-off of release 1.2. Its bench,
gate-level (24 of 24) and coverage checks passed: 844 of 846 lines and 362
of 364 branches. The new miss is the low branch of the hold flop's bus-edge
enable (``rtl/reset_control.sv`` line 30), which cannot be taken, since the
enable is always high on an ``axi_clk`` edge. The mutant check caught 29 of
30 over all modules and 17 of 20 in control logic, with the survivors of the
list above. ``make check-bus-hold`` and its failure passed on the rolled-in
RTL, with the counts of the table above. The bench reads ID as 0xCDE1_0004,
so it checks the metal revision's 0, and ``make revision-test`` reads
0xCDE1_0104 from a revision-1 netlist with its own small bench
(``checks/id_read_tb.sv``).

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

The derivative's design file runs the same bench with ``DUT_TOP`` set to
``cd_estimator_l2``. Before the bench took its lengths from ID and the case,
we ran it on the derivative in our simulator with only the define added. Ten
of the twelve runs ended with BENCH FAIL at the first completed search, with
"search lengths are known for 4 lanes only, and ID reports 2". Only
``reset_bus`` and ``twiddle``, whose searches a core reset ends or which have
none, passed. The measured lengths were those of the specification's
two-lane formula, to the cycle.

The sign-off command's checks (signoff 1.6d, Verilator 5.046) then gave the
following on both design files.

==========================================  ==================  ==================
check                                       4 lanes             2 lanes
==========================================  ==================  ==================
lock, design, bench                         PASS, 12 of 12      PASS, 12 of 12
simulation of the twelve runs               8.0 s               10.6 s
``bench_hypothesis_cycles``                 12,441              24,729
``bench_lanes``                             4                   2
lines covered                               844 of 846          862 of 864
branches covered                            362 of 364          374 of 376
mutants caught, all modules                 29 of 30            29 of 30
mutants caught, control logic               17 of 20            17 of 20
==========================================  ==================  ==================

The figure at two lanes is the specification's 24,729, and every search
length matched the model's at two lanes: 24,622 for ``single`` and
``short``, 320,198 for ``workload``, 491,756 for ``four_blocks``, 221,656
for ``midway`` and 172,424 for each of ``low_end`` and ``high_end``. The
round-bound search of ``golden`` took 862,425 cycles, as the bench's own
prediction gave. The whole check took 46 s of wall time at two lanes and
50 s at four, on a shared machine.

Coverage misses the same two places at both lane counts: the sequencer's
default state, which no state code reaches, and the low branch of the hold
flop's bus-edge enable. The mutant draws left the four survivors of the run
record above, in the same places (``read_block``, the grid index's reset
value, the memory read's holding register and the chirp coefficient in a
core reset). We checked the first at two lanes as well. At a block change the
older record is the second cycle of Y's pass 23, which reads no capture
word, and in the second cycle of a word pair the lanes take slots 2 and 3
from the holding register, so no capture data of that cycle is used. Each
draw set one mutant aside by rule, and at two lanes the control draw proved
one equivalent. All were redrawn. The four-lane coverage and mutants were run
again because the bench changed for both tops, and gave release 1.2's
figures.

In our simulator the twelve runs with ``RESET_PROBES`` passed at two lanes
with the hold flop counts of the table in Bus hold checks, and ``make
check-bus-hold`` and ``make check-bus-hold-fails`` passed at four lanes. The
derivative has no netlist yet, so its gate-level runs, the random starts and
every layout check were not run.

Equivalence
~~~~~~~~~~~

Sign-off's rtl check on run 13 proved the 64 outputs, every register's clock
and reset, the 2,107 macro inputs and 4,887 of the 5,722 registers' next
states of the finished netlist equal to the RTL. The other 835 of its
19,337 compare points rest on 64 random runs of 20,000 cycles, which found
no difference, so that part of the check is simulated, not proved. Release
1.0 had 831. Its ``points.txt`` lists all of them as undecided registers:

=============================================================  ======
registers                                                      points
=============================================================  ======
``u_transform.u_cost_accumulator``: ``square`` (166),          483
``power_x`` (108), ``power_y`` (108), ``cost`` (63),
``error`` (38)
lanes: ``real_high``, ``imaginary_high`` (24 each a lane),     344
``real_low``, ``imaginary_low`` (19 each a lane)
``u_search_sequencer.product``                                 5
lanes: ``chirp_delta``                                         3
=============================================================  ======

Every one holds a product or a square. Two other proofs cover them. The
project's equivalence (``make equiv``, run by CI on commit e9395c0) proves
the RTL against the synthesized netlist with no undecided point, and
sign-off's equiv check proves the finished netlist against the synthesized
one register by register, 5,722 of 5,722. Both were run with ``scan_en``
held at 0 and the scan outputs left out.

Random starts
~~~~~~~~~~~~~

The finished netlist of release 1.2 (run 13's, the same file as run 14's)
ran in our simulator with the design in two states from a random start,
each register and net drawn at random before the first reset, the kit's
cell models and the SRAM models, and no timing. Three runs passed, each with
its own seed: ``reset_core`` (seed 1, 2,902 checks), ``single`` (seed 3,
43,378 checks) and ``reset_bus`` (seed 2, 8,897 checks). They took 10 to 35
minutes each. More seeds and the other runs were not tried, and no target of
the project runs them.

Clock gating checks
~~~~~~~~~~~~~~~~~~~

Commit 3cb280c gates each SRAM's clock by its chip enable and stops the
clocks of four units while they are idle, through a gate named
``u_idle_gate`` in the sequencer, the bank address unit, capture's control
registers and the register file. Function and cycle counts must not change,
which the locked bench alone cannot show, because it sees only the ports.
``make gating`` runs our own checks of the gates at all three levels, or at
the level that ``LEVEL`` names, and ``make gating-fails`` runs them on bad
inputs.

The lockstep bench (``checks/gating_tb.sv``) instantiates the locked bench
unchanged and a second copy of the same top, whose inputs are the bench's
design ports by hierarchical reference. In that reference copy the enables
of the four idle gates are forced high. The SRAM gates and the older gates
(capture's beat gate, the staging, cost and lane gates and the bus clock
gate) stay as they are in both copies. At every rising core edge the bench
compares, four-state:

- every output port of the two copies;
- every output of the sequencer, capture and the register file, and the
  bank address unit's busy, valid flags and chip enables. The register
  file's memory address counts only while one of its chip enables is high;
- at each SRAM macro, the chip enable and write enable, and the address and
  write data where both copies enable it.

It also counts the clock edges of each SRAM macro in the gated copy. An edge
in a cycle without the chip enable fails, and so do a cycle with the chip
enable and no edge and, after the first core reset, an edge to X. Before that
reset the chip enables are unknown.

Both copies carry the same RTL, so an SRAM access that the RTL adds in both
and that changes no result passes every compare. The bench therefore counts
the core cycles in which each macro of the gated copy has its chip enable
high, and those with the write enable high as well, and prints both counts
for every SRAM at the end of the run. The check holds every count to the
figures of the specification (Clock gating, SRAM accesses), applied to the
events of the run as the ports show them. A monitor in the lockstep bench
reads the design's ports alone and prints, with the core edge, every beat
that ``sample_valid`` and ``sample_ready`` accept, every low sample of
``rst_n``, every cycle with ``estimate_valid`` high, and on each bus edge the
AW, W and AR handshakes, each response as BVALID or RVALID rises, and each
low sample of ``s_axi_aresetn``. From these lines ``checks/sram_accesses.py``
rebuilds what the block did:

- Each write acts on the bus edge after its acceptance, with the response
  that it gets. A CONTROL write answered OKAY starts a capture or a search,
  and OKAY writes of BLOCKS, GRID_COUNT and MEM_ADDRESS set those fields.
- The core reset windows follow from the low samples of ``rst_n`` by the
  timing of the interface specification (Reset). Each loads the defaults
  and ends a capture or a search.
- A search starts on the bus edge that accepts its SEARCH write, or on the
  edge of the 1,280th beat of a CAPTURE | SEARCH, and ends on the edge that
  raises ``estimate_valid`` or with a core reset. The hypotheses of a search
  that ends follow from its length, and a later EVALUATIONS read answered
  OKAY must give the same number.
- Beats are numbered from the start of their capture. MEM_DATA and TWIDDLE
  reads answered OKAY take MEM_ADDRESS as the register file holds it when it
  decodes them.

The figures stand in one table, ``checks/sram_accesses.tsv``, whose rows are
those of the specification's two tables and the timing of its rule for a
search that a core reset ends. Such a search adds its complete hypotheses
from the table and the hypothesis in flight from a walk through the schedule
up to the reset, cycle by cycle. The walk's passes, halves and banks are
written in ``checks/sram_accesses.py`` from the specification's Memories and
Schedule. A count that differs fails the run with a message that names the
SRAM, the count, the rules' figure, the difference and the run's events:

.. code-block:: text

   gating: +test=samples +seed=1 failed: enable counts: WS4 chip enable high in 11,780 cycles, 5,888 by the rules (+5,892) (log build/gating/fails/bank_address_ws4_read/test_samples_seed_1/simulation.log)
     events: 1 search (0 cut by a core reset), 1 hypothesis, 1 hypothesis-block, 0 cycles of a hypothesis cut by a reset, 1,584 beats, 0 MEM_DATA reads, 0 TWIDDLE reads, 256 twiddle pairs, 1 EVALUATIONS read checked

A run whose counts the rules do not give fails as well, with the reason: an
event without a row in the table, a core reset after a search's grid, a
response that a bus reset dropped after a write that changes state or a
read of the memory windows, a memory read that meets a core reset, a search
length that fits no number of hypotheses, an EVALUATIONS read that differs,
a beat outside a capture, or a search that neither ends nor meets a core
reset. A missing or unreadable table and a line that does not parse stop the
check before any run. No count recorded from a run is used.

Each gate of the gated copy is held to a rule read from its unit's ports:

=============================  ===================================  ==================================
gate                           must pass the edge when              must not pass it when
=============================  ===================================  ==================================
sequencer                      start, busy, done or reset is high   none of them is
bank address                   start, busy or reset is high         none of them is
capture control                start, busy, done or reset is high   none of them is
register file                  core reset is high                   more than three edges have passed
                                                                    since a bus edge with a request,
                                                                    and core reset, search done and
                                                                    capture done are low
beat, staging, cost, lanes     core reset is high
forced gates of the reference  always
=============================  ===================================  ==================================

The same bench makes three directed checks on the gated copy. On the edge
after FINISH the sequencer must be IDLE with ``done`` and ``estimate_valid``
high, and on the next edge both must fall while IRQ_STATUS.DONE is set.
``estimate_valid`` must be low at every other time. Every MEM_DATA or
TWIDDLE read answered with OKAY must return the word that the macro's array
held on the edge where the read samples the memory (``R + 4`` in Control
units, Bus timing), with MEM_ADDRESS as the register file held it then. Every
odd twiddle entry that the register file takes must leave {odd, even} in
every table two edges after its bus edge, and each table must be written
once for each such pair. A run also fails if one of the idle gates passed
every edge. A run passes only with ``BENCH PASS`` from the locked bench and
``GATING PASS`` from the lockstep bench, and a level fails when its runs
together checked no search end, no memory read or no twiddle pair.

A small bench (``checks/gating_scan_tb.sv``) then drives the top alone
without bus traffic for four windows of 40 cycles. In core reset every
register gate passes every edge. While idle none passes. In shift mode
(``test_mode`` and ``scan_en`` high) every register gate and the bus clock
gate pass every edge and no SRAM is clocked. The last window repeats the
idle one after the shift.

Results
^^^^^^^

``make gating`` ran the twelve runs of each design file in our simulator on
the RTL of commit 3cb280c, in 39 s for both levels. The RTL has not changed
since. From commit 08dc6d9 the enable counts are held to the specification's
figures, and the grade runs too, at its own period of 885 ps. On that commit
``make gating`` passed at every level, in 17 s at four lanes, 22 s at two and
17 s for the grade:

=============================================  ===========  ===========  ===========
figure                                         4 lanes      2 lanes      grade
=============================================  ===========  ===========  ===========
runs with BENCH PASS and GATING PASS           12 of 12     12 of 12     12 of 12
core cycles compared                           2,085,688    3,586,722    2,085,688
mismatches                                     0            0            0
SRAM clock edges without chip enable           0            0            0
SRAM cycles with chip enable and no edge       0            0            0
gate edges due open, all passed                3,034,809    6,007,021    3,034,809
idle gate edges outside the rule               0            0            0
search ends checked                            20           20           20
memory reads checked                           41,933       41,933       41,933
twiddle pairs checked                          3,360        3,360        3,360
small bench windows passed                     4 of 4       4 of 4       4 of 4
runs with every SRAM count as the rules give   12 of 12     12 of 12     12 of 12
=============================================  ===========  ===========  ===========

Every count equals the one that the tables recorded from commit b79bae9
held, at both lane counts, so the rules give the RTL's accesses exactly,
including the two seeds of ``samples`` (CAP1 written 304 and 305 times), the
searches that a core reset cuts and the TWIDDLE reads of ``twiddle``. The
events of each run, the same at every level but for the cut hypothesis of
``reset_bus``:

====================  ==========  =================  =====  ==============  =============  =============  =================
run                   searches    hypothesis-blocks  beats  MEM_DATA reads  TWIDDLE reads  twiddle pairs  cycles cut by a
                                                                                                          core reset
====================  ==========  =================  =====  ==============  =============  =============  =================
``workload``          1           13                 1,280  8,192           0              256            0
``single``            1           1                  1,280  8,192           0              256            0
``four_blocks``       1           20                 1,280  0               0              256            0
``midway``            1           9                  1,280  8,192           0              256            0
``ends``              2           14                 2,560  16,384          0              256            0
``samples``, seed 1   1           1                  1,584  0               0              256            0
``samples``, seed 2   1           1                  1,585  0               0              256            0
``reset_core``        3, 1 cut    2                  3,260  0               0              256            4,984
``reset_bus``         1, cut      8                  1,280  0               384            538            116 (92 at two
                                                                                                          lanes)
``conflicts``         3           3                  3,840  1               2              256            0
``twiddle``           0           0                  0      39              547            262            0
``golden``            7           49                 1,280  0               0              256            0
====================  ==========  =================  =====  ==============  =============  =============  =================

The 39 MEM_DATA reads of ``twiddle`` and the one of ``conflicts`` address
memories 13 to 15 and reach no SRAM. ``reset_core`` cuts its second search
4,984 cycles into its only hypothesis, and ``reset_bus`` its default search
in the first pass of its third hypothesis, 116 cycles in (92 at two lanes).
Each cut search holds the rule to the cycle, since a cycle more or less
moves the count of every SRAM in use at the reset by one. A first draft of
the rule that started the transform on ``S + 24`` gave one cycle too many in
both runs, and the RTL, whose start is registered in LAUNCH and seen in
WAIT, gave ``S + 25``.
EVALUATIONS was read back after 19 of the 20 searches that ended, each time
with the hypotheses that the search's length gives.

CI runs these as ``make ci-gating``: ``make gating-level`` at each of the
three levels, then ``make gating-fails`` at four and at two lanes. It took
107 s on commit 08dc6d9. Until then it ran ``make gating gating-fails``,
which in a sub-make takes ``LEVEL`` from the environment and so ran the
four-lane level alone.

We found no fault in the RTL. In ``workload`` at 4 lanes (259,691 core
cycles) the idle gates passed these shares of the core edges:

=================  ==================
gate               edges passed
=================  ==================
sequencer          160,508 (61.8%)
bank address       160,006 (61.6%)
capture control    1,337 (0.5%)
register file      37,214 (14.3%)
=================  ==================

Bad inputs
^^^^^^^^^^

``make gating-fails`` builds the checks around each of the 21 copies in
``tests/cases/gating/``, each an RTL file with one enable term or test input
changed, in place of its file. It then holds each idle gate of the correct
RTL shut for two edges that its enable asked for, in ``samples`` with seed 1.
Five cases then damage the figures. Two raise one figure by one with the
check's ``--figure`` option, one names a figure table that does not exist,
and two use copies of the table that the target writes in the build folder,
one with a figure that is not a number and one without the TWIDDLE read's
row. Every case must fail, with the message that the make include gives for
it. All 30 failed at both lane counts on commit 08dc6d9 (27 s and 28 s, the
derivative with ``LEVEL=cd_estimator_l2``):

=====================================  ==========  ===================================================
copy                                   run         caught by
=====================================  ==========  ===================================================
register file without the read         twiddle     mismatch (the ID read returns X)
pipeline terms
register file opened by writes only    twiddle     mismatch
register file without ``tw_write``     twiddle     mismatch, TW0 written 82 times for 14 pairs
register file without search done      samples     IRQ_STATUS.DONE not set after FINISH
register file without capture done     samples     mismatch
register file without core reset       twiddle     mismatch, gate shut in core reset, both benches
register file open on every bus edge   twiddle     edges outside the rule, idle windows
sequencer without ``start``            samples     mismatch
sequencer without ``done``             samples     ``done`` high for a second cycle
sequencer without reset                twiddle     gate shut in core reset, both benches
sequencer enable tied high             twiddle     edges outside the rule, idle windows
bank address without ``start``         samples     mismatch
bank address without reset             twiddle     gate shut in core reset, both benches
bank address with ``scan_en`` low      twiddle     shift window only
capture without ``write_pending``      samples     mismatch
capture without ``done``               samples     mismatch of capture's ``done``
capture gate's test input low          twiddle     shift window only
``sram_256x128`` gate enable high      twiddle     SRAM edges without chip enable, both benches
``sram_256x64`` gate enable high       twiddle     SRAM edges without chip enable, both benches
WS4 read with each second-bank read    samples     enable counts, WS4 +5,892 cycles (+8,704 at 2 lanes)
CAP4 enabled through a search          samples     enable counts, CAP4 +12,332 cycles (+24,620 at 2
                                                   lanes)
each idle gate held shut               samples     mismatch
TWIDDLE read's TW0 figure 2            twiddle     enable counts, TW0 809 cycles, 1,356 by the rules
hypothesis-block's WS0 figure 6,017    samples     enable counts, WS0 6,016 cycles, 6,017 by the rules
figure table missing                   twiddle     table not read
figure that is not a number            twiddle     unparsed line
table without the TWIDDLE read's row   twiddle     the rules do not give the run's counts
=====================================  ==========  ===================================================

No copy survives. The capture gate without ``done`` passed a first version
of the bench that compared the ports alone. Capture's ``done`` then stays
high until the next capture, but it only clears the register file's pending
search, and the next CAPTURE | SEARCH sets that flag on the same edge on
which its start clears ``done``, so nothing reaches the ports. The
comparison of the gated units' outputs was added for it. The copies with a
gate always open, or open on every bus edge, change no function either and
are caught only by the rules and the idle windows.

The two copies with an extra read stand for two survivors of sign-off's
mutant check on the gated RTL, which the locked bench and the lockstep bench
both pass. One enables WS4 on every cycle that issues a read of a working
store's second bank, and the other holds CAP4's chip enable high for the
whole of a search, in each top. Every other check passes on both, and each
fails on its own SRAM's count alone. Made in the request logic itself, the
first mutant also trips the RTL's two-request assertion, because WS4 is
written in some of those cycles. The synthesized netlist that the mutant
check works on has no assertion, so the copy adds the term to the registered
enable instead, and its address in the added cycles is 0 rather than the
issue's. We also ran all twelve runs on both copies at both lane counts,
against the recorded tables before and against the rules on commit 08dc6d9.
Eleven fail on the one count each time, two of them in searches that a core
reset cuts, and ``twiddle`` passes, since it has no search.

Both remain survivors of the locked bench, and sign-off counts them as such.
In the mutant record of run 32 (release 1.5, four-lane block) mutant 23 is
in the draw over all modules and mutant 91 in the control draw, both with
the verdict "survived" and no run that caught them, among 28 of 30 and 17 of
20 caught (93.3% and 85%). Sign-off replaces a mutant only when a proof
shows that it changes no output, and sets a survivor aside only when all it
changes is a RAM's pins while idle, reads that no output uses, or one
address bit at every access. The record shows neither for these two. The
equivalence proof of each left an empty log under its CPU limit, so it gave
no answer. The analysis that sets survivors aside stopped without a verdict
for mutant 23, and for mutant 91 it found a trace, in frame 1,299, in which
the change does not fit its rule. The gating check's counts catch both, and
each level's sign-off now plants both as faults (Sign-off faults below).

What these checks leave open:

- The SRAM gates are the same in both copies, so no ungated macro is
  compared. The edge count and the SRAM model, whose read data goes to X in
  a clocked cycle without the chip enable, stand for that.
- The register file's rule is a bound. A gate that passed one edge too many
  within three edges of a request would pass the check.
- The bank address unit's pass records and exponents are compared only
  through the SRAM pins and the ports, because they differ between the
  copies while no record is valid.
- Shift mode is checked for 40 cycles of an idle design, on the RTL. The
  runs use the bench's regular ``axi_phase``. The netlist, the layout and
  the timing of the new gates are outside these checks.
- Each copy was run on one run only, ``twiddle`` or ``samples`` with seed 1,
  except the two with an extra read.
- The counts are totals for a run. An access moved to another cycle, or to
  another address, of the same SRAM passes, except across a core reset that
  cuts a search. Only the chip and write enables are counted.
- The figures were derived from the documented schedule and the RTL, and
  the runs show that the two agree. A fault shared by the specification and
  the RTL would pass.
- The rule for a cut search covers a core reset within the grid. A reset in
  the golden section or the search's last steps, a bus reset that drops the
  response of a memory access or of a write that changes state, and a
  memory read that meets a core reset stop the check as not covered. No
  run of the bench has one.
- The number of hypotheses of a search comes from its length. Only the
  EVALUATIONS read-backs check it apart from that, after 19 of 20 searches.
- The grade runs the four-lane RTL, so at RTL level its counts are the
  four-lane block's. Its failure cases are not run.

Sign-off faults
^^^^^^^^^^^^^^^

Each level's sign-off configuration plants the two survivors as faults,
each a patch in ``tests/cases/faults/`` for ``patch -p1`` whose first lines
call it a deliberate test bug. ``ws4_read.patch`` changes
``rtl/bank_address.sv`` as the copy in ``tests/cases/gating/`` does, and
``cap4_search.patch`` (``cap4_search_l2.patch`` at two lanes) changes the
level's top. The command of both is ``make gating-accesses`` with the
level's ``LEVEL``, the gating check's counts on ``samples`` with seed 1
alone, in about 2 s. It must pass on a clean copy and print "enable counts:
WS4 chip enable high in" or "enable counts: CAP4 chip enable high in" with
the patch. The model's test of the case files leaves the folder out, as it
does the other checks' folders.

``signoff validate`` accepted the three configurations, and ``signoff run
signoff/LEVEL.toml --only faults`` (signoff 1.6d) on commit 1a68cfa caught
both faults at every level:

======================  ==================================  ==================================  ========
level                   WS4 read                            CAP4 through a search               run time
======================  ==================================  ==================================  ========
``cd_estimator``        11,780 cycles, 5,888 by the rules   12,588 cycles, 256 by the rules     5 s
``cd_estimator_l2``     14,592 cycles, 5,888 by the rules   24,876 cycles, 256 by the rules     5 s
``cd_estimator_34g``    11,780 cycles, 5,888 by the rules   12,588 cycles, 256 by the rules     4 s
======================  ==================================  ==================================  ========

The clean copy passed each time. Only the faults check ran, so these runs
are no sign-off.

Continuous integration
----------------------

CI runs ``make ci`` on every landing. It should finish in 20 minutes and is
stopped after 180. The four-lane block's part is listed in the README
(Building and testing). We also run the two-lane derivative
(``LEVEL=cd_estimator_l2``), because it shares the RTL below its top, the
flow scripts, the common layout settings and every project check with the
four-lane block, so a change made for one level can break the other without
any sign in the four-lane results. For the derivative CI runs, in this
order:

- synthesis and the flow through placement, the floorplan check and its
  failure cases, the layout's constrained check, the equivalence of the
  placed netlist and the spare check on the placed DEF;
- ``signoff run --early`` on the placed DEF;
- sign-off's lock, design and bench checks on ``signoff/cd_estimator_l2.toml``.

The layout part comes first so that a landing still shows the derivative's
floorplan when its bench check fails. The bench check and our ``make
check-bus-hold LEVEL=cd_estimator_l2`` build the testbench with the design
file's defines (``DUT_TOP=cd_estimator_l2``).

The derivative's coverage and mutants are left out of CI and run in its
own sign-off. They took 2.3 of the 8 minutes of the four-lane part, and
judge the RTL below the top, which both levels share, with the bench that
both share. The failure cases of the constrained and spare checks do not
depend on the level and run in the four-lane part alone.

The four-lane part took 8.0 minutes from an empty build folder. The
derivative's part (``make ci-derivative``) took 4.8 minutes by itself from
an empty build folder on commit c868bb2, of which sign-off's function checks
were about 0.8, synthesis and the flow through placement 0.7, and
``signoff run --early`` 1.7.

Floorplan check at both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's checks read the layout's settings from the common file and
the level's own (``flow/config.tcl`` and ``flow/levels/``), and refuse a
setting that both name and any command that they cannot read. The
floorplan check takes the wrappers, their facing and their place in a
stack from the level's macro columns:

=============================  ==========================  ==========================
rule                           four-lane block             derivative
=============================  ==========================  ==========================
wrappers                       CAP0-4, WS0-7, TW0-3        CAP0-4, WS0-7, TW0-1
stacks                         centred on the midline      split to the core's edges
free bands                     10 um corridor at each end  channel at the midline
read data                      at the ends                 toward the midline
clock pins                     within 3 um of the midline  within 3 um of the core's
                                                           edge
single macros                  none                        TW0 and TW1 upright at the
                                                           south end, clock pin on
                                                           their north edge
=============================  ==========================  ==========================

On the placed DEF the derivative's channel runs from y 87.24 to 97.20 um.
Its failure cases turn CAP0 to face the other way, turn it over so that its
read data and clock pin change ends (the four-lane turn at the derivative),
lower the die by 0.56 um and name ``macro_halo`` in a second file. Each
one is refused at both levels.

Port buffer guard
~~~~~~~~~~~~~~~~~

Placement gives every switching port a buffer of its own: the layout tool's
port buffering for the data ports, and one buffer each, placed by hand, for
``test_mode`` and ``scan_en``. Repair may remove a buffer it judges
useless, and placement's setup repair once did so at ``sample_valid`` in a
layout of the derivative. The flow therefore checks the ports after each
repair or resize: after placement's repair, after the repair that follows
the tree, after hold repair at each corner, after routing's repair, after
each corner's hold ECO that changes the layout, and in finish. Before the
check, every stage but finish puts back the buffer of an input that lost
it, by the same insertion that placement uses, and logs the port; the
stage's legalization then places the buffer. A stage stops with FLOW-FAIL
when a port still breaks the rule below, and finish only checks. The
grade's repairs at 885 ps took the buffers of ``sample_valid`` (placement,
in a closure attempt) and ``s_axi_awaddr[3]`` (the SS hold session), and
both were put back.

- An input port that is not a clock and has loads drives exactly one pin,
  the input of a buffer or inverter.
- An output port is driven by exactly one buffer or inverter, which drives
  nothing else.
- A clock port gets its buffers from the tree, an input without loads and
  an output on a tie cell never switch, and these are counted and skipped.

Hold buffers that repair adds between a port and its buffer keep the rule.
At both levels every stage reports 211 inputs and 80 outputs with their own
buffers, and skips ``clk`` and the four unused address bits
(``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``). The port buffers are
not put under ``set_dont_touch`` to prevent the removal, because that would
also stop repair from sizing them. Port buffering inserts each as a
``BUFx3_ASAP7_75t_SL``, and none of the four-lane block's 289 is left at
that size in the released layout, so its layout would change.

``make port-buffers`` runs the same check on the finished database.
``make port-buffers-fails`` removes one buffer from each of two copies of
the placed database and joins the port to the net beyond it. The check
must refuse both:

============================  ================================================
copy                          refusal
============================  ================================================
``sample_valid`` unbuffered   the input drives a lone AND gate in the capture
                              unit
``s_axi_rvalid`` unbuffered   the output shares its inverter with the bus
                              slave's logic
============================  ================================================

Power checks
------------

Release 1.5 is to gate each SRAM's clock with its chip enable and to stop
the register groups that run free while the block is idle. Three scripts
measure that work on any level's finished layout, before and after the
change. They read the level's build folder unless ``POWER_BUILD`` names
another, such as a released run's, and read it in place. CI does not run
them, because it builds no finished layout. Every SRAM figure rests on the
kit's typical-only abstract views of the SRAMs or on the specification's
estimates, so the scripts mark those figures and every total as estimates.

SRAM clock edges
~~~~~~~~~~~~~~~~

``make sram-edges`` runs the testbench's ``workload`` run on the finished
netlist (``6_final.v``) in our simulator, at the level's period and with the
design file's defines, the kit's cell models (each cell as its RVT twin) and
the SRAM models of ``tb/models``. A monitor, ``checks/sram_edge_count.sv``,
is bound into every SRAM model. It counts the rising edges at ``clk`` and
takes ``ce_in`` as it stood before the edge's time step. Without cell delays
the flop that drives ``ce_in`` can switch in that time step before or after
the edge, and a gated clock has no falling edge to sample on, so neither of
those values would serve.

The script prints each SRAM's edges, those with ``ce_in`` high, low and
unknown, then the sums by kind (CAP, WS, TW) and in all. Edges with an
unknown enable are not judged, and the script names the last of them. In run
29 they were the first seven edges of each SRAM, before the reset reached
the enable flops. The target is no edge with ``ce_in`` low. Any such edge
makes the script exit 1, except with ``SRAM_EDGES_OPTIONS=--report-only``,
where it exits 0 and still prints TARGET MISSED with the count. The
simulator's Verilator mode ran the workload about six times slower than its
event-driven mode in run 29, so the count uses the latter (Tools, section
Power checks).

Idle power
~~~~~~~~~~

``make idle-power`` runs our own bench, ``checks/idle_tb.sv``, on the
finished netlist. It resets the block as the testbench does and writes
GRID_START, GRID_STEP 500, GRID_COUNT 1, TOLERANCE 1000 and BLOCKS 0. A grid
of one point with a tolerance of at least twice the step is a search of one
hypothesis (Interface, section Operation), here on one block. It then writes
CAPTURE | SEARCH and offers 1,280 random beats. The twiddle tables keep
their reset contents, which do not change the power. From a quarter period
after the first falling clock edge that sees ``estimate_valid`` low again,
the bench dumps the block's nets and cell pins to a VCD for exactly 10,000
core cycles at the level's period, with ``axi_phase`` and the bus clock
running as the DSP drives them and no bus transfer. A marker in the bench
closes the window, so that the VCD spans exactly the window.

The script checks that the VCD holds 10,000 rising edges of ``clk`` over
10,000 periods. It then runs ``checks/idle_power.tcl`` in OpenSTA at TT,
with the TT libraries of the three flavors, the SRAMs' own views from the
platform, the netlist, sign-off's TT parasitics of the layout, the
functional SDC and the VCD. Every pin must take its activity from the VCD,
and the timer must give no warning. The timer writes the power of every
instance, which the script sums into groups:

=============================  ============================================================
group                          instances
=============================  ============================================================
leakage                        every instance, standard cells and SRAMs apart
running clock tree             cells that drive a clock network: the tree's buffers and
                               inverters and the clock gates, whose dynamic power includes
                               their nets' switching; a branch behind a stopped gate adds
                               nothing but leakage. The branch behind the divider's gate is
                               also given alone.
bus domain                     the registers on ``axi_clk`` and the logic cells that feed
                               only them or the bus outputs
rest                           SRAMs, other registers and other logic
=============================  ============================================================

The sum of the instances must match the timer's own total within 1%.

``make search-power`` runs the same bench and timer over 10,000 core cycles
of the search alone, from 500 cycles after the capture's last beat, which
lies inside the one hypothesis at both lane counts. With the idle figure it
gives the current step when a search starts (Integration, section Power of
release 1.5). The bench fails if the estimate comes before the window
ends, and ``make search-power-fails`` asks for a window of 30,000 cycles to
see that happen.

Workload power split
~~~~~~~~~~~~~~~~~~~~

``make power-split`` splits sign-off's power of the workload at TT
(``power_mw``) by group, from the files of its power check. The SRAM
estimates of the limits file (6.0 mW for each 256x128 and 3.5 mW for each
256x64 macro, 6.38 and 3.72 mW for the grade) appear in neither
``power/instances.tsv`` nor the macro views that sign-off writes, which are
the kit's views. Sign-off adds them to the total alone, so the script takes
the total less the instances as their share and requires it to equal the
limits file's estimates for the level's macros. The SRAMs' kit power is
split into the clock pin, from the views' clock-pin energy and the activity
at each ``clk`` in sign-off's annotation, and the other pins. Clock tree and
registers are sign-off's own clock and register groups.

Failure cases
~~~~~~~~~~~~~

Each script fails on a missing input, an input it cannot parse, a crash or a
time-out of a tool it runs (30 minutes each), and never reports a figure
then. The failure targets show it on the level's layout and on the bad
inputs that ``tests/cases/power/write_cases.py`` writes into the build
folder:

=====================  =================================================  ==================================
target                 input                                              message
=====================  =================================================  ==================================
``sram-edges-fails``   absent netlist                                     cannot read
``sram-edges-fails``   a netlist that the simulator refuses               the simulator ended with exit code
``sram-edges-fails``   the workload run given 5 s                         ran over 5 s
``sram-edges-fails``   a log without the bench's closing lines            no end of the workload run
``sram-edges-fails``   a log with the CAP2 monitor line garbled           cannot parse the monitor line
``sram-edges-fails``   a log without the WS3 monitor line                 missing from the monitor's output
``idle-power-fails``   absent parasitics                                  cannot read the parasitics
``idle-power-fails``   ``estimate_valid`` disconnected in a netlist copy  estimate_valid never fell
``idle-power-fails``   a VCD of four core cycles                          fewer than the window's 10000
``idle-power-fails``   parasitics that the timer refuses                  the timer failed
``idle-power-fails``   the timer given 10 s                               the timer ran over 10 s
``idle-power-fails``   a table of power with a garbled row                cannot parse
``power-split-fails``  a folder without sign-off's files                  cannot read
``power-split-fails``  a copy with a garbled row of the power table       cannot parse
=====================  =================================================  ==================================

The figures of release 1.4's three layouts, the baseline of the next
release, and the scripts' run times are in the run record Power baseline of
release 1.4 (run 29).