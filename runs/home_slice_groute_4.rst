Home slice, strip repeaters
===========================

A top run at 8 threads from synthesis to global route, at commit 890c5bd,
on the partition views of run "Sub-bank, channel blockages". It was stopped
during the repair after global route, once its worst path was read. Changes
since run "Home slice, clean checkout":

- each east landing register loads whenever it is empty (specification,
  "RTL freeze"), so the incoming valid no longer selects the register's bits;
- the wire estimates per layer of "Correlation and margin record", and long
  wires estimated on M4 to M7 in placement and the tree (M6 and M7 before);
- the designed tree repeats its trunk every 60 um (250 um before);
- eastbound partition outputs take one more repeater just inside the east
  strip (13,779 channel repeaters, 9,035 before).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run "Home slice, clean checkout"
     - This run
   * - placed setup
     - +11.4 ps
     - -63.8 ps
   * - after the tree
     - -36.6 ps setup, +9.8 ps hold
     - -59.7 ps setup, -294.7 ps hold at FF
   * - overflow at the first global route
     - 1,955 (1,887 on M6)
     - 519 (456 on M6)
   * - setup before global-route repair
     - not recorded
     - -360.6 ps (TNS -2,484 ps)

The landing change and the repeaters took the partition-output paths off
the list: none of the 61 endpoints that miss before repair is a landing
register. The trunk's buffers now give nearly all of its delay (about 25 ps a
segment at SS, against 110 ps of wire per 200 um segment before), and the
tree's balance pass brought the north band, which had been about 190 ps
early, to the strips' arrival.

That exposed the core reset. Its synchronizer stands in the north band, and
its second stage drove every register of both strips through one buffer
tree that repair had built as chains:

.. code-block:: text

   983.0 v u_clock_reset.u_core_sync.u_stage_2/QN (DFFASRHQNx1_ASAP7_75t_SL)
     ... 14 buffers ...
  1694.1 v _44932_/Y (AND2x6_ASAP7_75t_SL)            west strip
  2197.5 v wire12916/Y (BUFx24_ASAP7_75t_L)
  2302.6 v _58585_/D (SDFHx1_ASAP7_75t_L)
                            -360.6   slack (VIOLATED)

The second stage now has a copy for each strip, fed from the first stage
(run "Home slice, reset copies").

The hold figure after the tree is not real. With SS and FF loaded in one
session, lite_clk takes the slow corner's latency up to its gate at FF too,
and the paths from clk into it read up to 350 ps of hold misses there. See
run "Home slice, reset copies".
