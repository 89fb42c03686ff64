Home slice, reset copies
========================

A top run at 8 threads at commit f911193, on the partition views of run
"Sub-bank, channel blockages", with the core reset synchronizer's second
stage copied for each strip (specification, "RTL freeze"). It was taken
through global route and stopped in the detailed router's second iteration
(33,591 violations after the first, 55 minutes), once the next run had
better figures after its tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run "Home slice, strip repeaters"
     - This run
   * - placed setup
     - -63.8 ps
     - -164.2 ps
   * - after the tree
     - -59.7 ps, hold -294.7 ps
     - -11.7 ps (clk), -65.0 ps (lite_clk), hold -225.9 ps
   * - overflow at the first global route
     - 519 (456 on M6)
     - 672 (607 on M6)
   * - setup before and after global-route repair
     - -360.6 ps before
     - -199.4 ps before, +20.0 ps after setup repair, -103.7 ps at the end
       (TNS -1,341 ps, 47 endpoints)

Placed worst path
-----------------

The west copy of the reset stage was held at the north end of the west
strip, taken for an ingress input register, and the original stage, left
with the partitions and the north band, was placed at (633, 297) um. The
placed worst path ran from it to the request event register of the
counters, which sits in a channel between the ingress and the north band:

.. code-block:: text

     79.2 v u_clock_reset.u_core_sync.u_stage_2/QN
    991.3 v _32959_/Y (AND2x6)       west strip, core_rst_n AND the event
   1339.7 v _57012_/D (SDFHx1)       channel, (431.8, 304.3) um
                          -164.2   slack (VIOLATED)

The event registers no longer have a reset, and the placement script puts
each strip's reset stage in the middle of its strip.

Hold after the tree
-------------------

The hold misses after the tree are made by the session. With SS and FF
loaded together, lite_clk takes the slow corner's latency up to its gate at
FF as well:

.. code-block:: text

   session      lite_clk group worst hold at FF   _57154_/SI
   FF alone     +9.4 ps                           +134.1 ps (required 506.3)
   SS and FF    -225.9 ps                         -213.9 ps (required 854.2)

Global-route repair put about 2,000 hold buffers on those paths, and setup
fell from +20.0 ps after its own repair to -103.7 ps after the hold repair,
legalization and the incremental route. The repair stages now leave hold
from clk into lite_clk to sign-off, which loads one corner at a time.

The worst path at the end of global route runs from a register clocked in
a channel (``_57011_``, 124 ps of clock to output into 16.2 fF) to
``_57108_``. That is not analysed further here.
