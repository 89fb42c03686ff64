Sub-bank, tag SRAMs facing
==========================

The partition in the stage runner with its tag SRAMs as a facing pair
(``make home_subbank-gds``, 8 or 9 threads, from the floorplan stage on).
Setup is at SS and hold at FF, with 5% derates and 38 ps and 8 ps of
uncertainty.

Placement to global route
-------------------------

::

   place: worst setup slack 4.8 ps, total 0.0 ps, worst hold 22.5 ps
   cts: 10 SRAM clock buffers on 118 ungated leaves
   cts: worst setup slack -5.4 ps, total -22.7 ps, worst hold 8.6 ps
   groute_before_repair: worst setup slack -28.8 ps, total -321.2 ps, worst hold -38.0 ps
   groute: worst setup slack -45.0 ps, total -1024.2 ps, worst hold -10.1 ps

The repair on global routes fixed hold (-38.0 to -10.1 ps) and lost 16 ps
of setup to the hold buffers and the second route. Global routing left no
overflow on M2 (27.7% used).

Detailed route
--------------

The first detailed route fell from 16,807 violations to 129 by iteration
30 and then stayed between 129 and 214 for eight iterations of up to six
minutes each, in two or three regions::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      4      0      7      0
   EOL                  8      0      4      0      9      0      1
   Metal Spacing        9      0      5      0      1      0      1

It was stopped after 100 minutes at iteration 38. The route stage now ends
the router at 24 iterations, and a second full route for a rewiring ECO
does not fit in a session, so the ECO stage makes only Vt swaps on the
routed partition for now.

Bounded route, ECO and sign-off
-------------------------------

The route stage ran again with the bound and took 67 minutes::

   route: 177 violations left by the detailed router

The ECO stage's Vt swaps, on OpenRCX parasitics of the routed database::

   eco_before: worst setup slack -64.1 ps, total -1935.4 ps, worst hold -9.0 ps
   eco: round 1, 155 paths within the margin, 929 cells swapped, setup -24.1 ps
   eco: round 2, 32 paths within the margin, 0 cells swapped, setup -24.1 ps
   eco: no cell moved or changed its layout, the route stands

The resizer's own repair limited to Vt swaps (``-sequence vt_swap``) stopped
on a segmentation fault at its first pass, twice, so the stage swaps the
cells on each failing path itself.

``signoff run signoff/home_subbank.toml -j 8 --record`` took 12.5 minutes::

   SIGNOFF FAIL home_subbank (not signed off): 19 passed; failed: ir, parasitics, electrical; open: routing, drc, lvs, slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed partition
     - Tag SRAMs facing
   * - Setup at SS, sign-off (ps)
     - -437.4
     - -14.8 (12 endpoints)
   * - Hold at FF, sign-off (ps)
     - -53.0
     - -9.0 (47 endpoints)
   * - Pins over the slew limit at SS
     - 952
     - 94
   * - Router violations
     - 0
     - 177 (bounded at 24 iterations)
   * - LVS shorts
     - 0
     - 19
   * - Static IR drop
     - not run (cells on no supply net)
     - 14.5% VDD, 14.6% VSS at an SRAM clock buffer
   * - SLVT share
     - 0.58%
     - 3.18%
   * - Instances with fill
     - 112,988
     - 112,911

Equivalence, the RTL comparison, structure and the grid now pass. The
parasitics check passed as well, so its pending row was removed. Our own
checks: ``make vt-share`` passes, ``make stage-margins`` passes at placement
and the clock tree and fails at global route (+20.9 ps against 15 ps), and
``make rc-correlation`` passes on total capacitance (-2.28%) and fails on
endpoints (187 of 259 over 15 ps, and the extracted side carries the Vt
swaps).

Not done: a rewiring ECO for hold and slew, the IR drop cause, the router's
last violations.
