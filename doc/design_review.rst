Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below came with a
failing case, and the plan was fixed before the specification was written. A
second reading of the plan, again with nothing run, gave the cases S1 to S5.
Each row names the test or run that covers it.

Findings
--------

====  ==========  ==========================================================  ===============================================  ===========================================
id    severity    failing case                                                fix                                              covered by
====  ==========  ==========================================================  ===============================================  ===========================================
R1    serious     The DIF butterfly on bit-reversed input with the forward    Inverse twiddles indexed by the bit-reversed     model tests ``R1 forward``, ``R1 inverse``;
                  twiddles conjugated gives every span-1 twiddle 1, so no     group (specification, Schedule).                 bench run ``single`` (bit-exact output)
                  inverse transform (relative error 1.28 at 2,048 points).
R2    serious     With 2,500 ps/nm steps, a truth at 26,250 leaves both       Grid step 1,000 ps/nm or finer (see S5).         model test ``R2 miss rate``; bench run
                  neighbours on the plateau, and noise picks the bracket.                                                      ``midway``
R3    serious     X's last pass still writes X's final half while the cost's  X reads issued 8 cycles behind Y's, Y's kept     assertion in the working-store control in
                  first X reads arrive, so one SRAM gets a read and a write.  samples delayed to match.                        every bench run; bench run ``single``
R4    serious     A core reset sampled on an odd core edge lets the slave     Core reset on bus edges: the slave's hold        bench run ``reset_bus``
                  accept a write that the core, already in reset, loses.      first, the core's reset one bus cycle later.
R5    serious     A flop divider breaks either the skew or the bus sinks'     ICG divider with a phase flop, beside the bus    clock report of the first clock tree;
                  insertion delay.                                            logic at the core tree's leaf level.             sign-off timing in both modes
R6    moderate    A reset during capture with ``sample_valid`` low leaves     Every clock gate open while its domain's reset   bench run ``reset_core``; four-state reset
                  the gated capture pointer unchanged.                        is asserted.                                     simulation
R7    moderate    Core reset cleared registers that have other defaults.      Reset loads every documented default.            bench runs ``reset_core`` and ``reset_bus``
R8    moderate    Twiddle staging paired entries 6 and 9, replacing entry 8   Staging keeps the word address; an odd entry     bench run ``twiddle``
                  with OKAY responses.                                        for another word gets SLVERR.
R9    moderate    The clock insertion margin is 17 ps, not 30 to 100.         Measure the first tree's rate; move the lane     clock report of the first clock tree, in
                                                                              channel west if under 30 ps of margin.           runs/
====  ==========  ==========================================================  ===============================================  ===========================================

Second reading
--------------

====  ==========  ==========================================================  ===============================================  ===========================================
id    severity    failing case                                                fix                                              covered by
====  ==========  ==========================================================  ===============================================  ===========================================
S1    serious     Twiddle writes, memory reads, a second start or parameter   During capture and search these get SLVERR and   bench run ``conflicts``
                  writes during a search collide with the lanes or make       have no effect; status reads stay allowed.
                  costs incomparable, all with OKAY.
S2    moderate    A coarse minimum at the grid's first or last point has no   The bracket is the minimum plus and minus one    model test ``grid ends``; bench runs
                  neighbour, so the bracket was undefined.                    step, even beyond the grid's ends.               ``ends`` (cases ``low_end``, ``high_end``)
S3    serious     Read one way, the phase flop enables the ICG one core       After an ``axi_phase`` cycle the flop disables   every bench run (the bus clock is the
                  cycle early, and ``axi_clk`` is half a bus period off the   the ICG, so the next pulse passes two edges      bench's own, from the DSP's definition)
                  DSP's bus clock.                                            later.
S4    serious     A one-cycle ``rst_n`` low on an odd core edge is never      A low sample is kept as a request until the      bench run ``reset_bus``
                  seen on a bus edge, and on an even one the hold and the     hold has acted and the core's reset has lasted
                  core reset release together with no reset at all.           a full bus cycle.
S5    moderate    With one block, a truth midway between 1,000 ps/nm grid     Default grid 500 ps/nm and 101 points: the       model test ``grid step study``
                  points may leave too little of the dip to win (2.5 to 4 %   1,000 ps/nm grid missed 2.5 to 4 % of midway
                  of midway records missed in the model).                     records on one block, the 500 ps/nm grid none.
====  ==========  ==========================================================  ===============================================  ===========================================

ECO 1, reading of the plan
--------------------------

A reading of the plan for ECO 1 (the hold flop on the bus clock), before the
specification was changed, gave the cases E1 to E5.

====  ==========  ==========================================================  ===============================================  ===========================================
id    severity    failing case                                                fix                                              covered by
====  ==========  ==========================================================  ===============================================  ===========================================
E1    moderate    Once the hold flop is on ``axi_clk``, ``rst_n`` is          The hand-off check lists each port's capturing   hand-off check (``make handoff``) and its
                  captured by both clocks, and a view that keeps one clock's  and launching clocks, and fails a port that      bad case in ``make handoff-fails``
                  arcs can be optimistic by up to the gap between the trees   both reach unless its arcs are compared against
                  (about 6 ps at the tree stage), under the 8 ps tolerance.   the layout's paths from each.
E2    serious     A pin-only change keeps the bus-edge enable, while the      The specification keeps the enable in the        sign-off equivalence of the ECO's netlist
                  natural RTL drops it, so equivalence fails. Kept, the       patched RTL; metal-only is judged by             with the patched RTL; sign-off hold at FF
                  enable makes a same-edge hold path from the phase flop,     equivalence with it; the path from ``phase``     on ``u_clock_divider.phase`` to the hold
                  which falls on every bus edge.                              into the hold flop is read at FF.                flop, in the bus group of the hold table
E3    moderate    A clock tap from the nearest bus leaf can add delay and     The tap's length and the hold slack of every     the reading of the 1.0 layout in the ECO's
                  cost hold on the paths into the moved flop with no cell     path into the flop are read before choosing;     run record; the clock report and hold
                  allowed to fix it, and the clock and hold reports group     named timing cells may be added with their       table, both grouped by clock
                  sinks by instance name.                                     reason; both reports group by clock.
E4    serious     The multicycle exception kept with ``-start`` on a bus      The exception is removed from the functional     sign-off setup on the hold flop's paths to
                  clock launch would give those paths two bus periods         and the wrapper's flat constraints, and the      ``s_axi_*ready`` against one bus period;
                  (3,764 ps), and its bench assertion cannot tell, since      paths to the READY outputs are read against      sign-off's exceptions check; the
                  every bus flop changes only on bus edges. The 1.0 note      one bus period. The integration notes are        integration notes
                  that the exception reaches no port is wrong.                corrected.
E5    moderate    A bench run cannot fail on a timing or a view fault.        Each finding is covered by a check that can      the last column of these tables
                                                                              fail on it.
====  ==========  ==========================================================  ===============================================  ===========================================
