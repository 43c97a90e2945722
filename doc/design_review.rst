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

ECO 1, review of the change
---------------------------

Before the ECO was built, the change was read against the requirements and
the specification by a reviewer with no part in it, and the cases below were
worked through the patched RTL, a copy of the 1.0 netlist with the flop's
clock pin moved, and the 1.0 layout. A side-by-side simulation of 1.0 and the
patched reset control with its own slave drove the directed cases and then
400,000 cycles of random traffic with ``rst_n`` and ``s_axi_aresetn`` pulses,
once with ``axi_phase`` drawn at random too, and gave no difference at any
core edge against each other or against a model of the specification. The
bench's twelve runs, the four-state reset check and the scan shift check
passed on the patched RTL and the moved netlist.

====  ==========  ==========================================================  ===============================================  ===========================================
id    severity    failing case                                                fix                                              covered by
====  ==========  ==========================================================  ===============================================  ===========================================
F1    moderate    The moved flop's launch comes down the divider's branch,    The paths out of the flop are read with those    sign-off hold at FF in both modes on
                  which leaves the core tree at the trunk, so its paths into  into it before the tap is chosen, and the ECO's  ``u_reset_control.bus_hold`` to its chain
                  core flops lose most of their clock pessimism credit. On    record gives both. They keep over 20 ps on       successor's SI and to ``core_reset``; the
                  release 1.0's layout its scan successor's SI falls from     release 1.0's layout, so no cell is needed; a    ECO's own path table (``make eco1-paths``)
                  +43.3 to +23.9 ps at FF (sign-off, runs 7 and 10), and      named hold cell on that SI net would be the fix
                  ``core_reset`` from +58.3 to +54.4 ps (layout tool). On     otherwise.
                  the older layout of run 6, whose successor is another
                  flop, the same move gave -6.2 ps.
F2    minor       The bad case of ``check-bus-hold-fails`` has no             The ECO's bench patch gives the bad case an      ``make checks-fail`` on the patched RTL
                  ``axi_clk`` port, so it no longer builds in place of the    unused ``axi_clk`` input, and the bench states   (``check-bus-hold-fails``)
                  patched reset control, and the bench still gives the        what the probe and the port view are for.
                  multicycle exception as the probe's reason, while the
                  moved flop can no longer change off a bus edge.
F3    minor       A write whose address alone (or data alone) was taken       The interface states the outcome, and run        bench run ``reset_core`` with the split
                  before the hold completes after the reset, on the register  ``reset_core`` gains the split write. 1.0        write
                  defaults and with the address from before the reset (AW on  behaves the same, so the ECO does not cause it.
                  bus edge 134, ``rst_n`` low on 136, W on 142, the write
                  acts on 144). The interface was silent on it.
====  ==========  ==========================================================  ===============================================  ===========================================

The cases that came out unchanged, all simulated except where said:

- ``rst_n`` low for one core cycle on a bus edge and between two, and low for
  two bus cycles, give the sequence of the specification's table.
- ``rst_n`` low in mid-transfer: a write taken on the hold's edge acts before
  the core reset and its BVALID waits through it, waiting B and R responses
  stay up until their READY, and a read taken on bus edge R completes on
  R + 6 whether the low sample falls in its first, second or third stage.
- The first access after the reset: requests held high through the hold are
  taken on the bus edge after the one that ends it.
- ``s_axi_aresetn`` alone, and low with or one bus edge after a short ``rst_n``
  low, leave the hold and the core reset as ``rst_n`` alone does.
- Shift mode: the divider's gate is open and ``scan_en`` selects SI, so the
  enable has no effect and the flop shifts on every pulse. The scan shift
  check passes on the moved netlist (by simulation; its hold is F1).
- The bus-edge enable is exact in functional mode for any ``axi_phase``
  sequence, and the path from ``phase`` keeps over 100 ps of hold at FF.
- Without the multicycle exception, the paths to the slave and the READY
  outputs keep one bus period, and the exception never reached
  ``core_reset`` (reasoned and timed).
- A timing model written for a small netlist whose input is captured by both
  clocks takes the tighter capture into the setup arc, so ``rst_n`` is
  bounded, and the two captures of ``rst_n`` differ by 35 ps at SS, more than
  E1 expected (timed, not simulated).
- Equivalence: registers are the same and clocks are compared, so the ECO's
  netlist is proved against a netlist of the patched RTL (run).

Left undecided by the review: netlist runs from random two-state starts (run
on the RTL only), and whether sign-off's mutant step counts a mutant that
drops the moved flop's enable, which no longer changes behaviour, as a
survivor.

Base layers with spare cells, reading of the plan
-------------------------------------------------

The plan for release 1.2 (spare cells, ECO 1 rolled into the RTL, the tree
stage's SLVT over-repair fixed at its cause, a metal revision) was read
against the requirements, the released specification and runs, and the flow
scripts, with cases worked through by reading. It found five serious faults
and three moderate ones, and the plan was changed for each.

====  ==========  ==========================================================  ===============================================  ===========================================
id    severity    failing case                                                fix                                              covered by
====  ==========  ==========================================================  ===============================================  ===========================================
B1    serious     Holding ``scan_en`` at its mode value in every layout       ``scan_en`` is held at 0 for setup repair only;  the scan-enable check after the tree and on
                  stage removes its buffer tree, because repair of slew,      slew, capacitance, fanout and hold are repaired  the finished layout (``make
                  capacitance and fanout skips a constant net, and the 5,803  with it free.                                    scan-enable-check``), and its bad case with
                  SE pins hang on the port buffer, too slow for the                                                            every SE pin on the port buffer
                  shift-to-capture edge at 10 ns. Sign-off cannot see it,                                                      (``make scan-enable-check-fails``)
                  since no mode lets ``scan_en`` switch.
B2    serious     A spare flop with its clock tied passes sign-off's          The flow's check accepts lines that name the     the layout's constrained check at placement,
                  constrained check but fails the flow's own at placement,    spare prefix, with a written reason.             tree and routing, and its bad case with a
                  tree and routing (an unclocked register, unconstrained D),                                                   functional flop unclocked
                  so CI fails.                                                                                                 (``make constrained-check-fails``)
B3    serious     A spare flop on the tree beyond the latest sink is          Spare flops have their clock tied, and an ECO    the spare check (a spare flop's CLK on its
                  balanced into it, about 45 ps later for a cluster 60 um     that uses one taps the nearest leaf.             cluster's tie net), and the clock report's
                  north of the spine at the east end, over the 350 ps                                                          insertion limit
                  insertion limit (310.2 ps today, 0.77 ps/um).
B4    serious     Sign-off entries for the spares match nothing and fail,     No entry. The specification says why, and the    sign-off on the 1.2 layout with no entry;
                  since structure counts constant outputs only at the         own spare check carries the proof.               the spare check and its bad cases (input
                  block's ports, and equivalence and the RTL check compare                                                     open, input on a rail, output loaded)
                  only what an output, macro or loop can see.
B5    serious     Rolling ECO 1 into ``rtl/`` makes its patches fail to       The roll-in commit removes ECO 1's targets,      CI on the roll-in commit, which would fail
                  apply, and ``make signoff`` and the hand-off default would  configuration, patches and hand-off default.     on a patch left to apply; sign-off's RTL
                  still run ECO 1 on the new base, while ``make               Releases 1.0 and 1.1 are built from their        equivalence of the 1.2 netlist against the
                  signoff-1.0`` would build 1.2's RTL under 1.0's name.       commits with written commands.                   rolled-in RTL
B6    moderate    The scan scripts and the scan-shift check take flops by     The spare prefix is left out of scan swap,       the scan-shift check (16 chains, every
                  cell type, so a spare flop is swapped and stitched into a   stitching and the check, and the                 functional flop) and the spare check's bad
                  chain or fails the chain count.                             specification's scan rule says which flops it    case with a spare flop in a chain
                                                                              covers.
B7    moderate    The cluster grid must also keep out of the north corridor   The specification names both corridors and the   the spare check (no spare inside a
                  and off a margin along WS2's pin edge, where closure found  pin-edge margins.                                blockage or corridor) and its bad case
                  routing cells at 120%.
B8    moderate    Synthesis folds the zero revision into the read-data mux,   Tie cells for each bit behind a wrapper, kept    the revision test (``make revision-test``):
                  so raising it takes about ten spare gates across several    through synthesis, so that raising it is a pin   a gate simulation reads revision 1 and
                  clusters, on 40 to 80 um wires in a 941 ps path.            change in metal.                                 equivalence proves it; the bench reads 0 on
                                                                                                                               release 1.2
====  ==========  ==========================================================  ===============================================  ===========================================

Two-lane derivative
-------------------

One reviewer, given the requirements, the plan for the two-lane derivative
``cd_estimator_l2``, its limits and the released four-lane design, worked the
floorplan, the testbench and the records through it by reading. It found five
serious faults and three moderate ones, and the plan was changed for each.

====  ==========  ==========================================================  ===============================================  ===========================================
id    severity    failing case                                                fix                                              covered by
====  ==========  ==========================================================  ===============================================  ===========================================
D1    serious     The top builds TW0 to TW3 whatever the lane count, so a     The derivative has its own top with the same     sign-off's macros check on the derivative
                  wrapper around ``cd_estimator`` with two lanes gives 17     ports and instance names and 15 SRAM wrappers.   (15 macros); the four-lane synthesized
                  macros for a floorplan of 15, and the wrapper's level       The four-lane top is left as it is. The          netlist's hash, equal to run 13's; the
                  leaves the generated clock's source pin unmatched. A        interface says what a bus access aimed at        bench run ``twiddle`` at both lane counts
                  generate block would rename TW2 and TW3 in the four-lane    tables 2 and 3 returns on the derivative.
                  netlist.
D2    serious     The plan's 31,000 cells leave out that the cost             Estimate about 27,000 cells and a ceiling of     first synthesis (26,858 cells, 3,801.9 um2);
                  accumulator halves with the lanes. At about 27,000 cells    54,000; the floorplan is chosen by global route  the floorplan stage, which fails on a macro
                  the 52% rule at 1.4:1 gives a core of about 253 x 180 um,   before the outline is fixed (D3).                outside the core; sign-off's size check
                  and the stacked macros do not fit with their corridors.
D3    serious     Without the north corridor the four-lane routing fix is     At least three floorplans at 52% and 1.4:1,      the floorplan study (``runs/l2_floorplan.rst``);
                  undone: the working stores' read data leaves both ends of   each from the data flow, judged by global route  the route stage, which fails on any
                  their pin edges, and two corridors need a core about 191    (first draw and two seeds) and placed timing.    overflow; ``make route-seeds``
                  um high.
D4    serious     The shared testbench fails every completed search at two    The specification derives the two-lane search    sign-off's bench check on both levels, all
                  lanes: its length monitor, ``search_length()``, the cases   length and latency, the model writes both        twelve runs each
                  and the drain hold for four lanes only.                     lengths into each case, and the testbench
                                                                              chooses by ID[7:0].
D5    serious     A new locked limits file makes the lock check fail on       The copy lands first. The README says that a     sign-off's lock check on both levels, in CI
                  every earlier release's sign-off and on main until the      release's sign-off is repeated against the
                  copy lands.                                                 lock as it stood at that release.
D6    moderate    The derivative's limits had no outline goal and a cell      Ceiling 54,000 cells; the outline joins the      sign-off's size check, and the die-area goal
                  setting that would allow 93,000 cells.                      configuration once the study fixes it.           in the derivative's configuration
D7    moderate    CI gets a second flow, early run and mutant draw, and       The derivative's lock, design, bench, synthesis  the CI run time on the release commit
                  mutants alone took about 43 minutes in the release run.     and flow through placement run in CI; its
                                                                              coverage and mutants run in its sign-off.
D8    moderate    The plan's cycle figures are schedule bounds, and the       The specification derives the two-lane figure,   the bench's ``FIGURE hypothesis_cycles`` and
                  start and drain do not double.                              and the bench measures it.                       sign-off's goal of at most 25,200
====  ==========  ==========================================================  ===============================================  ===========================================

34 GBd speed grade
------------------

A reading of the plan for the speed grade ``cd_estimator_34g``, against the
requirements, the grade's locked limits, the locked testbench and the
released design, worked the outline, the flow's choice of level, the power
grid and the rule for a missed period through by hand. It found five serious
faults and three lesser ones, and the plan was changed for each. The lesser
ones share the last row.

=====  ==========  ==========================================================  ===============================================  ===========================================
id     severity    failing case                                                fix                                              covered by
=====  ==========  ==========================================================  ===============================================  ===========================================
G1     serious     The plan's 40,000 to 44,000 cells overfill the fixed die.   An area budget of about 6,500 um2 after          synthesis's area and the floorplan check's
                   With 21,067 um2 of macros on the 52,040 um2 core, the       synthesis and scan. The speed comes mainly from  utilization at 52% within 1% (``make
                   utilization check (52% within 1%) allows about 6,514 um2    repair in placement, tree and routing, which     layout-check LEVEL=cd_estimator_34g``);
                   of cells after scan, 9% above release 1.2's 5,975 um2, and  starting utilization does not count.             sign-off's goal ``die_area_um2``
                   44,000 cells would be about 53.2% before any upsizing.
G2     serious     A retiming parameter would pass through ``transform`` into  The grade's top is ``cd_estimator``. A retimed   the released levels' synthesized netlist,
                   ``butterfly_lane`` or ``cost_accumulator``, which both      unit is a file of the grade's own with the same  DEF and SPEF hashes at the head of main,
                   released blocks are built from, and a generate branch       module name and ports, listed only in the        against runs 13 and 17; were a unit
                   renames registers (D1), so the released netlists would      grade's design file, and adds no pipeline        retimed, equivalence and the bench at
                   lose their hashes. A top of the grade's own would rename    cycle.                                           885 ps
                   the module that the DSP instantiates.
G3     serious     The flow told levels apart by the top and by four lanes or  One table of levels, selected by the level's     ``make signoff LEVEL=cd_estimator_34g``
                   not, and sourced the layout settings by top name. The       name, gives design file, top, SRAM and lane      with its own build folder; the clock
                   grade would get the revision test's ID 0xCDE1_0102, a       counts, periods, port budgets, picture prefix,   report's 17 SRAM pins; the check benches at
                   clock report expecting 15 SRAM pins, check benches built    settings and build folder, and every script      four lanes; the revision test's ID
                   for two lanes, the four-lane settings and pictures that     reads the level's row.                           0xCDE1_0104; pictures with the ``34g_``
                   overwrite another level's. The two-instance SDC held 941                                                     prefix
                   and 1,882 ps.
G4     serious     The DSP's share of the 3% static drop no longer fits.       The grade's limits scale the macro estimates to  the grade's integration notes (its own
                   Release 1.2's integration notes leave the DSP's grid 0.76%  6.38 and 3.72 mW (941/885). Its integration      static drop, current per strap and the
                   on ``VDD``, and with about 6% more current the block's and  notes give its own drop, its current per strap   DSP's share); sign-off's ir check with the
                   the grid's drops grow to about 3.2% together (estimate).    and the DSP's remaining share.                   scaled macro estimates
                   The locked macro estimates of 6.0 and 3.5 mW stay at their
                   941 ps values.
G5     serious     Going on at the best closed period after three missed       The SDC, design file and limits stay at 885 ps.  the SDC, design file and limits at 885 ps
                   attempts moves the SDC off the locked 885 ps. Sign-off's    Only the setup items are listed as pending,      in every run; setup listed as pending only
                   constraint, power and drop items then fail with it, and     with the best slack, the period it implies and   after three attempts
                   the views would describe a part that the 358, 443 and       what limits it.
                   800 ps budgets do not.
other  lesser      The hold repair's setup guards (320 ps at FF, 260 ps at     Guards set again for 885 ps, 264 ps at FF and    the hold repair's setup guards in
                   TT) were set for 941 ps, and FF hold was only 2.1 ps over   204 ps at TT. Useful skew is not counted on.     ``flow/levels/cd_estimator_34g.tcl``;
                   the 10 ps target at release 1.2. Useful skew has about      The goal leaves the project's configuration      sign-off's slack check at FF in both modes;
                   7 ps left under 80 ps (72.6 ps at release 1.2). The         when the lock is copied.                         the clock report's skew; the lock check
                   derivative's outline goal, now locked, was also in the
                   project's own configuration.
=====  ==========  ==========================================================  ===============================================  ===========================================

Power recovery
--------------

A reading of the plan for release 1.5 (SRAM clock gates and the idle stop),
against the requirements, the locked limits, the locked testbench and the
released RTL and flow, worked the idle stop, the SRAM gates' timing, scan and
reset, and the power budgets through by hand. It found two serious faults and
three lesser ones, and the plan was changed for each.

=====  ==========  ==========================================================  ===============================================  ===========================================
id     severity    failing case                                                fix                                              covered by
=====  ==========  ==========================================================  ===============================================  ===========================================
P1     serious     A register file that opens only on bus edges breaks its     The register file's gate opens on a bus edge     the gating lockstep and its directed memory
                   read pipeline, which uses the core edge after each bus      with a request, on every core edge while a read  and twiddle reads while idle (``make
                   edge: every indirect read would return the previous read's  or twiddle write is in its pipeline, on the      gating``); the mutant without the pipeline
                   word, and the interrupt's DONE event would never be taken   edge after ``search_done`` or ``capture_done``,  terms fails (``make gating-fails``); the
                   in a SEARCH-only run.                                       and in core reset.                               locked bench's read-back
P2     serious     A gate that is closed whenever the block is idle leaves     A unit's gate is open from the edge that starts  the gating lockstep's compare of the gated
                   ``done`` and ``estimate_valid`` high, since FINISH sets     its work through the edge after its last output  units' outputs and its directed search-end
                   ``done`` and returns to IDLE on the same edge.              changes, and while its reset is asserted.        check; the mutants without ``done`` fail
P3     lesser      The rule that every clock gate is open in reset would       The rule covers the register gates. The SRAM     the specification (Clocks, resets and
                   clock the SRAMs without a chip enable in reset.             gates follow their chip enables only.            modes); ``make sram-edges`` on the final
                                                                                                                                netlists and the lockstep's edge count
P4     lesser      A wake-up step from the workload's average understates the  The step is given per block and for two blocks,  the integration notes of release 1.5
                   search, and both blocks of the DSP can start together.      from the idle figure and a window of the search
                                                                               alone.
P5     lesser      An idle target of 5 mW lies within the estimate's error.    The target is 6 mW, the register file opens      ``make idle-power`` at the baseline (run 29)
                                                                               only on bus edges with a request, and the idle   and on each new layout, with its split
                                                                               figure is split into leakage, running tree and
                                                                               bus domain.
=====  ==========  ==========================================================  ===============================================  ===========================================

Margins before tape-out
-----------------------

A reading of the plan for release 1.6 (the grade's tree designed for margin,
and SRAM accesses checked against the specification), against the
requirements, the locked limits and bench, sign-off's rules for benches and
mutants, and the released flow and count tables. It found three serious
faults and three lesser ones, and the plan was changed for each.

=====  ==========  ==========================================================  ===============================================  ===========================================
id     severity    failing case                                                fix                                              covered by
=====  ==========  ==========================================================  ===============================================  ===========================================
M1     serious     No bench edit can catch the two survivors. Sign-off         The bench stays locked. The count check stays    sign-off's faults check at every level
                   forbids a bench that looks inside the design, and no port   in the lockstep check, and each survivor is a    (``ws4_extra_read``,
                   shows an extra working-store read or CAP4 enabled in a      fault of each level's sign-off configuration.    ``cap4_enabled_in_search``)
                   search.
M2     serious     A formula of the case alone misses most runs' counts: two   The specification gives counts per event, and    ``make gating`` at both lane counts and
                   seeds write CAP1 304 and 305 times, a reset mid-search and  the check takes its events from the ports.       in the grade; the figure cases of
                   twiddle loading differ by lane count and table.                                                              ``make gating-fails``
M3     serious     A fix in the shared tree scripts moves the four-lane and    Every change is a setting of the grade's level   the rebuild of both levels through routing
                   derivative trees, which CI cannot see before sign-off.      file, and both levels are rebuilt through        with run 31's hashes (``runs/34g_margins``)
                                                                               routing after any change under ``flow/``.
M4     lesser      Sign-off's own skew figure counts other sinks and can read  Both figures are given, with their sinks,         ``runs/34g_margins``, section Two measures
                   higher than the project's, so a 5 ps margin on one may be   extraction and derate; the margin is held on
                   none on the other.                                          the project's measure, the specification's.
M5     lesser      Margin layouts held only to the limits would pass a tree    Both margin layouts must meet the margin rule.   ``make margin-layouts`` (run 35)
                   that spends its margin.
M6     lesser      The release run's record check compares with run 31's       The grade is signed off with ``--record`` at     run 34; the integration notes of the grade
                   grade rows, and the notes would describe the old layout.    its candidate commit and its notes redone.
=====  ==========  ==========================================================  ===============================================  ===========================================
