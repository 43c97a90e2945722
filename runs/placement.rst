Placement
=========

We placed the synthesized netlist of an earlier RTL (39,833 cells and 5,760
registers as synthesized; the frozen RTL has 39,792 and 5,722) with the flow in ``flow/``, using ``make layout``. The
floorplan, grid and placement databases are in ``build/flow`` as
``2_floorplan``, ``3_pdn`` and ``4_place`` (``.odb`` and ``.def``). The flow
also writes the scan-stitched netlist ``4_place.v`` and the chain list
``scan_chains.txt``. The picture ``runs/placement.png`` is generated from
``4_place.def`` by ``flow/picture.tcl`` (target ``runs/placement.png``).

.. image:: placement.png

Floorplan
---------

The outline comes from the netlist's area. Every flop is counted at the size
of its scan twin, and the core is sized for 52% utilization at an aspect
ratio of 1.4.

==========================  ======================
figure                      value
==========================  ======================
die                         275.400 x 196.830 um
core                        271.080 x 192.510 um
cells after scan            6,051.2 um2
macros                      21,067.2 um2
utilization at floorplan    52.0%
utilization after place     53.3% (cells, taps)
scan flops                  5,760 in 16 chains of 360 (5,722 in chains of 357 and 358 on the frozen RTL)
==========================  ======================

The SRAM pairs are centred on the midline, so every clock pin lies within
3 um of it. The lower tall macros start 10.8 um above the core, which leaves
the south corridor. Macro pins on M4 must sit on the 48 nm tracks as well as
on the rows, so upright macros stand on an 8-row step and mirrored ones 4
rows off it. Without that, the macro placer moved them off the rows.

Timing at placement
-------------------

Timing is at SS with ideal clocks, ``estimate_parasitics -placement``, and the
derates and uncertainty of the functional SDC. The first runs used
``repair_design`` alone and missed by 95 ps, on the estimate outputs (whose
register sits with the sequencer in the west, under the bus pins, while the
pins are on the east edge) and on the lanes' multiplier paths. ``repair_timing -setup
-skip_pin_swap`` after ``repair_design`` closes most of it. It keeps the
logic and the pin order, so the equivalence check stays simple, and it moved
slack by the same amount as a repair with pin swaps (8.2 ps against 7.5 ps
on an earlier netlist).

=================================  =========  =========  ==========
placement stage                    WNS (ps)   TNS (ps)   hold (ps)
=================================  =========  =========  ==========
``repair_design`` only             -94.8      -527.8     19.9
with ``repair_timing``             24.2       0.0        20.0
=================================  =========  =========  ==========

The worst path is now inside lane 2's complex multiplier::

  Startpoint: u_transform.g_lane[2].u_lane.difference_q[1]$_DFF_P_
  Endpoint: u_transform.g_lane[2].u_lane.real_part[0][23]$_DFF_P_
                               844.5   data arrival time
                        -42.4  868.6   library setup time
                                24.2   slack (MET)

The repair inserted 248 buffers and changed the threshold voltage of 18,494
cells. SLVT fell from the synthesized share to 13.0% of the cells. On an
earlier netlist of the same RTL the placement stage ended at -7.9 ps, so the
margin moves by some 30 ps between synthesis runs.

Checks
------

Each stage ends with a non-zero exit on an SDC line that matches nothing, an
unconstrained endpoint, a macro off the grid or overlapping another, a row
more than 30 um from a tap, an illegal placement or an unconnected supply.
``make layout-check`` reads the placed DEF and passes. ``make
layout-check-fails`` flips CAP0 from ``FN`` to ``N`` in a copy of the DEF and
expects the check to fail, which it did::

  MISS: CAP0 (lower, facing east) is N, not FN
  check_floorplan: 1 misses

The check also fails on a DEF that cannot be read. Removing the SRAM grid from
the power script made ``check_power_grid`` report all 17 SRAMs cut off from
both nets, and the stage stopped. The early sign-off run on ``4_place.def``
(on the netlist before this one) passed: taps on all 42,423 cells, and
the SDC and constrained checks (SIGNOFF PARTIAL, 5 passed).

Open points
-----------

- Timing uses ideal clocks. The SRAM clock pins are placed near the midline
  for the tree, and nothing is built for the clock yet.
- The functional SDC holds ``scan_en`` at 0, so shift paths get no hold
  repair in this flow.
- Cells gather around the lane channel and the capture store's bus logic.
  The capture and east channels stay almost empty, and routing congestion
  has not been checked.
- The power grid has not been analysed for IR drop yet.
