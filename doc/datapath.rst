Datapath
========

Lane pipeline and pass engine
-----------------------------

The pass engine issues one word pair of the working store a cycle with four
lanes. ``bank_address`` holds the schedule (block, pass, polarization and a
count of word pairs), turns it into SRAM addresses, and sends a record of the
issue down an 8-stage pipeline beside the lanes. Each stage's controls come
from the record in that stage, so two neighbouring passes of different kinds
can be in flight together without a bubble.

Addresses
~~~~~~~~~

Pass ``p`` of a polarization has span ``s = 2^q`` with ``q = 11 - p`` for
the forward stages and ``q = p - 13`` for the inverse ones. The count ``c``
runs over 256 word pairs (512 words for the chirp).

- Spans of 4 points and more (``q >= 2``): the lower word ``w0`` is ``c``
  with a zero inserted at bit ``q - 2``, and the upper word is ``w0`` with
  that bit set. Lane ``j`` takes slot ``j`` of both words.
- Spans 2 and 1: the two words are ``2c`` and ``2c + 1``, both at SRAM
  address ``c``. Each word holds two butterflies.
- Forward stage 1 is the ``q = 10`` pattern read from the capture store:
  ``CAPb`` and ``CAPb+1`` at address ``c`` give points ``n`` and ``n + 1024``.
- Chirp: one word a cycle, visited in bit-reversed order (``w =
  bitrev9(c)``), so that every slot sees consecutive bins (see below).

The bank of the lower word is the parity of ``w0`` and decides the swap
between the two SRAMs of the half. Writes use the same two addresses in the
other half 8 cycles later, taken from the record's last stage. Every SRAM
port is driven from a flop.

Slot permutation
~~~~~~~~~~~~~~~~

The read side forms, from the lower word ``L`` and the upper word ``H``, the
inputs ``(u, v)`` of each slot. The write side puts the first output ``f``
and second output ``g`` of each slot back in the same places.

=====  ==============  ==============  ===============================
slot   span 2          span 1          chirp
=====  ==============  ==============  ===============================
0      ``L0``, ``L2``  ``L0``, ``L1``  ``L0``, 0
1      ``L1``, ``L3``  ``L2``, ``L3``  ``L1``, 0
2      ``H0``, ``H2``  ``H0``, ``H1``  ``L2``, 0
3      ``H1``, ``H3``  ``H2``, ``H3``  ``L3``, 0
=====  ==============  ==============  ===============================

For the chirp the lane runs the inverse butterfly with ``v = 0``, so its
second output is ``sat16(rnd(x W, 15))`` as the chirp needs, and only that
output is written.

Lane pipeline
~~~~~~~~~~~~~

=====  ======================================================================
cycle  registered at the end of the cycle
=====  ======================================================================
0      twiddle address, quadrant and half bit of the exponent
1      permuted read data ``u`` and ``v``
2      ``sum``, ``dif`` with the sign of ``c`` and of ``s``, and the sizes of ``c`` and ``s``
3      first output, and four partial sums of the product
4      the product ``p``, 35 bits
5      ``p`` plus the rounding constant, shifted right by 15
6      both outputs, the forward one halved, saturated
7      write words, after the write permutation
=====  ======================================================================

The write is in cycle 8. Between the twiddle SRAM and its register the fold
only selects the half word and swaps the parts for quadrants 1 and 3, in two
multiplexers. The quadrant's signs are known from cycle 1, so they are applied
to the differences instead (``v - u`` in place of ``u - v``). The sizes are
split into a low part of 9 bits and a high part of 7, and cycle 3 sums the two
products that share a part (``dif_i c_low + dif_q s_low`` and so on). The
forward rounding adds ``2^15`` and the inverse one ``2^14`` in cycle 5.
Halving the forward result in cycle 6 floors to the same value as a shift by
16. Table entries are taken as unsigned, because ``S[511]`` is 32,768.

Twiddle exponents and chirp phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_address`` forms each slot's turn from the count and registers it for
lane cycle 0, where the lane negates it for inverse stages. With ``r =
bitrev8(c)`` the exponent is:

- forward: ``e = ((4c + j) << (10 - q)) mod 1024``
- inverse, ``q >= 2``: ``e = -((r << q) mod 1024) mod 2048``
- inverse, span 2: ``e = -(2r + 512 j1) mod 2048``
- inverse, span 1: ``e = -(r + 512 j0 + 256 j1) mod 2048``

Here ``j1`` and ``j0`` are the bits of the slot number. Inverse stages with
spans of 4 and more use one exponent for all slots. The negation cannot be
replaced by conjugating the twiddle of the turn, because the table is not
symmetric (``C[0]`` is clamped to 32,767 and ``S[511]`` is 32,768).

Because the chirp pass visits words in bit-reversed order, slot ``j`` of the
``c``-th word has the unsigned bin ``c + 512 bitrev2(j)``, so every slot walks
512 consecutive signed bins from ``k0`` = 0, -1,024, 512 or -512. Each lane
keeps the phase ``c40 k^2 + 2^28`` and its first difference ``c40 (2k + 1)``
(40 bits, modulo ``2^40``), and advances them with two adders a point, the
difference by ``2 c40``. The start values need only shifts of ``c40``. The
exponent is then ``-phase[39:29] mod 2048``, ready in lane cycle 0 with no
multiplier, and shares the lane's negation with the inverse stages. The
generators reload at the last point of every chirp pass and whenever the lane
is not on a chirp point. The step and reload controls come from
``bank_address`` one cycle ahead and are registered in every lane, which
keeps their fan-out to one lane. ``chirp`` must stay unchanged while ``busy``
is high.

Cost alignment
~~~~~~~~~~~~~~

During Y's pass 23 each lane keeps its second output for ``c < 128`` and its
first otherwise. The X sample of the same point lies in X's half A at the
word that holds the kept output, so its read is issued from the record's last
stage, with the write addresses of that stage, 8 cycles after Y's read. That
is the first cycle after X's pass 23 has written its last word. The X read
data is registered in lane cycle 9, and the kept Y samples are delayed by
three registers to meet it. The accumulator then takes four cycles (powers,
error, square, sum). The next block's X pass 1 writes X's half A from its own
cycle 8 on, one cycle after the last cost read.

An immediate assertion in ``bank_address`` fails in any cycle in which one
working-store SRAM gets more than one of a pass read, a pass write and a cost
read.

Cycle count
~~~~~~~~~~~

One block issues ``2 (22 x 256 + 512) = 12,288`` cycles, back to back
across passes and blocks. With ``start`` sampled at edge 0, the first issue is
in cycle 1 and the first SRAM read in cycle 2. With four lanes the last Y
read of the last block is in cycle ``B x 12,288 + 1``, its X read 8 cycles
later, and ``done`` follows 6 cycles after that. With two lanes the issue
count doubles, and ``done`` follows the last X read by 7 cycles, one more for
the second half of the last word pair.

=======  ========  ================
lanes    blocks    start to done
=======  ========  ================
4        1         12,303
4        4         49,167
2        1         24,591
2        4         98,319
=======  ========  ================

Two lanes
~~~~~~~~~

With two lanes each word pair takes two cycles. The words are read once, in
the first cycle. Lanes 0 and 1 take slots 0 and 1 in the first cycle and
slots 2 and 3 in the second, which are held for one cycle in a register
because the SRAM's read data is valid for one cycle only. The outputs of
slots 0 and 1 are held likewise, and the words are written whole 9 cycles
after the read. The cost's X read stays 8 cycles behind the Y read, and the
accumulator takes two kept samples a cycle. Each lane then has two chirp
generators, one for each of its slots, which take turns.
