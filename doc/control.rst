Control units
=============

The control units sit between the bus, the sample port and the pass engine.
The bus slave runs on ``axi_clk`` and everything else on ``clk``. The slave
holds one write and one read at a time, and the register file acts on them
at core edges that the divider marks as bus edges. Core edges are numbered
here from an edge ``n``, and bus edges are the edges on which ``axi_clk``
rises.

Bus clock
---------

The phase flop enables the gate for the next ``clk`` edge and toggles on every
edge. An edge that samples ``axi_phase`` high loads it with 0, so the edge after
that is blocked and the one after passes. With ``axi_phase`` high in the cycle
before edge ``n``, ``axi_clk`` rises on ``n + 2``, ``n + 4`` and so on, and in
steady state on every edge that ends a cycle with ``axi_phase`` high. The
phase flop has no reset, so ``axi_clk`` takes its phase from the first cycle
with ``axi_phase`` high. The flop's output is also the bus-edge marker that
``reset_control`` and ``register_file`` use. In shift mode ``scan_en`` opens
the gate on every pulse.

Bus timing
----------

A write needs both AW and W, in either order and on any bus edges. With the
later of the two accepted on bus edge ``W``, the register file acts on the
next bus edge (core edge ``W + 2``), and BVALID is high from that edge with
the response decided on it. A read accepted on bus edge ``R`` is decoded on
core edge ``R + 3`` , after any write that acts on ``R + 2``, so a read and a
write accepted on the same bus edge return the written value. RVALID rises
on ``R + 6``, three bus cycles after the read was accepted, for every address.

=========  =========================================================
core edge  read acc epted on bus edge ``R``
=========  =========================================================
R + 2      request taken (bus edge)
R + 3      address decoded, register sampled, memory read issued
R + 4      memory samples its address
R + 5      memory data registered
R + 6      RVALID, RDATA and RRESP (bus edge)
=========  =========================================================

AWREADY and WREADY are low while a write is held or its response is
waiting, and ARREADY is low from an accepted read to its RREADY. Otherwise
all three are high, outside either reset, so an idle slave takes a transfer
on the first bus edge on which it is offered. A twiddle word is written on
the core edge after the bus edge on which its odd entry acts, and a memory
read is issued one edge later, so the register file's own memory accesses
never meet.

Registers
---------

Bits outside a register's field read as 0, so GRID_START reads back as its
20 bits without sign extension. The interface specification leaves three
cases open, which we resolve as follows:

- A write to a read-only register (ID, STATUS, ESTIMATE, EVALUATIONS,
  LAST_DISPERSION, LAST_COST, BEST_COST or MEM_DATA) with all four strobes
  is ignored with OKAY, while idle. MEM_DATA is refused like every memory
  access while capturing or searching.
- A write of CONTROL with neither bit set is accepted and does nothing while
  idle; while capturing or searching it gets SLVERR, as every CONTROL write
  does.
- MEM_ADDRESS memory numbers 13 to 15 select no memory. MEM_DATA then reads as
  0 with OKAY.

The defaults of RADIUS (74,441) and CHIRP_SCALE (281,963,244) are the model's
values for 1550 nm and 64 GSa/s.

CONTROL with both bits set starts the capture, and the search starts in the
cycle after the capture's last write. STATUS shows busy without a gap
between the two, and shows searching from then on. Busy and searching fall
on the edge that raises ``estimate_valid``, and capturing on the edge that
writes the last beat. Accesses that busy refuses are taken from the next
edge. The record is marked invalid when a capture starts and valid when its
last beat is written.

Core reset
----------

``rst_n`` is sampled on every core edge. A low sample sets a request that
the next bus edge takes, or the bus edge itself when ``rst_n`` is low on it.
That bus edge raises ``bus_hold``, which holds AWREADY, WREADY and ARREADY
low from then on. ``core_reset`` rises on the following bus edge, so the core
flops reset on every core edge of the next bus cycle. At each later bus edge
``core_reset`` stays high if ``rst_n`` was sampled low on that bus edge or
on the core edge before it, and otherwise falls together with ``bus_hold``.
From release 1.1 ``bus_hold`` is clocked by ``axi_clk`` with the same
bus-edge enable, so it changes on the same edges, and the tables below hold
for both releases.

One low sample on a core edge ``n`` that is not a bus edge (bus edges
``n + 1``, ``n + 3`` and ``n + 5``):

====================  =====  =====  =====  =====  =====  =====
core edge             n      n + 1  n + 2  n + 3  n + 4  n + 5
====================  =====  =====  =====  =====  =====  =====
bus edge              no     yes    no     yes    no     yes
``rst_n`` sampled     0      1      1      1      1      1
``bus_hold`` after    0      1      1      1      1      0
``core_reset`` after  0      0      0      1      1      0
core flops reset                                  yes    yes
====================  =====  =====  =====  =====  =====  =====

One low sample on a bus edge ``n`` (bus edges ``n``, ``n + 2`` and ``n + 4``):

====================  =====  =====  =====  =====  =====
core edge             n      n + 1  n + 2  n + 3  n + 4
====================  =====  =====  =====  =====  =====
bus edge              yes    no     yes    no     yes
``rst_n`` sampled     0      1      1      1      1
``bus_hold`` after    1      1      1      1      0
``core_reset`` after  0      0      1      1      0
core flops reset                           yes    yes
====================  =====  =====  =====  =====  =====

The last transfer that can be accepted is the one on the bus edge that
raises ``bus_hold``, since the slave still drove READY high before it. A
write accepted there acts on the next bus edge, before the first reset edge,
and gets its response. A read accepted there completes with the register
values from before the reset, because the read path has no reset of its
own and follows the slave's request flop. The first transfer after the reset
is accepted on the bus edge after ``bus_hold`` falls (``n + 7`` or ``n + 6``
above).

The core reset returns capture, sequencer and transform to idle, loads every
register default, clears the record, the twiddle staging and the interrupt,
and drives ``estimate_data`` and ``estimate_valid`` low. ``sample_ready`` is
low on every cycle in which ``core_reset`` is high. The capture counter and
the staging register sit behind clock gates whose enables include
``core_reset``.

Bus reset
---------

``s_axi_aresetn`` is a synchronous reset of the slave alone, sampled on bus
edges. The slave returns to idle, its READY outputs are low from the first
bus edge that sampl es the reset low until the first edge that samples it
high, and a held request or waiting response is dropped. A write whose AW
and W were both held before the reset's first edge acts on that edge in the
register file and gets no response. The core, the twiddle staging and a
running search are not disturbed.

Capture
-------

A beat accepted on core edge ``k`` is registered and written on edge
``k + 1`` to word ``j mod 256`` of ``CAP(j / 256)``, for beat ``j``.
``sample_ready`` falls on the edge that accepts beat 1,279, and ``done``
and the record-valid flag rise on the edge that writes it. The beat data,
the beat counter and the write index are clocked through the capture's own
gate, enabled by an accepted beat, a start or the core reset.

Search sequencer
----------------

The sequencer follows the search pseudocode of the specification and the
model's ``run_search``. From the transform's ``done`` to the next ``start``
it takes 24 cycles on the grid and up to 50 in the golden section. Of these,
20 are the shift-and-add multiply of ``c40``, and the golden step ``g(L)``
takes another 20 on the same multiplier. The 64-bit cost compare is split
into registered 32-bit halves that are combined in the next cycle. Ties go to the lower signed dispersion,
both on the grid and in the final choice, and the grid minimum stays a
candidate while ``(m - a) mod 2^20 <= (b - a) mod 2^20``.

LAST_DISPERSION, LAST_COST and the internal count of evaluations change on
the edge that samples the transform's ``done``, which ends WAIT. ESTIMATE,
BEST_COST and EVALUATIONS are loaded together on the edge that raises
``estimate_valid`` for one cycle. IRQ_STATUS.DONE is set on the next edge,
on which ``estimate_irq`` rises, and a clear of DONE acting on that edge
loses to the new event.

Memory owners
-------------

The owner of each SRAM follows two flops. While the sequencer is busy the
transform drives all 17, while capture is busy (accepting or with a write
pending) capture drives CAP0 to CAP4, and otherwise the register file drives
all of them. ``test_mode`` forces every chip enable low after the choice.
The register file reads memories only while idle, and a CONTROL write that
starts a capture or search on the same bus edge as a memory read makes the
read SLVERR, because the read is decoded after the write.
