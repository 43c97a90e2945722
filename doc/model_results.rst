Reference model
===============

Search defaults
---------------

The register defaults below assume a 1550 nm carrier sampled at 64 GSa/s
(32 GBd at two samples a symbol) and an input scaled to 32 LSB rms on each of
XI, XQ, YI and YQ, so that clipping at 127 is four standard deviations away.

===========  ====================  ==============================================================
register     default               reason
===========  ====================  ==============================================================
GRID_START   0                     the dispersion range starts at 0 ps/nm
GRID_STEP    500                   a 1,000 ps/nm step misses the dip on one block (see below)
GRID_COUNT   101                   covers 0 to 50,000 ps/nm at the 500 ps/nm step
TOLERANCE    100                   final bracket of 100 ps/nm
BLOCKS       3                     four blocks averaged
RADIUS       74,441 (0x0001_22C9)  CMA radius of a clean record at the input scale
CHIRP_SCALE  281,963,244           chirp coefficient per ps/nm at 1550 nm and 64 GSa/s
             (0x10CE_6AEC)
===========  ====================  ==============================================================

The compensating chirp for bin ``k`` of an ``N``-point FFT is ``D lambda^2
f^2 / (2 c)`` turns at ``f = k fs / N``, with ``D`` in s/m (1 ps/nm is 1e-3
s/m). Per ps/nm and per ``k^2`` this is ``1e-3 lambda^2 fs^2 / (2 c N^2)``,
which is 3.913e-9 turns for ``lambda`` = 1550 nm, ``fs`` = 64 GSa/s, ``c`` =
299,792,458 m/s and ``N`` = 2,048. In units of 2^-56 turns it rounds to
281,963,244.

RADIUS is ``E[P^2] / E[P]`` of clean records (no noise, no dispersion),
taken on 16 records of 16,384 samples. The datapath carries a sample as ``x
<< 7`` and the cost takes ``P >> 10``, so one LSB squared at the input counts
16 units of the register. The mean of ``P >> 10`` is then 65,536, a quarter of
the way up a 33-bit ``P``, with ample room for peaks. Note that the chirp is
all-pass, so ``E[P]`` does not depend on the hypothesis and the radius hardly
moves the minimum. It sets the size of the cost, not its position.

We recommend 500 ps/nm and 101 points as the reset values of GRID_STEP and
GRID_COUNT, in place of 1,000 and 51. On one block the 1,000 ps/nm grid missed
2.5 % of the records whose dispersion lay midway between grid points at
20 dB, and 4.0 % at 12 dB, while the 500 ps/nm grid missed none. The price is
107 hypotheses a search instead of 59, about 5.3 million cycles (5.0 ms) at
four blocks and 4 lanes instead of 2.9 million. With four blocks the 1,000
ps/nm grid missed none of 200 midway records, so software that always
averages four blocks can keep the coarser grid and halve the search time.

Model results
-------------

The reference model computes every pass, rounding and saturation of the
datapath in int64 arithmetic and follows the search's pseudocode step by
step. The record generator synthesizes random dual-polarization QPSK with a
root-raised-cosine pulse (roll-off 0.2), applies the inverse of the model's
own chirp on a 16,384-point FFT, so the 5,120 kept samples are not circular,
then a random carrier phase and polarization rotation, and white noise at the
stated SNR (signal to noise power in the 64 GHz sampled band). The record is
then scaled, rounded and clipped to 8 bits. One hypothesis on one block takes
about 5 ms in the model.

The figures below come from ``python3 model/test_model.py`` (full run, about 4
minutes on 2 processes, fixed seeds). ``--quick`` runs the transform checks,
the search rules, the case files and four searches in a few seconds. A miss
is an estimate more than 500 ps/nm from the truth.

Transforms against floating point, on 8-bit blocks of synthesized records
and of uniform random samples:

=======================================================  =========  =======  ========
check                                                    error rms  largest  bar
=======================================================  =========  =======  ========
forward against ``fft / 2048``, bit-reversed (rms 200)   0.90 LSB   4.2 LSB  1.5 / 6
inverse against ``ifft * 2048``, same input (rms 5,778)  13.1 LSB   54 LSB   30 / 150
chirp against ``exp(j 2 pi c k^2)``, 7 dispersions                  1.4 LSB  2
forward then inverse against ``x << 7``, kept half       33 LSB     102 LSB
=======================================================  =========  =======  ========

The forward stages round their halving half up, so each output bin carries a
mean error of about +0.25 LSB in I and Q. After the inverse this constant
becomes an impulse of about 700 LSB at output sample 0, spread by the chirp
by at most the dispersion's own spread (about 500 samples at 50,000 ps/nm),
so it stays outside the kept half.

Search miss rate over 200 random dispersions from 1 to 49,999 ps/nm at
12 dB:

======================  ======  ===============  =====================  ===================
grid                    blocks  misses           error rms of the rest  hypotheses a search
======================  ======  ===============  =====================  ===================
500 ps/nm, 101 points   1       0 (bar 2 %)      16.4 ps/nm             107
500 ps/nm, 101 points   4       0 (bar 1 %)      14.4 ps/nm             107
1,000 ps/nm, 51 points  1       1 (0.5 %)        16.1 ps/nm             59
1,000 ps/nm, 51 points  4       0                11.6 ps/nm             59
======================  ======  ===============  =====================  ===================

Dispersion exactly midway between 1,000 ps/nm grid points (500, 1,500 up to
49,500 ps/nm), 200 records each:

=====  ======  =======================  =======================
SNR    blocks  1,000 ps/nm, 51 points   500 ps/nm, 101 points
=====  ======  =======================  =======================
20 dB  1       5 misses (2.5 %)         0 misses
12 dB  1       8 misses (4.0 %)         0 misses
12 dB  4       0 misses
=====  ======  =======================  =======================

The cost dip is narrow. Averaged over 100 one-block records at 12 dB and
normalized from the cost at the truth (0) to the far floor (1), the cost
rises to 0.75 at 500 ps/nm from the truth, 0.90 at 1,000 and 0.96 at 1,500.
Its half-width at half rise is 300 ps/nm on either side, and it reaches 90 %
at 1,000 to 1,100 ps/nm. A grid point 500 ps/nm from the truth therefore sits
three quarters of the way up, and noise between neighbouring blocks can let a
point 1,500 ps/nm away win the grid.

Estimate error with the default registers (four blocks, 12 dB), five records
at each dispersion: every estimate at 0, 25,000 and 49,000 ps/nm was exact,
and at 10,000 ps/nm one of five was 28 ps/nm off. The bar is 250 ps/nm.

At the grid's ends the bracket reaches beyond the grid. With the truth at 0
or 50,000 ps/nm the golden section evaluated negative dispersions or ones
above 50,000 ps/nm in every record, and every estimate was within 28 ps/nm
(bar 250). With the 1,000 ps/nm grid the same held at 300 and 49,700 ps/nm,
within 21 ps/nm.

Each check was seen to fail on a scratch copy of the model with one fault:
a sine of the wrong sign in quadrant 0 (twiddle, forward, chirp, case files,
searches), a chirp exponent of the wrong sign (chirp, formats and every
search and Monte Carlo check), ``f1 < f2`` in place of ``f1 <= f2`` (search
rules), an extra LSB on the inverse product (inverse, case files) and a
hypothesis slowed to 0.2 s (timing).

The testbench cases are listed below. All use the default RADIUS and
CHIRP_SCALE, one block unless stated, and records at 20 dB.

============  ==========  ============================  =========  ======  ===========  ========
case          truth       grid                          tolerance  blocks  hypotheses   estimate
============  ==========  ============================  =========  ======  ===========  ========
single        17,000      17,000                        2,000      1       1            17,000
workload      23,050      21,000 to 25,000 by 1,000     100        1       13           23,056
four_blocks   31,200      30,000 to 32,000 by 1,000     1,300      4       5            31,236
midway        19,500      18,000 to 21,000 by 1,000     300        1       9            19,472
low_end       300         0 and 1,000                   300        1       7            348
high_end      49,700      49,000 and 50,000             300        1       7            49,652
short         8,000       8,000                         2,000      1       1            8,000
============  ==========  ============================  =========  ======  ===========  ========

The cases evaluate 58 hypothesis-blocks in all, about 720,000 cycles at 4
lanes.
