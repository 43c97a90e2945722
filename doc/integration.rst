Integration notes
=================

``cd_estimator`` is a flat hard block with its supply pins on M9 and its
signal pins on the die's edges. The DSP instantiates two, one for each line
port, and each needs the connections below.

Clock entry
-----------

- ``clk`` enters at the south edge, at the west end, and drives every sink but
  the bus slave through the block's own tree. The DSP's tree must balance to
  the ``clk`` pin only, since the block's insertion delay (at most 350 ps to
  flops and SRAM clock pins, 420 ps to bus sinks) is inside the Liberty view.
- ``axi_clk`` is not a port. The block divides ``clk`` by two with an ICG, and
  the DSP keeps it in phase with its own 531.25 MHz bus clock through
  ``axi_phase``, which must be high in the core cycle before each rising edge
  of the bus clock. A bus whose clock is one core cycle off sees every
  handshake on the wrong edge.
- No clock is asynchronous to another, so the block has no synchronizers.

Resets
------

- ``rst_n`` is synchronous to ``clk`` and active low. One low sample is
  enough: the block keeps it as a request and resets the core for at least one
  bus cycle, starting one bus cycle after it has dropped the bus's READY
  outputs.
- ``s_axi_aresetn`` is synchronous to the bus clock and resets only the bus
  slave. A search in progress continues.
- The SRAMs keep their contents through both resets, so the twiddle table
  survives a reset. The captured record does not count as valid after a core
  reset.

Port budgets
------------

==================  ======  ==========  ==========================================
ports               edge    clock       budget outside the block
==================  ======  ==========  ==========================================
``sample_*``        west    ``clk``     380 ps in and out
``estimate_*``      east    ``clk``     470 ps out
``s_axi_*``         north   bus clock   850 ps in and out, of 1,882 ps
``axi_phase``       north   ``clk``     470 ps in
test and reset      south   ``clk``     470 ps in functional mode, 3 ns in shift
==================  ======  ==========  ==========================================

Port delays count from the mean clock arrival at the block's registers, so the
DSP budgets its side against the block's Liberty view, which includes the
insertion delay.

Test
----

In shift mode (``test_mode`` and ``scan_en`` high, ``rst_n`` high) the 16
chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz, and the bus
flops shift on every ``clk`` pulse. The chains invert, because ASAP7's scan
flop has only an inverted output. ``test_mode`` holds every SRAM's chip enable
low, so a shift leaves the memories unchanged.
