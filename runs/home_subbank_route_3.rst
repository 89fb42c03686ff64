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
