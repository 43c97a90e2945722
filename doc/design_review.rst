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
