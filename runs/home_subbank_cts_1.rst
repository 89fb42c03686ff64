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

SRAM clock buffers (trial, not in the flow yet)
-----------------------------------------------

With port buffers and the 30 ps minimum input delay, the macro tree clocked
the tag SRAMs at 428 ps at SS, 117 ps after the flops that capture their read
data, and the global-route parasitics put the worst setup slack at -443 ps on
the tag read path::

   428.2 ^ u_lookup.g_tag[0].u_tag.u_macro/clk (fakeram7_64x256)
   668.0 ^ u_lookup.g_tag[0].u_tag.u_macro/rd_out[162] (fakeram7_64x256)
   ...
  1942.0 ^ _42667_/D (SDFHx1_ASAP7_75t_L)

An SRAM clock pin loads 25 fF, as much as twenty flops. A trial stage took
the ten SRAM clock pins off before the tree was built and then gave each
SRAM a BUFx12f of its own, driven from the net one level above the nearest
ungated leaf. On the same stitched database it ended at +6.2 ps setup and
+8.7 ps hold after repair (8,116 hold buffers, against 7,295 with the macro
tree and -30.9 ps hold). It was run on a copy only. Its script is not in
the flow yet, because the routed run ("Sub-bank route, first run") was already under way with the
macro tree.
