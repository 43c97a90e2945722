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
