Chromatic-dispersion estimator
==============================

``cd_estimator`` estimates the accumulated chromatic dispersion on one line
port of a 32 GBd coherent receiver. It captures 5,120 dual-polarization sample
times at two samples per symbol, then searches for the dispersion whose
compensation leaves the output closest to constant modulus. The block is built
flat in ASAP7 at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C), with 17
SRAMs and about 50,000 standard cells. The ports and registers are specified in
the interface specification, and the reference model in ``model/`` is the
arithmetic's definition. A two-lane derivative, ``cd_estimator_l2``, is built
from the same units, and a 34 GBd speed grade, ``cd_estimator_34g``, is the
four-lane block at a shorter period. Both are described in the last sections.

Algorithm
---------

We capture a record of 5,120 sample times. Block ``b`` (0 to 3) is sample
times ``1024 b`` to ``1024 b + 2047``, so neighbouring blocks overlap by 1,024
samples.

For one hypothesis ``D`` (ps/nm) and one block, each polarization is
transformed by a 2,048-point FFT, multiplied by ``H(k) = exp(j 2 pi c k^2)``
and transformed back. Here ``k`` is the signed bin index (-1,024 to 1,023) and
``c`` is ``D`` times the chirp scale, in turns. The block's cost is the sum over
output samples 512 to 1,535 (the kept half) of ``(P - R)^2``, where ``P`` is the
joint power of both polarizations and ``R`` is the constant-modulus radius
register. The costs of one to four blocks are summed for each hypothesis.

The search evaluates a coarse grid, takes the lowest cost (equal costs resolve
to the lower dispersion) and brackets it by one grid step on either side, even
where that reaches beyond the grid's ends. A golden-section search then
narrows the bracket until it is no wider than the tolerance register.

Fixed-point arithmetic
----------------------

Every value is an integer. ``rnd(v, n)`` is ``(v + 2^(n-1)) >> n`` with an
arithmetic shift (round half up), and ``sat16(v)`` clamps to -32,768 to 32,767.

Samples
  A captured sample is 8-bit two's complement. Forward stage 1 formats it to
  16 bits as ``x << 7``.

Twiddles
  Software loads a quarter-wave table of 512 entries, the same into each lane's
  twiddle SRAM. The expected entry ``i`` is ``C[i] = min(32767,
  round(32768 cos(2 pi i / 2048)))`` and ``S[i] = round(32768 sin(2 pi i /
  2048))``, both unsigned 16-bit values (``S[511]`` is 32,768). For an exponent ``e`` (0 to 2,047) the lane forms ``(c, s)``, the
  cosine and sine of ``2 pi e / 2048``, from entry ``i = e mod 512`` and the
  quadrant ``q = e >> 9``:

  ===  ==============
  q    (c, s)
  ===  ==============
  0    (C[i], S[i])
  1    (-S[i], C[i])
  2    (-C[i], -S[i])
  3    (S[i], -C[i])
  ===  ==============

  Every multiply is by ``W = c - j s``, that is by ``exp(-j 2 pi e / 2048)``.

Butterfly
  For inputs ``u`` and ``v`` (16-bit I and Q) the lane forms ``sum = u + v``
  and ``dif = u - v`` (17 bits) and the product ``p = dif W``, whose parts are
  ``dif_i c + dif_q s`` and ``dif_q c - dif_i s``.

  ===========  ================  ================
  stage        first output      second output
  ===========  ================  ================
  forward      ``rnd(sum, 1)``   ``sat16(rnd(p, 16))``
  inverse      ``sat16(sum)``    ``sat16(rnd(p, 15))``
  ===========  ================  ================

  Each operation is applied to the I and Q parts separately.

Chirp
  ``c40 = ((D * scale + 2^15) >> 16) mod 2^40``, with ``D`` the 20-bit signed
  dispersion and ``scale`` the 32-bit chirp scale register (units of 2^-56
  turns per ps/nm), so ``c40`` is ``c`` in units of 2^-40 turns. For the point
  at address ``n`` of the forward output, ``k = bitrev11(n)``, taken as signed
  (``k - 2048`` from 1,024 up). Its phase is ``ph = (c40 * k^2) mod 2^40`` and
  its exponent ``e = (-((ph + 2^28) >> 29)) mod 2048``. The output is
  ``sat16(rnd(x W, 15))`` with ``W`` from ``e``.

Cost
  For each kept output sample, ``P = xi^2 + xq^2 + yi^2 + yq^2`` (33 bits) and
  ``err = (P >> 10) - R``, with ``R`` the 24-bit radius register. The block
  cost is the sum of ``err^2`` over the 1,024 kept samples, and the hypothesis
  cost the sum over the blocks, in 64 bits.

Search
  Dispersions are 20-bit two's complement and wrap. The grid is ``start + i
  step`` for ``i = 0`` to ``count - 1``. Let ``m`` be the grid's lowest cost
  point. The bracket is ``a = m - step``, ``b = m + step``. With ``g(L) = (L *
  25032 + 32768) >> 16`` (0.381966 in 16 fractional bits):

  .. code-block:: text

     if b - a <= tolerance: stop
     x1 = a + g(b - a);  x2 = b - g(b - a);  evaluate f1, f2
     repeat at most 32 times:
       if f1 <= f2: b = x2; x2 = x1; f2 = f1; if b - a <= tolerance: stop; x1 = a + g(b - a); evaluate f1
       else:        a = x1; x1 = x2; f1 = f2; if b - a <= tolerance: stop; x2 = b - g(b - a); evaluate f2

  The estimate is the lowest-cost point among ``m`` (only while ``a <= m <=
  b``) and, if the golden section ran, ``x1`` and ``x2``. Equal costs resolve
  to the lower dispersion. The bracket's ends are not candidates. An end has
  already lost to its interior neighbour when it became an end, so with a
  single dip it costs more than the estimate, and only noise can make it
  lower. A count of 0 runs as 1.

Memories
--------

================  =================  ============  ==========================================
store             macro              instances     word
================  =================  ============  ==========================================
capture           fakeram_256x128    CAP0 to CAP4  4 sample times, each {YQ, YI, XQ, XI} of 8 bits
working           fakeram_256x128    WS0 to WS7    4 points, each {Q, I} of 16 bits
twiddle           fakeram_256x64     TW0 to TW3    2 entries, each {S, C} of 16 bits
================  =================  ============  ==========================================

Sample time ``t`` of beat ``j`` lies in bits ``32 t + 31`` to ``32 t`` of the
beat, XI lowest. Capture word ``w`` of ``CAPb`` holds sample times ``1024 b + 4
w`` to ``1024 b + 4 w + 3``, and point ``j`` of a working or capture word lies in
bits ``32 j + 31`` to ``32 j``. Twiddle entry ``2 w + h`` lies in bits ``32 h
+ 31`` to ``32 h`` of word ``w``. The two-lane derivative has no TW2 and TW3.

X points live in WS0 to WS3 and Y points in WS4 to WS7. Half A is WS0, WS1,
WS4 and WS5, half B the rest. Within one polarization and half, point ``n`` lies
in word ``w = n >> 2``, slot ``n mod 4``. The bank is the parity (XOR of all
bits) of ``w`` and the SRAM address is ``w >> 1``. Bank 0 is the lower
numbered SRAM of the pair (WS0, WS2, WS4, WS6). A butterfly's two words differ in
exactly one bit of ``w``, so they always lie in different SRAMs.

The macros have no write mask, so every write is a whole word. The kit's
simulation model ORs a write into the array, so simulations use a corrected
model.

Schedule
--------

Passes alternate between polarizations (X1, Y1, X2, Y2 and so on). Pass 1 reads
the capture store and writes half A, and each later pass reads the half that
the polarization's previous pass wrote and writes the other.

========  =====================  ===============  ==========================
passes    step                   span             cycles a pass (4 lanes)
========  =====================  ===============  ==========================
1 to 11   forward stages         1,024 down to 1  256
12        chirp                                   512
13 to 23  inverse stages         1 up to 1,024    256
========  =====================  ===============  ==========================

Forward stage with span ``s`` pairs points ``n`` and ``n + s`` (``n mod 2s <
s``) with exponent ``(n mod s) (1024 / s)``. Inverse stage with span ``s``
pairs the same points with exponent ``(-s bitrev(n / 2s)) mod 2048``, the
group reversed over ``log2(1024 / s)`` bits. The forward output lies in
bit-reversed order, and the inverse output in natural order in half A.

The cost is taken during Y's pass 23. Its butterflies on points ``n`` and ``n
+ 1024`` keep output ``n + 1024`` for ``n < 512`` and output ``n`` otherwise.
X's pass 23 still writes X's half A during the first 8 cycles of Y's pass 23,
so the cost's X reads are issued 8 cycles behind Y's reads, and Y's kept
samples are delayed to match. The blocks of a hypothesis run back to back,
since the next block's X pass 1 writes the half that the cost reads.

The lane pipeline is 8 cycles from read address to write:

=====  ====================================================================
cycle  step
=====  ====================================================================
0      read addresses registered into the SRAMs, twiddle exponent formed
1      read data permuted and registered, twiddle address issued
2      pre-add and subtract, twiddle folded, half-selected and registered
3-5    complex multiply
6      round, scale and saturate
7      write permutation and write data registered
8      write into the other half
=====  ====================================================================

With 2 lanes each word pair takes two cycles, so every pass takes twice as
long.

Clocks, resets and modes
------------------------

========  ============================================  ========  =====================
clock     source                                        period    sinks
========  ============================================  ========  =====================
clk       port ``clk``, south edge at the west end      941 ps    all but the bus slave
axi_clk   ``clock_divider``, every other ``clk`` pulse  1,882 ps  ``axi_lite_slave``, ``bus_hold``
========  ============================================  ========  =====================

The divider is a phase flop on ``clk`` and an ICG. The phase flop toggles every
core cycle, and its output enables the ICG for the next ``clk`` edge. When
``axi_phase`` is high at a ``clk`` edge, the flop goes to the value that
disables the ICG, so the next pulse passes two edges later. The DSP raises
``axi_phase`` in the core cycle before each rising edge of its bus clock, so
``axi_clk`` rises on the same edges as the DSP's bus clock. The phase flop has
no reset.

Both resets are synchronous and active low, because ASAP7's scan flops have no
asynchronous reset. ``rst_n`` belongs to ``clk`` and ``s_axi_aresetn`` to
``axi_clk``.

- ``rst_n`` is sampled at every ``clk`` edge, and a low sample is kept as a
  request. At the first bus edge at or after the low sample the slave drops
  AWREADY, WREADY and ARREADY.
  The core's reset starts one bus cycle later, lasts at least one bus cycle and
  for as long as ``rst_n`` is sampled low, and ends on a bus edge, together
  with the hold on the slave. A write accepted before the hold acts.
- Core reset returns capture, lanes, sequencer and cost accumulator to idle and
  loads every register with its documented default. ``sample_ready`` is low and
  the estimate outputs go low.
- Bus reset alone returns the slave to idle and drops a transaction in
  progress. The register file and a running search are not disturbed.
- The register file is in the core domain. A bus request acts on exactly one
  core edge, the one that the phase flop marks as a bus edge.
- Every register clock gate is open while its domain's reset is asserted.
  The SRAM clock gates follow their chip enables only, since the macros have
  no reset.

========  ========================================  ====================================
mode      clocks                                    held by case analysis
========  ========================================  ====================================
func      ``clk`` 941 ps, ``axi_clk`` 1,882 ps      ``test_mode`` 0, ``scan_en`` 0
shift     ``clk`` 10 ns                             ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
========  ========================================  ====================================

In shift mode ``scan_en`` opens every register ICG, the divider's too, and
``test_mode`` holds every SRAM's chip enable low, which keeps the SRAM clock
gates closed. Every flop of the design is
a scan flop in 16 chains of about equal length, stitched by placement. The
rule covers the flops that synthesis maps from the RTL. The spare flops that
the layout adds (``spare_`` prefix, see Spare cells) carry no function and
stay out of the chains, and the SRAMs are not scanned.

Clock gating
------------

From release 1.5 on, no clock edge reaches an SRAM or an idle register group
without work to do. The function, ports, registers, ID and cycle counts are
those of release 1.4.

Each SRAM wrapper holds a clock gate (``u_clock_gate``) ahead of the macro's
clock pin, enabled by the macro's own chip enable in the same cycle. The macro
therefore sees an edge only in a cycle that reads or writes it. The enable is
the one that the owning unit drives today (register file while idle, capture
while capturing, transform while searching), after ``test_mode`` has masked
it. The gate's test input is tied low.

The idle stop puts each register group that holds its state while the block
waits behind a gate of its own (``u_idle_gate``). A gate is open from the edge
that starts the unit's work through the edge after its last output changes,
and while its reset is asserted. ``scan_en`` opens every one of them.

==========================  ======  =============================================================
gate                        flops   enable
==========================  ======  =============================================================
``u_search_sequencer``      765     ``start``, ``busy``, ``done`` or reset
``u_bank_address``          437     ``start``, ``busy`` or reset
``u_capture`` control       5       ``start``, ``accepting``, ``write_pending``, ``done`` or reset
``u_register_file``         about   a bus edge with a read or write request, a read in the
                            310     pipeline (``read_taken``, ``read_slice_load``,
                                    ``memory_read_now``), a twiddle write (``tw_write``),
                                    ``search_done``, ``capture_done`` or core reset
==========================  ======  =============================================================

The lane, cost, capture-beat and twiddle-staging gates stay as they were.
What still runs while the block waits is the tree down to the gates, the
divider's phase flop, the reset flops and the bus domain (``axi_lite_slave``
and ``bus_hold``).

The following rules keep every cycle as it was.

- ``done`` of the sequencer (``estimate_valid``) and of capture is set by the
  edge that ends the work and cleared by the next one, when the unit is
  already idle. ``done`` in the enable keeps the gate open for that edge.
- The interrupt's DONE event and a pending search are taken in the register
  file on the edge that samples ``search_done`` or ``capture_done``, so both
  open its gate.
- An indirect read is decoded on the core edge after the bus edge, reads the
  SRAM one edge later and loads ``memory_value_q`` on the edge after that. A
  twiddle write pulses the table's enable for one edge. The pipeline flops
  hold the register file's gate open until the read or write has left.
- The bank address's record pipeline has drained by the time ``busy`` falls,
  since ``busy`` waits for the cost, which follows the last record.
- The sequencer's shift-and-add multiplier is loaded before each use, so its
  state while the gate is closed does not matter.
- No register hangs behind two gates in series, and no gate is added at the
  root of the tree.

The enables are timed as the gates' setup and hold checks at every corner and
in both modes. An SRAM gate's clock arrives before the SRAM's own clock pin,
so its enable settles earlier than the chip enable did.

The power targets hold at TT with the finished layout's parasitics. The
workload figure is the sign-off's, with the SRAM estimates of the limits
added to every macro. The idle figure is taken over 10,000 core cycles after
``estimate_valid`` falls, with the bus clock running and no transfer, and
counts each SRAM at its view's leakage. Both rest on typical-only SRAM views
and are estimates.

============================================  ==============  ==============  ==============
figure                                        four-lane       two-lane        34 GBd grade
============================================  ==============  ==============  ==============
workload power, release 1.5                   141.2 mW        124.2 mW        152.0 mW
                                              or less         or less         or less
workload power, released                      161.2 mW        144.2 mW        172.0 mW
idle power                                    6 mW or less    6 mW or less    6 mW or less
SRAM clock edges without a chip enable        none            none            none
============================================  ==============  ==============  ==============

SRAM accesses
~~~~~~~~~~~~~

An SRAM's chip enable is high only in a cycle that reads or writes it, and
its clock gate passes exactly those edges. The number of such cycles, and of
those with the write enable high as well, is fixed by the events at the
ports. Each hypothesis gives the SRAMs these cycles for each of its blocks
``b``:

=======================  ==============  =========  =========
SRAM, each               lanes           enabled    written
=======================  ==============  =========  =========
CAPb and CAPb+1          4 and 2         512        0
WS0, WS1                 4 and 2         6,016      3,072
WS2, WS3                 4 and 2         5,632      2,816
WS4, WS5                 4 and 2         5,888      3,072
WS6, WS7                 4 and 2         5,632      2,816
TW0 to TW3               4               12,288     0
TW0, TW1                 2               24,576     0
=======================  ==============  =========  =========

The other events give the same at both lane counts:

=============================================  ===========================  =======  =======
event                                          SRAM, each                   enabled  written
=============================================  ===========================  =======  =======
accepted beat ``k`` of a capture (0 to 1,279)  CAP of ``k`` / 256, rounded  1        1
                                               down
MEM_DATA0 to 3 read answered OKAY              by memory ``m`` of           1        0
                                               MEM_ADDRESS: CAPm for 0 to
                                               4, WS(m - 5) for 5 to 12,
                                               none for 13 to 15
TWIDDLE read answered OKAY                     TW0                          1        0
TWIDDLE write of an odd entry answered OKAY    every twiddle table          1        1
=============================================  ===========================  =======  =======

No other event reaches an SRAM. Register accesses, an even TWIDDLE entry
(which is only staged), a MEM_DATA write and every transfer answered SLVERR
make no access. Loading the twiddle table takes 512 writes, 256 of them odd,
so it gives each table 256 cycles, all written. A beat that is accepted is
written, even the last one before a core reset. A MEM_DATA read takes
MEM_ADDRESS as it stands after the bus edge that hands the read to the
register file, so a write on that edge counts.

The hypothesis figures follow from Schedule. In each block every
polarization makes 23 passes of 256 word pairs at 4 lanes, the chirp pass
512. Pass 1 reads the capture word pair of CAPb and CAPb+1 once a pair, so
each is read 2 x 256 times a block. Every later pass reads the half that the
pass before wrote, both SRAMs of the pair in a butterfly pass and the one of
the point's bank in the chirp pass, and every pass writes the other half in
the same way. Half A is thus written by the 12 odd passes (3,072 cycles) and
read by the 11 even ones (2,816), half B the reverse, written 2,816 times and
read 2,816 times. The cost's X reads in Y's pass 23 read one of WS0 and WS1
for each of the 256 word pairs, 128 each. Every lane reads its twiddle table
in every cycle of a pass, 12,288 cycles a block. At two lanes a word pair
takes two cycles, but the stores are read in the first and written in the
second, once a pair, so only the twiddle tables double.

A search that ends has H hypotheses of B blocks, B being BLOCKS + 1 when it
starts. H is the whole part of (N - 6) / (12,288 B + 40), with 24,576 B at
two lanes, where N is the search's length as Sizes and margins counts it.
The golden steps, rounds, bound and final compares add at most 859 cycles,
so they never reach another hypothesis. EVALUATIONS reads H once the search
has ended.

A core reset that ends a search leaves every access that the schedule has
made up to it. The transform of hypothesis ``h`` of the grid starts on the
edge ``S + 25 + h (12,288 B + 40)`` (24,576 B at two lanes), ``S`` being the
edge that starts the search: the sequencer leaves IDLE on ``S + 2``, and
EVALUATE, CHIRP and LAUNCH take 22 cycles, after which the transform sees
its start in the first cycle of WAIT. We number the cycles of the transform
from 0, the one that begins on its start edge. From cycle 0 it issues one
word pair a cycle, in the order of Schedule and block after block, and at
two lanes each pair in two cycles, the stores read in the first and written
in the second. A pair issued in cycle ``c`` reads its working-store or
capture words in cycle ``c + 1``, every lane's twiddle table in cycle
``c + 2``, and writes its working-store words in cycle ``c + 9``, in which
the cost's X read of Y's pass 23 falls too. Word pair ``k`` of a pass (0 to
255, to 511 in the chirp pass) uses both SRAMs of each half it reads or
writes, except in the chirp pass, which uses bank ``parity(k)`` alone. The
cost's X read for pair ``k`` takes WS1 when exactly one of ``k < 128`` and
``parity(k) = 1`` holds, and WS0 otherwise. A core reset starts on the bus
edge ``R`` after the one that takes the hold (interface specification,
section Reset), and it stops the stores after the cycle that ends on edge
``R + 1``. The rule covers a core reset within the grid. One that falls in
the golden section or the search's last steps has no figure here.

Units
-----

=====================  =======================================================================
module                 contents
=====================  =======================================================================
``cd_estimator``       top: ports, the 17 SRAM wrappers (CAP0 to CAP4, WS0 to WS7, TW0 to TW3)
                       and the choice of which unit drives each SRAM
``cd_estimator_l2``    the same at two lanes, with 15 SRAM wrappers (no TW2 and TW3)
``capture``            sample port and capture-store writes
``transform``          the pass engine: ``bank_address``, LANES ``butterfly_lane`` and
                       ``cost_accumulator``, with the working store's data permutation
``bank_address``       read and write addresses and enables for each pass, bank and slot
                       permutation, twiddle exponents and chirp bin indices
``butterfly_lane``     pre-add and subtract, complex multiply, rounding and saturation,
                       twiddle fold and half-word select, chirp exponent
``cost_accumulator``   joint power of four kept samples a cycle, error, square, sum over blocks
``search_sequencer``   coarse grid, golden section, block loop, chirp coefficient
``register_file``      registers, twiddle staging, indirect memory access, interrupt
``metal_revision``     the ID register's revision field, a tie-cell pair for each bit
``axi_lite_slave``     bus protocol on ``axi_clk``
``reset_control``      core reset on bus edges, the slave's hold on ``axi_clk``
``clock_divider``      phase flop and ICG for ``axi_clk``
``clock_gate``         wrapper of the kit's ICG
``sram_256x128``       wrapper of fakeram_256x128 and its clock gate
``sram_256x64``        wrapper of fakeram_256x64 and its clock gate
=====================  =======================================================================

Only one unit drives an SRAM at a time. While idle the register file owns
every SRAM; while capturing, ``capture`` owns CAP0 to CAP4; while searching,
``transform`` owns all 17 (15 at two lanes). ``test_mode`` forces every chip
enable low.

The ``transform`` boundary:

=====================  ====  =================  ==============================================
signal                 dir   width              use
=====================  ====  =================  ==============================================
clk                    in    1
reset                  in    1                  core reset, active high, synchronous
scan_en                in    1                  SE of the lane, cost and bank address gates
start                  in    1                  pulse, starts one hypothesis when not busy
block_last             in    2                  blocks less one
chirp                  in    40                 ``c40`` of the hypothesis
radius                 in    24                 R
busy                   out   1                  high from ``start`` to ``done``
done                   out   1                  one-cycle pulse; ``cost`` valid from then to the next start
cost                   out   64                 hypothesis cost
cap_enable             out   5                  capture-store chip enables
cap_address            out   5 x 8
cap_read_data          in    5 x 128
ws_enable              out   8
ws_write               out   8
ws_address             out   8 x 8
ws_write_data          out   8 x 128
ws_read_data           in    8 x 128
tw_enable              out   4
tw_address             out   4 x 8
tw_read_data           in    4 x 64
=====================  =======================================================================

SRAM read data is the macro's registered output, valid in the cycle after the
address. Every array port is a packed array indexed by SRAM number.

Sizes and margins
-----------------

The cycle count of one hypothesis on one block is fixed by the schedule. Each
polarization makes 22 butterfly passes of 256 cycles and one chirp pass of
512, so the two take 2 x (22 x 256 + 512) = 12,288 cycles. The blocks of a
hypothesis follow each other without a gap, and the last pass's drain and
the cost's 8-cycle offset add 15 once, so ``transform`` takes 12,288 B + 15
cycles from ``start`` to ``done`` for B blocks (12,303 for one). The limit is
12,600 a hypothesis-block at 4 lanes (50,400 lane-cycles).

The length of a whole search is exact. We give it here at 4 lanes, and at 2
in the section on the two-lane derivative. We count it in core cycles
from the edge that starts the search at the ports to the edge that raises
``estimate_valid``. A SEARCH write starts it on the bus edge that accepts the
write (the later of its AW and W handshakes), and CAPTURE | SEARCH on the
edge that accepts the 1,280th beat. Either way the sequencer leaves IDLE two
edges later. The length is

.. code-block:: text

   N = 6 + H (12,288 B + 40) + 22 S + 4 R + Q + 2 C

where H is the number of hypotheses (EVALUATIONS) and B the number of
blocks. S is the number of golden steps computed, which is the golden-section
hypotheses less one, or 0 when no golden section runs. R is the number of
rounds (compares of ``f1`` with ``f2``), and Q is 1 when the bound of 32
rounds ends the search, else 0. C is the number of final compares: 0 without
a golden section, 2 while the grid minimum is inside the final bracket and 1
when it is not. The terms come from the sequencer's states:

=============  =======================================================  =============  =====
step           sequencer states (cycles)                                cycles         times
=============  =======================================================  =============  =====
start          from the start edge until IDLE is left                   2              1
hypothesis     EVALUATE (1), CHIRP (20, the chirp multiply),            12,288 B + 40  H
               LAUNCH (1), WAIT (``transform`` and 1), COMPARE (1),
               DECIDE (1)
end            BRACKET, the first WIDTH, FINAL and FINISH (1 each)      4              1
golden step    GOLDEN_MULTIPLY (20), GOLDEN_STEP (1), GOLDEN_POINT (1)  22             S
round          LOOP, LOOP_COMPARE, LOOP_DECIDE and WIDTH (1 each)       4              R
bound          the LOOP that finds 32 rounds done                       1              Q
final compare  FINAL_COMPARE and FINAL_DECIDE (1 each)                  2              C
=============  =======================================================  =============  =====

One hypothesis on one block thus takes 12,334 cycles, and 13 hypotheses on
one block with 7 golden steps, 7 rounds and the grid minimum outside the
final bracket take 160,454. A default search on four blocks is
101 grid points and 6 golden-section points (5 rounds), 5,263,682 cycles
with the grid minimum outside the final bracket and 2 more with it inside,
which is 4.95 ms at 1.0625 GHz.

=============================================  ============  ==============
figure                                         limit         design
=============================================  ============  ==============
pass latency, read address to write            10 cycles     8 (9 with 2 lanes)
hypothesis on one block, start to done         12,330        12,303
hypothesis on one block, bench (with capture)  12,600        12,441
insertion delay to flops and SRAM clock pins   350 ps        310 ps at SS
insertion delay to bus sinks                   420 ps        268 ps at SS
skew over core sinks with SRAMs                80 ps         73 ps at SS
SRAM input hold, 10% derated                   55 ps         met by late launch
hold buffers                                   10% of area   4.2%
SLVT share                                     35%           22.6%
=============================================  ============  ==============

The clock, hold-buffer and SLVT figures come from the finished layout of
release 1.2 (run 13 in the runs table), the clock figures on its extracted
parasitics.
Figures that rest on the SRAMs' timing use
the macros' typical view only, so they are estimates.

We counted cells at the first synthesis of the full RTL (SS, LVT, RVT and
SLVT). With 4 lanes the block has 39,792 cells, and with 2 it would have about
27,000 (each lane is about 4,550 cells, and the cost accumulator halves), so we
build 4 lanes, the nearer to 50,000. Clock-tree, repair and hold cells add
to the count after placement.

======================  ======  ======  ==========
unit                    copies  cells   area (um2)
======================  ======  ======  ==========
top (memory owners)     1       931     48.8
axi_lite_slave          1       246     45.5
capture                 1       355     66.2
register_file           1       1,913   296.6
search_sequencer        1       3,800   541.8
SRAM wrappers           17      177     20.0
transform glue          1       3,718   542.4
bank_address            1       1,132   192.2
butterfly_lane          4       18,205  2,574.3
cost_accumulator        1       9,315   1,230.1
total                           39,792  5,558.0
======================  ======  ======  ==========

Floorplan
---------

We count the starting utilization as standard cells (after synthesis, each
flop at the size of its scan twin) plus macros over the core, as the
placement figure of sign-off does. The 17 macros are 21,067 um2 and the cells
6,051 um2, so 52% gives a core of 52,151 um2, 271.08 x 192.51 um at 1.4 to 1.
The die adds a margin of 2.16 um, for 275.40 x 196.83 um. The reading that
counts cells over the room the macros leave gives a core too small for
thirteen upright 84 um macros with pin channels. The outline is computed by
the floorplan script from the netlist's area, and is fixed at RTL freeze.

The macros stand upright with their pins on the west or east face on M4, two
tall macros to a column. Lower macros are R0 or MY and upper ones MX or R180,
so every SRAM clock pin lies within 3 um of the horizontal midline. Columns
that face the same way are 8 um apart so that their pins escape on M5 and M6.
A 10 um corridor runs along the south edge. From west to east:

================  ==========================================================
region            contents
================  ==========================================================
capture channel   sample pins, ``capture``
capture store     CAP0 to CAP4 in three columns facing east, each followed by
                  an 8 um channel; bus slave, register file and sequencer
                  above CAP4, under the north pins
working store X   WS0 to WS3 in two columns facing east
lane channel      TW0 and TW1 facing west and TW2 and TW3 facing east, back to
                  back at mid-height; lanes on either side, ``bank_address``
                  south and ``cost_accumulator`` north
working store Y   WS4 to WS7 in two columns facing west
east channel      estimate pins, repair and hold buffers
================  ==========================================================

Pins are placed by group: ``clk`` and ``rst_n`` on the south edge at the west
end, the sample port on the west edge, the estimate port on the east edge
near the midline, the bus and ``axi_phase`` on the north edge above the bus
logic, and the test ports on the south edge.

Clock tree
----------

The trunk runs from the ``clk`` pin north in the capture channel to the
midline, then east along it as a spine on M6 at double width and spacing. Its
buffers stand in the channels between macro columns, since no cell can sit on
a macro, and each channel taps the spine through branch roots for its free
registers, each clock gate and each SRAM. The lane, cost and capture gates are
copied next to their registers, so that gated registers hang at the same depth
as free ones. The SRAM clock gates are taken off the net before the tree is
built and hang on the register tree after, each at its SRAM's clock pin and
fed from the nearest tap, aimed 40 ps ahead of the registers so that the registers that
launch into an SRAM start with hold slack. The divider's ICG stands beside the
bus slave at the leaf level. Clock buffers are SLVT.

The first tree of this shape measured 0.77 ps/um at SS (302 ps over 391 um of
tree), which leaves 48 ps to the 350 ps limit. That is more than the 30 ps the
design review asked for, so the lane channel and the working stores stay at
the die's centre.

Power grid
----------

Standard-cell rails run on M1 with M2 followpins. M5 straps at 5.4 um pitch
cross the core and, over the macros, a 2.7 um pitch of M5 joins the SRAMs' M4
supply stripes. M6 (10.8 um pitch) and M7 (21.6 um) carry the supply up to a
dense M8 and M9 mesh at 10.8 um pitch with 1.6 um straps, whose M9 straps are
the block's supply pins. Signals use M1 to M7. The static drop limit is 3% on
each rail, with 6 mW for each 256x128 and 3.5 mW for each 256x64 macro added
to the simulated power (both estimates).

Spare cells
-----------

The layout carries clusters of spare cells, so that a logic fix after tape-out
can be made in metal alone. A cluster holds the functions that the netlist uses
most, each in the netlist's most common flavor (RVT) and size.

==============  ======================  ===========
kind            cell                    per cluster
==============  ======================  ===========
inverter        INVx1_ASAP7_75t_R       2
buffer          BUFx2_ASAP7_75t_R       1
NAND            NAND2x1_ASAP7_75t_R     2
NOR             NOR2x1_ASAP7_75t_R      2
AND             AND2x2_ASAP7_75t_R      1
AND-OR          AO21x1_ASAP7_75t_R      1
OR-AND          OA21x2_ASAP7_75t_R      1
XOR             XOR2x2_ASAP7_75t_R      1
flip-flop       DFFHQNx1_ASAP7_75t_R    2
tie low         TIELOx1_ASAP7_75t_R     2
==============  ======================  ===========

- Clusters are created after placement's repair, on a grid of 20 by 18 um
  over the core. They keep 1 um clear of the macros and their halos, both
  corridors (south and north, each 10 um deep across the core), the soft
  blockages, and a 6 um margin at each working store's pin edge, where
  routing is tightest. A grid point in a keep-out moves to the nearest spot
  with room inside its grid cell, and is dropped where its cell has none.
- Every standard cell must lie within 40 um (Manhattan, from its centre to
  the cluster's centre) of a complete cluster. The grid alone leaves port and
  repair buffers in the corridors under the working stores up to 39.6 um
  away, so a cluster is added at the nearest spot with room to any placed cell
  or pin more than 33 um from every cluster. The 7 um kept in hand is for the
  cells that the tree, routing and hold repair add later.
- Two stretches of the south corridor, under WS2 and under WS4, have no room
  for a cluster nearer than 37.3 and 36.2 um at placement. The stores, their
  pin-edge margins and the corridor itself surround them.
- A level may list spots inside a corridor where a cluster is placed anyway.
  The grade lists three, under WS2 and WS6 in the south corridor and under WS3
  in the north one, because its port buffers there ended up to 39.9 um from a
  cluster in release 1.5. A cluster whose legalized centre lies within 3 um of
  a listed spot may stand in that corridor and its soft blockage. Every other
  keep-out still holds for it, and any other cluster in a corridor fails.
- Every input is tied low through a tie cell of its own cluster, never to a
  rail, with at most 16 inputs on one tie cell, so the 25 inputs of a cluster
  take two. Outputs are left open.
- A spare flop has D and CLK tied, so it is no clock-tree sink. On the tree it
  would be balanced into the latest sinks: a cluster 60 um north of the spine
  at the east end would arrive about 45 ps later (0.77 ps/um), over the 350 ps
  insertion limit. An ECO that uses one connects its clock pin to the nearest
  clock leaf net, as ECO 1 did for the hold flop.
- Every spare instance carries the prefix ``spare_``, followed by its cluster
  number, kind and index. The prefix is set once in the layout settings, and
  every script finds the spares by it. Scan swap, stitching and the scan-shift
  check leave them out.
- The layout's own constrained check accepts unclocked-register and
  unconstrained-pin lines that name the prefix, because the tied clock is
  intended. A functional flop left unclocked still fails it.
- The sign-off configuration has no entry for the spares. Its structure check
  counts constant outputs only at the block's ports, and its equivalence and
  RTL checks compare what an output, a macro or a loop can see, which leaves an
  unloaded spare out, so an entry would match nothing and fail. The project's
  own spare check on the final DEF and netlist carries the proof instead: the
  clusters and their kinds and counts, the largest distance, every input tied
  through a tie cell of its cluster, no output loaded and no spare flop in a
  chain.
- Spares are reported apart, by count and area. They are added after the
  floorplan has been sized, so the figures that sized it (39,792 cells at first
  synthesis and 52.0% starting utilization) and the fixed outline stay as they
  are.

==========================================  ====================
figure                                      release 1.2, run 13
==========================================  ====================
clusters (from the grid, added)             97 (84, 13)
spare cells                                 1,455
spare area                                  157.0 um2
share of the standard-cell area, finished   2.31%
largest distance to a cluster, finished     36.4 um
==========================================  ====================

Scan enable in the layout
-------------------------

``scan_en`` is held constant in both modes (0 in func, 1 in shift), so no
sign-off mode times its change, and its buffer tree is built and checked in
the layout. With the input free, setup repair would time the paths from the
``scan_en`` port to the 5,803 SE pins against the 941 ps core period, which no
mode asks for. With the input held at every stage, repair of slew, capacitance
and fanout would skip the net and leave every SE pin on the port buffer, too
slow for the shift-to-capture edge at 10 ns.

- Setup repair runs with ``scan_en`` held at 0, its functional value, and is
  the only step that holds it.
- Repair of slew, capacitance and fanout, and hold repair, run with it free,
  so the tree is built and shift paths get their hold buffers.
- ``test_mode`` is treated the same way. The tester holds it for a whole
  test, and its port buffer drives only the three gates ahead of the SRAM
  enables, so it needs no tree.
- While the inputs are held, their trees' buffers are kept as built, since
  setup repair would strip the buffers of a constant net.
- A layout check reports the largest fanout, slew and capacitance of the
  scan-enable nets at SS after the tree and on the finished layout, and fails
  over the library's limits (320 ps, each driver's capacitance, and a fanout
  of 64 that the project sets).

We expect the tree stage's setup repair to see 2 failing endpoints instead
of 5,637, and the SLVT share after it to stay near placement's 11% instead
of 36.9%, with lower leakage. Sign-off never timed the scan-enable paths, so
its setup and hold should move only by the changes of placement and routing
that follow. The measured effect is in the run record of release 1.2.

Metal revision
--------------

ID[15:8] is the metal revision. It reads 0 in the base layers, so ID reads
0xCDE1_0004. Each bit comes from a pair of tie cells in ``metal_revision``
(TIEHIx1 and TIELOx1, RVT), both always built and kept through synthesis, with
the bit driven by the one that the revision selects. Raising a bit moves its
net from the tie-low output to the tie-high output of its pair, a pin change in
metal that needs no spare gate. Folded into the read multiplexer as a
constant, the field would take about ten spare gates across several clusters
to raise, on 40 to 80 um wires in a 941 ps path.

- Every metal-only ECO that changes function raises the revision by one.
- The parameter ``METAL_REVISION`` of ``cd_estimator`` gives the RTL of each
  revision, against which equivalence proves a changed layout. Base layers are
  built with 0.

RTL freeze
----------

The RTL is frozen as of commit bd9555f, the last to change ``rtl/``. The
first whole sign-off in both modes, on a routed layout of that RTL, met
every timing, clock, power and drop target, so no result called for an RTL
change: the worst setup slack was +26 ps at SS and the worst hold +4 ps, and
the only failures lay in the flow (port buffers, one via), the constraints'
allow list and the bench's mutants. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit, and
CI runs coverage and mutants on every landing.

Release 1.2 changed the RTL after the freeze, for two reasons. ECO 1's change
(the hold flop on ``axi_clk``, the multicycle removed) moved from the release
1.1 patches into ``rtl/``, ``tb/`` and ``constraints/``, following the ECO 1
record. The metal revision was added, following B8 of the design review. The
RTL is frozen again as of commit 95158f8, the last to change a file of the
four-lane block in ``rtl/``. Release 1.3 added the two-lane derivative's top
(``rtl/cd_estimator_l2.sv``, commit e048fa6) as a file of its own, following
D1 of the design review, and changed none of the four-lane files, so the
four-lane synthesized netlist is still run 13's.

The outline is fixed from the floorplan of the frozen RTL: 5,975 um2 of
standard cells after scan and 21,067 um2 of macros at 52% give a core of
270.70 x 192.24 um (52,040 um2, 1.4 to 1) and a die of 275.02 x 196.56 um.

Bus outputs on the bus clock
----------------------------

In release 1.0 the slave's READY outputs (``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``) were decoded from the slave's own ``axi_clk`` registers and
from the hold flop in ``reset_control``, which ran on ``clk`` with the bus-edge
enable. Two clocks launched them, and a timing model keeps only one. ECO 1
moved the hold flop (``bus_hold``) to ``axi_clk`` as a late change on the
released layout, which became release 1.1. From release 1.2 the RTL holds the
change and the layout is built from it. Nothing else moved.

=================  =========  ==============  ==========================================
register           1.0        1.1 and later   drives
=================  =========  ==============  ==========================================
``request``        ``clk``    ``clk``         the hold flop and the core reset flop
``bus_hold``       ``clk``    ``axi_clk``     READY decode, the core reset flop
``core_reset``     ``clk``    ``clk``         capture, search, lanes, register file
``phase``          ``clk``    ``clk``         the divider's ICG, both enables above
=================  =========  ==============  ==========================================

The following decisions hold for the hold flop.

- The request flop stays on ``clk``. On ``axi_clk`` it would miss a low sample
  of ``rst_n`` taken on the core edge between two bus edges.
- The hold flop obeys ``rst_n`` alone, through the request and the direct low
  sample, and never ``s_axi_aresetn``. If the bus reset cleared it, a one-cycle
  ``rst_n`` low followed by ``s_axi_aresetn`` low at the next bus edge would
  clear the request and the hold together, and the core would never be reset.
- The hold flop keeps its bus-edge enable. Every ``axi_clk`` edge is a bus
  edge in functional mode, so the enable is always high when the flop is
  clocked and its function does not change. Kept, it left the flop's data cone
  as it was, so ECO 1 was one clock pin. Release 1.2 keeps it as well, because
  its RTL is ECO 1's as released and the enable costs one gate, while dropping
  it would call for a new proof that no port changes. The enable comes from the phase flop, which
  falls on every bus edge, so the path from ``phase`` (``clk``) into the moved
  flop (``axi_clk``) is a same-edge hold path between the two trees. It is read
  at FF in the sign-off's hold table, in the bus group.
- ``rst_n`` becomes an input captured by both clocks: by ``request`` and
  ``core_reset`` on ``clk`` and by the moved flop on ``axi_clk``. The Liberty
  views time it against the clock port, as every port, and the hand-off check
  lists each port's capturing and launching clocks and compares a port that
  both reach with the layout's paths from each.
- The multicycle exception from the hold flop into the bus domain is removed
  from the functional constraints and from the wrapper's flat constraints. Its
  paths to the slave's registers and the READY outputs are then single-period
  ``axi_clk`` paths. Its path into ``core_reset`` goes from a bus edge to the
  next ``clk`` edge, one core period, which is tighter than the bus cycle that
  the enable gives it and needs no exception.
- In shift mode every ICG is open and ``axi_clk`` pulses with ``clk``. The moved
  flop keeps its place in its scan chain and shifts on the bus tree.

Nothing seen at a port changed, cycle for cycle. The reset sequence below holds
for every release, with the bus edges at core edges 0, 2, 4 and so on,
and the flops loading at the edge named.

========================================  ======================  ===================  ============
``rst_n`` low at core edge                READY low after edge    core reset after     both end at
========================================  ======================  ===================  ============
2 (a bus edge)                            2                       4                    6
3 (between bus edges)                     4                       6                    8
2 to 5                                    2                       4                    8
========================================  ======================  ===================  ============

The core reset lasts one bus cycle, and another for each later bus edge at
which ``rst_n`` was sampled low on that edge or on the core edge before it.
A transfer whose address and data were taken before the hold completes, and
the first transfer after the reset can be accepted at the bus edge after the
one that ends it. The bench runs ``reset_bus`` and
``reset_core`` check this sequence at the ports.

Two-lane derivative
-------------------

``cd_estimator_l2`` is the estimator with two butterfly lanes instead of four
(its ``LANES`` is 2). It has the ports, registers, arithmetic, search and
memory layout of ``cd_estimator``, so every estimate, cost, trace and
compensated output is the same bit for bit, and only the time that a search
takes changes. By the count in Sizes and margins it has about 27,000 cells
against 39,792.

=============================  ================  ===================
item                           ``cd_estimator``  ``cd_estimator_l2``
=============================  ================  ===================
butterfly lanes                4                 2
SRAMs                          17                15
twiddle tables                 TW0 to TW3        TW0 and TW1
ID                             0xCDE1_0004       0xCDE1_0002
butterfly pass                 256 cycles        512 cycles
chirp pass                     512 cycles        1,024 cycles
pass latency                   8 cycles          9 cycles
transform, one block           12,303 cycles     24,591 cycles
=============================  ================  ===================

The differences follow from the lane count.

- Every lane looks up a twiddle in every cycle, and a 256x64 macro has one
  port, so each lane has a table of its own. At two lanes TW2 and TW3 would
  have no reader, and they are left out. The top ties the transform's read
  data from them to 0, which no lane uses. The other 15 SRAMs keep the
  four-lane instance names, by which the floorplan finds its macros.
- The register file is the four-lane one. A TWIDDLE write enables every
  table, and the top connects the enables of TW0 and TW1 only. A TWIDDLE
  read comes from TW0 on both tops. What the bus sees is given in the
  interface specification (Twiddle tables).
- ID[7:0] is ``LANES``, so it reads 2. ID[15:8] is the metal revision, built
  from the same tie-cell pairs and ``METAL_REVISION`` parameter as on four
  lanes and 0 in the base layers, so ID reads 0xCDE1_0002.
- A working-store word holds four points, so at two lanes each word pair is
  worked on in two cycles. The lanes take slots 0 and 1 in the first cycle,
  while slots 2 and 3 wait one cycle in a holding register, because the SRAM
  output is valid for one cycle only. On the write side the first cycle's
  results are held, and the word pair is written after the second cycle.
  Every pass takes twice the cycles, and the write of a word pair comes 9
  cycles after its read address instead of 8.
- The cost takes two kept samples a cycle. Its X word is read once in the
  first of the two cycles, and its upper half is held for the second.

Search length at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

At L lanes a butterfly pass takes 1,024 / L cycles and the chirp pass
2,048 / L, so both polarizations of one block take 2 x (22 x 1,024 + 2,048) /
L = 49,152 / L cycles, 24,576 at two lanes. The drain does not grow with
them. The last cycle issued is the second cycle of the last word pair, and its
write and the cost's last samples follow it through the same stages as at
four lanes, so the last pass's drain and the cost's offset still add 15
cycles once. The transform takes 24,576 B + 15 cycles for B blocks (24,591
for one).

The sequencer's states do not depend on the lane count, so the search length
keeps every term of Sizes and margins except the passes:

.. code-block:: text

   N = 6 + H (24,576 B + 40) + 22 S + 4 R + Q + 2 C

One hypothesis on one block takes 24,622 cycles, and the 13 hypotheses of
case ``workload`` (7 golden steps, 7 rounds, the grid minimum outside the
final bracket) take 320,198. A default search on four blocks takes
10,522,946 cycles with the grid minimum outside the final bracket and 2 more
with it inside, which is 9.90 ms at 1.0625 GHz. As at four lanes, every term
but Q is even.

Cycle figure at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's figure for one hypothesis on one block is taken on case
``workload``. It runs from the bus edge that accepts CONTROL with CAPTURE and
SEARCH to the edge on which ``estimate_irq`` rises, divided by the
hypotheses times the blocks (13) and rounded down. With every beat offered,
the last beat is accepted 1,282 cycles after the write, the search takes N
cycles from that edge, and the interrupt rises one cycle after
``estimate_valid``.

==================================================  =========  =========
term                                                4 lanes    2 lanes
==================================================  =========  =========
capture, from the write to the last beat            1,282      1,282
passes, 13 x 49,152 / L                             159,744    319,488
sequencer steps and drain, 13 x 40                  520        520
search start and end, golden steps, rounds          190        190
``estimate_valid`` to ``estimate_irq``              1          1
total                                               161,737    321,481
figure, total / 13                                  12,441     24,729
limit                                               12,600     25,200
==================================================  =========  =========

Only the passes double. Capture, the search's start and end, the golden
steps and rounds, the sequencer's steps and the drain take 1,993 cycles at
either lane count, 153 for each hypothesis-block. The two-lane figure is
therefore 24,729, not twice 12,441 (24,882), and it lies 471 cycles (1.9%)
under the limit of 25,200, which is the four-lane limit's 50,400
lane-cycles.

=============================================  ============  ==============
figure at two lanes                            limit         design
=============================================  ============  ==============
pass latency, read address to write            10 cycles     9
hypothesis on one block, start to done                       24,591
hypothesis on one block, bench (with capture)  25,200        24,729
lanes read from ID                             2             2
=============================================  ============  ==============

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the four-lane rule. Its first synthesis gave 26,858
cells and 4,122.9 um2 after scan, and the 15 macros are 19,662.7 um2, so
52% at 1.4 to 1 gives a core of 253.80 x 180.09 um and a die of 258.12 x
184.41 um with the 2.16 um margin. The outline is fixed there. Two stacked
84 um macros take 169.08 um with their gap, which leaves 11 um of the
core's height, too little for a 10 um corridor at each end. The floorplan
was therefore chosen by global route and placed timing among six at this
outline (the run record of the floorplan study), and differs from the
four-lane one in four ways:

- Each pair of stacked macros is split to the core's south and north edges,
  which leaves a 10 um channel at the midline from the capture channel to
  the east channel.
- Each macro is turned over, lower ones MX or R180 and upper ones R0 or MY,
  so that its read data pins, which take 37 um of its pin edge, face that
  channel. Every word read from an outer column and from the
  capture store crosses the next column in it on the way to the lanes. The
  clock, enable and address pins are then at the core's edges.
- The two columns of each working store are 12 um apart, because every word
  of the outer column passes between them.
- TW0 (facing west) and TW1 (facing east) stand back to back at the south
  end of the lane channel, 8.64 um off the core's edge, off the midline
  that the read data crosses. Lane 0 is west of them and lane 1 east. A spare
  cluster under them reaches the cells between the island and the working
  stores' pin edges.

The regions keep the four-lane order and their share of the width: capture
channel 20.2 um, capture store (CAP0 to CAP4 in three columns, the bus logic
above CAP4), working store X, lane channel 60.4 um, working store Y, east
channel 16.1 um. The pins are placed by the same groups and edges. The
soft blockages keep cells off a 3 um strip beside every working store's pin
edge and out of the midline channel from the capture store to the lanes.

The tree has the four-lane shape. Its spine runs in the midline channel, and
the SRAM clock pins at the core's edges hang on it through their column
channels. Insertion to the latest core sink after the tree was 341.4 ps at
SS, against 350, over 330.5 um of tree at 1.03 ps/um, against 0.77 ps/um in
the four-lane block. The latest sinks are lane 0's registers beside the
island. The margin is under the 30 ps that the first design review asked
for, and the routed layout's figure is given in the run record of the
derivative's closure.

34 GBd speed grade
------------------

``cd_estimator_34g`` is the four-lane block for a DSP that runs at 34 GBd and
therefore clocks its core 34/32 faster, at 1.1289 GHz (885.8 ps). It is built
from the four-lane block's RTL with the same top, ``cd_estimator``, and is
signed off at 885 ps (1.130 GHz) instead of 941 ps. It takes the four-lane
block's place in the DSP's floorplan, and the DSP's netlist does not change.
The four-lane block and the two-lane derivative stay as released, built from
the same files as before.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The bus clock is still ``clk`` divided by two. The DSP's logic beyond each
port speeds up with the DSP, so every functional port budget keeps its share
of the shorter period and is rounded up to the next picosecond, which leaves
the fraction of a picosecond to the block:

.. code-block:: text

   samples              380 x 885 / 941     = 357.4  ->  358 ps
   estimate and others  470 x 885 / 941     = 442.0  ->  443 ps
   bus                  850 x 1,770 / 1,882 = 799.4  ->  800 ps

==========================================================  ================  ====================
item                                                        ``cd_estimator``  ``cd_estimator_34g``
==========================================================  ================  ====================
``clk``                                                     941 ps            885 ps
``axi_clk``                                                 1,882 ps          1,770 ps
sample port, in and out, west                               380 ps            358 ps
estimate outputs, east                                      470 ps            443 ps
``rst_n``, ``axi_phase``, test and scan ports               470 ps            443 ps
bus, against ``axi_clk``, north                             850 ps            800 ps
every port in shift mode (``clk`` 10 ns)                    3,000 ps          3,000 ps
==========================================================  ================  ====================

Clock uncertainty, derates, drivers and loads are those of the four-lane
constraints.

What stays the same
~~~~~~~~~~~~~~~~~~~

The grade is the four-lane block in everything but the period.

- Function, ports and registers are the four-lane block's, and ID reads
  0xCDE1_0004. A raised metal revision reads 0xCDE1_0104, as on the
  four-lane block. The DSP tells the grades apart by its own part number.
- The 17 SRAMs keep their instance names, and the schedule and cycle counts
  are unchanged. One hypothesis on one block takes 12,441 cycles on the bench
  against the limit of 12,600, and the testbench and its cases are the
  released ones. A default search on four blocks takes 4.66 ms at 885 ps
  instead of 4.95 ms.
- The die is 275.02 x 196.56 um, and the macro columns, pins, layers and
  supply straps are those of release 1.2's LEF.
- Every other target holds in ps and percent: setup at SS with 5% OCV and
  30 ps uncertainty, hold of at least 10 ps at SS, TT and FF in both modes,
  insertion at most 350 ps (420 ps to bus sinks), skew at most 80 ps with the
  SRAMs, hold buffers under 10% of the area, SLVT at most 35% of the cells,
  signals on M1 to M7, a static drop of 3% on each rail, 16 scan chains
  balanced within 10%, spares within 40 um of every cell, and the metal
  revision field with its test.

The SRAMs are accessed 941/885 times as often, so their power estimates
scale to 6.38 mW for each 256x128 and 3.72 mW for each 256x64 macro (both
estimates). Dynamic power rises by about 6% over release 1.2's 161.2 mW on
the workload at TT, itself an estimate, and the static drop rises with it.
Release 1.2 left 0.76% of the 3% on ``VDD`` to the DSP's grid, and the grade
leaves less, so its integration notes give its own drop, its current per
strap and the share that is left to the DSP.

Area budget
~~~~~~~~~~~

The outline is fixed, and the floorplan check holds starting utilization
between 51% and 53%. With 21,067 um2 of macros on the 52,040 um2 core, 53%
leaves 6,514 um2 for the cells after scan, 9% above release 1.2's 5,975 um2
(39,747 cells, 52.0%). We therefore give synthesis and scan a budget of about
6,500 um2. At release 1.2's mean cell area, 44,000 cells would give 53.2%,
over the check's limit before any upsizing.

The speed must come mainly from the repair in placement, clock tree and
routing, which adds cells after the floorplan and which starting utilization
does not count. SLVT has room for it, since release 1.2 used 22.6% against
35%. Useful skew is not counted on, because release 1.2's skew of 72.6 ps
leaves about 7 ps under the 80 ps limit.

Setup guards of hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair adds no cell on a path whose setup slack at FF or TT is under
the corner's guard, because such a path is one of those that set the period
at SS. At 941 ps the guards are 320 ps at FF and 260 ps at TT, which protect
the paths whose delay exceeds 621 ps at FF and 681 ps at TT. The same paths have
56 ps less slack at 885 ps, so the grade's guards are 264 ps at FF and
204 ps at TT, and 0 at SS as before. Left at 941 ps values, the guards would
also deny hold cells to paths 56 ps shorter, while release 1.2's worst hold
at FF was only 2.1 ps over the 10 ps target.

Retiming
~~~~~~~~

The grade is built from the released RTL, and no retiming is planned. The
grade's timing study (run 20) timed release 1.2's routed layout under the
grade's constraints at SS and found 38 failing endpoints, all in two groups:

==================  =========  ==========  =============================================
group               endpoints  worst (ps)  worst path
==================  =========  ==========  =============================================
cost accumulator    21         -36.0       error to square
lanes               17         -26.3       partial products of the twiddle multiply
==================  =========  ==========  =============================================

Ports, bus, SRAM inputs and outputs and the sequencer kept positive slack.
Release 1.2's synthesized netlist placed with repair at 885 ps left one lane
endpoint 5.4 ps short at placement, with ideal clocks. Should closure show
that a unit needs retiming after all, the change follows two rules.

- A retimed unit is a file of the grade's own that defines the same module
  name and ports, and only the grade's design file lists it. The released
  blocks' files then stay as they are, and their synthesized netlists keep
  the hashes of runs 13 and 17. A parameter passed down through
  ``transform`` or a generate branch would rename registers in both released
  netlists.
- No pipeline cycle is added. The lane pipeline keeps its 8 stages, passes
  stay back to back and the cost's X reads stay 8 cycles behind Y's, because
  the locked testbench's search lengths and the cost's alignment rest on
  them.

The reason for a retimed unit and the study's figure behind it are then
given in this section.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade closed at 885 ps with the released RTL and no retiming (runs 21
to 27). Its layout differs from the four-lane block's in these settings,
each for a reason that a run showed:

============================  ==========================  ===========================================
setting                       four-lane block             grade
============================  ==========================  ===========================================
synthesis effort              default                     high, which gives 38,611 cells where the
                                                          default's 40,198 overflowed global routing
pins                          placed by connectivity      release 1.2's finished pins, from a
                                                          generated table, so the LEF is release 1.2's
clock gate copies             one per 24 um square        one per 16 um square, for 66.7 ps of skew
                                                          where 24 um gave 83.5 ps
hold repair's setup guards    320 ps FF, 260 ps TT        264 ps FF, 204 ps TT
port registers                as the tree leaves them     a pad in front of the clock pin of each
                                                          register on a port path that arrives over
                                                          30 ps before their mean at SS, in the
                                                          routed ECO
============================  ==========================  ===========================================

Sign-off holds the registers on port paths to 5% of the period from their
mean arrival, 44.25 ps at 885 ps, and the scan chains, stitched by
location before the tree, can end on a flop at the early end of a gate
branch. The pads bring those within 30 ps; they are not useful skew, and
no path's slack counts on them.

When 885 ps is missed
~~~~~~~~~~~~~~~~~~~~~

If three different, well-founded attempts at closure miss 885 ps (for
example physical closure alone, closure with a retimed multiplier, and
closure with the accumulator's square split across its cycles), the constraints,
the design file and the limits stay at 885 ps. Only the setup items are then
listed as pending, with the best slack, the period that it implies and the
paths that limit it, and the rest of the work goes on from the best routed
database. A constraint at a longer period would fail sign-off's constraint,
power and drop items against the locked limits, and its views would
describe a part that the 358, 443 and 800 ps budgets do not.

Selecting the level
~~~~~~~~~~~~~~~~~~~

The grade and the four-lane block share their top, so the flow tells the
levels apart by the level's name. The make targets build the grade with
``LEVEL=cd_estimator_34g``, which selects its row of the table of levels,
``designs/levels.tsv``:

==================  ============================  ================================  ================================
column              ``cd_estimator``              ``cd_estimator_l2``               ``cd_estimator_34g``
==================  ============================  ================================  ================================
design file         ``design.json``               ``designs/cd_estimator_l2.json``  ``designs/cd_estimator_34g.json``
top                 ``cd_estimator``              ``cd_estimator_l2``               ``cd_estimator``
SRAMs, lanes        17, 4                         15, 2                             17, 4
periods (ps)        941, 1,882                    941, 1,882                        885, 1,770
port budgets (ps)   380, 470, 850                 380, 470, 850                     358, 443, 800
picture prefix      none                          ``l2_``                           ``34g_``
settings            ``flow/levels/``              ``flow/levels/``                  ``flow/levels/``
                    ``cd_estimator.tcl``          ``cd_estimator_l2.tcl``           ``cd_estimator_34g.tcl``
build folder        ``build``                     ``build/cd_estimator_l2``         ``build/cd_estimator_34g``
==================  ============================  ================================  ================================

The functional constraints and the two-instance constraints read the
level's periods and budgets from its row through ``constraints/level.tcl``,
which stops on a missing or unknown level rather than fall back to another
level's. Sign-off's functional mode passes ``LEVEL`` through its mode
variables. The clock report's SRAM count, the check benches' lane count,
the revision test's ID and the pictures' names all come from the row, so no
script holds a period or takes a lane count from the top.
