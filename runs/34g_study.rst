34 GBd grade: timing study before closure
=========================================

The grade ``cd_estimator_34g`` is the four-lane block at 885 ps, with the
bus clock at 1,770 ps and port budgets of 358 ps (samples), 443 ps
(estimate and other functional ports) and 800 ps (bus). Before any fix we
timed release 1.2's layout under the grade's constraints, to find which
endpoint groups miss and by how much. Every run below was made at commit
41aacac or its working tree, at four threads, with
``flow/setup_groups.tcl``, which lists every endpoint that misses at SS in
functional mode with its worst path and sorts it into a group by its ends:
ports, bus clock, SRAM inputs, SRAM outputs, then the unit of the endpoint.

Commands, from the project's root::

  LEVEL=cd_estimator_34g LAYOUT_RESULTS=build/flow LAYOUT_SDC=constraints/func.sdc \
    GROUPS_STAGE=6_final GROUPS_SPEF=build/flow/views/cd_estimator.spef \
    GROUPS_REPORT=routed_1_2.tsv laypnr -exit flow/setup_groups.tcl
  LEVEL=cd_estimator_34g LAYOUT_RESULTS=build/flow LAYOUT_SDC=constraints/func.sdc \
    GROUPS_STAGE=4_place GROUPS_IDEAL=1 GROUPS_REPORT=placed_941.tsv laypnr -exit flow/setup_groups.tcl

Release 1.2's routed layout at 885 ps
-------------------------------------

Release 1.2's finished database (``6_final.def`` 18877eae67dc) with its own
extraction, timed at SS with propagated clocks under the grade's SDC. The
same script under the four-lane SDC finds no failing endpoint.

==================  =========  ==========  ===============================================
group               endpoints  worst (ps)  worst path
==================  =========  ==========  ===============================================
cost accumulator    21         -36.0       ``error[77]`` to ``square[195]``
lanes               17         -26.3       lane 2 ``sine_size[11]`` to ``imaginary_high[24]``
sequencer           0
SRAM inputs         0
SRAM outputs        0
ports               0
bus                 0
==================  =========  ==========  ===============================================

Only 38 endpoints miss, all in two groups. The cost accumulator's misses
are its error-to-square path and the sums behind it (12 ``square``, 8
``power_y``, 1 ``error``). The lanes' are the partial products of the
twiddle multiply (8 ``imaginary_high``, 8 ``imaginary_low``, 1
``real_low``). The worst path spends 832 ps in data from a launch clock at
305.0 ps to a capture at 247.7 ps, with 25.9 ps of reconvergence credit.

.. code-block:: text

                 305.0  305.0   clock network delay (propagated)
   5    3.8   25.7   58.5  363.4 v u_transform.u_cost_accumulator.error[77]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
   ...
   1    0.5   35.9   28.5 1137.0 ^ u_transform.u_cost_accumulator._14276_/Y (XOR2x1_ASAP7_75t_SL)
                 247.7 1132.7   clock network delay (propagated)
                 -30.0 1102.7   clock uncertainty
                  25.9 1128.5   clock reconvergence pessimism
                 -27.5 1101.1   library setup time
                       -36.0   slack (VIOLATED)

The ports, bus and SRAM paths, which the plan expected to lose 29 to 62 ps
of room, keep positive slack. Their budgets count from the tree's mean
arrival, and release 1.2 had more room on them than on the datapath.

Release 1.2's placement at 885 ps
---------------------------------

Release 1.2's placed database timed at 885 ps with ideal clocks: 223
endpoints miss, in the same two groups, lanes 135 at worst -98.5 ps and
cost accumulator 88 at worst -85.9 ps. Those are the paths that placement's
repair sized for 941 ps and no further.

Release 1.2's netlist placed at 885 ps
--------------------------------------

Release 1.2's synthesized netlist (``1_synth.v`` b8d0146db07f), placed
under the grade's SDC with the grade's level settings, so that placement's
repair works at 885 ps. For this run the spare count was set to the 96
clusters that this placement gives.

==================================  ===========  =============  ====================
placement                           endpoints    worst (ps)     cell area (um2)
==================================  ===========  =============  ====================
release 1.2, repaired at 941 ps     223          -98.5          6,451.0
the same netlist, repaired at 885   1            -5.4           6,484.9
==================================  ===========  =============  ====================

Repair at the grade's clock leaves one lane endpoint 5.4 ps short, for
34 um2 more cells. The ideal-clock figures at placement carry no tree, so
they are read against each other and not against sign-off.

What each group needs
---------------------

- Cost accumulator: about 36 ps on the error-to-square path in the routed
  layout, which placement's repair at 885 ps already reaches.
- Lanes: about 26 ps on the twiddle multiply's partial products, also
  within placement's repair at 885 ps.
- Sequencer, SRAM inputs and outputs, ports and bus: nothing at SS. Hold
  at FF is the risk there, since the setup repair's upsizing and SLVT make
  the short paths faster.

The study therefore points to physical closure with the released RTL, and
no group needs retiming.
