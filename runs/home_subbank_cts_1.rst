Sub-bank clock tree, first trials
=================================

The first clock trees of ``home_subbank``, built by ``flow/cts.tcl`` on the
placed partition of "Sub-bank placement, gated synthesis" and routed globally
by ``flow/groute.tcl``. The trials ran on copies of the database outside the
stage runner, before the scan chains were stitched. Setup is at SS and hold at
FF, with placement parasitics, 5% derates and 38 ps and 8 ps of uncertainty.

SRAM clock pins
---------------

The first trial took the ten SRAM clock pins off the clock net before
``clock_tree_synthesis`` and hung each on the nearest leaf buffer of the
ungated register tree afterwards. The tree then had a setup skew of 232 ps at
SS, and the SRAMs were clocked after the flops that drive their inputs. The
SRAM inputs need 50 ps of hold, so hold repair put chains of up to twelve
buffers on ``wd_in``::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
           0 |       0 |       0 |            0 |    +0.0% | -89.772 | -85696.930 | .../u_macro/wd_in[2]
       final |       0 |     338 |            0 |    +3.2% | -33.176 | -11406.499 | _42156_/D

Global routing of that database did not converge. After 18 of 50 extra
iterations (30 s each, 25 minutes in all) it was stopped. A run with three
iterations left over 10,000 horizontal overflow markers, the report's limit,
most of them over the tag SRAMs and beside the data SRAM pin channels, with
the stock and with reduced layer adjustments alike. The placed database
without the tree and hold buffers routes with 59 overflows on M2 only (M2
0.3, M3 to M5 0.1 adjustment), so the placement and floorplan are not the
cause. The hold buffers in the pin channels are.

With the SRAMs left on the tree builder's own macro tree, the same repair
needed 214 buffers and +2.1% area, and no SRAM pin is among the 200 worst
hold endpoints afterwards. The stage now keeps the SRAMs on the macro tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs on register leaves
     - SRAMs on the macro tree
   * - Setup skew at SS (ps)
     - 232
     - 256
   * - Hold buffers, first repair
     - 338 (+3.2% area)
     - 214 (+2.1% area)
   * - Worst setup slack at SS (ps)
     - -6.2
     - +3.8
   * - Worst hold slack at FF (ps)
     - -30.8
     - -38.2

What is left
------------

Both trees leave the same hold misses of 30 to 40 ps at FF, all on flops fed
straight from input ports (``rsp_in_data``). The port budget counts from the
mean clock arrival, and these flops are clocked about 50 ps after it. A repair
run with ``-allow_setup_violations`` met hold with 3,734 more buffers but left
setup at -49.8 ps, so the flow does not take it. The real cause is the skew
between gated and ungated branches (256 ps at SS), which also decides the
port-register skew that sign-off measures.
