Home slice clock tree
=====================

The top's clock tree stage on its channel-repeater placement, in the stage
runner (``tclsh flow/stage.tcl home_slice cts``, 4 or 5 threads). The
partition views were still those of the partition's clock-tree stage, so
every figure is an estimate. Setup is at SS and hold at FF.

lite_clk as a clock of its own
------------------------------

The first run stopped in hold repair::

   [INFO RSZ-0046] Found 4813 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -1103.946 | -346413.344 | _37814_/D
   [INFO RSZ-0032] Inserted 19579 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ran from a clk register clocked at 581 ps to a lite_clk
register whose clock passed two chains of delay buffers, 30 before the
divider's gate and 18 after it. The tree builder had balanced lite_clk
against clk as a clock of its own. The SDC's generated clocks are now
deleted while the tree is built and come back with the SDC after it, so the
gate is one more gate on clk's tree. A run that stopped after the tree
read:

.. list-table::
   :header-rows: 1

   * - Figure, after the tree, before repair
     - lite_clk balanced
     - lite_clk on clk's tree
   * - Worst hold at FF (ps)
     - -1,103.9 (repair's first line)
     - -338.1
   * - Worst setup at SS (ps)
     - -645.5 (repair's first line)
     - -267.4
   * - clk latency, partition pin to latest register (ps, SS)
     - 608 to 1,291
     - 623 to 1,291

Skew between branches
---------------------

The partitions' clock pins are reached at about 615 ps, and the top's
registers between 470 ps and 1,290 ps at SS: the tree builder adds the
partition's insertion delay from the views (up to 208 delay buffers) but
balances the branches behind clock gates coarsely. About 4,300 endpoints
then failed hold at FF, three quarters on D pins between strip registers
(mostly -50 to -100 ps) and the rest on the scan chains' SI pins (down to
-338 ps), where the location order of the chains crosses between gated and
free branches. None was on a partition pin.

With the default cap of 30%, hold repair stopped again at RSZ-0060 after
19,685 buffers. The top's clock file raises the cap to 80%::

   [INFO RSZ-0032] Inserted 19967 hold buffers.
   cts: worst setup slack -149.6 ps, total -169.3 ps, worst hold -234.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree and repair
   * - Worst setup slack (ps)
     - -27.3
     - -149.6
   * - Total negative slack (ps)
     - -55.9
     - -169.3
   * - Worst hold slack (ps)
     - -7.5 (ideal clocks)
     - -234.1
   * - Instances
     - 62,991
     - 92,444

Open: the skew between gated and free branches (706 ps setup skew in the
stage report), which sets both the hold buffers and the remaining misses.
Lockup latches where a chain changes branch, and a tree built per gate
group, are the next things to try.
