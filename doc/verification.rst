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
