Sub-bank placement, gated synthesis
===================================

The third run of ``home_subbank`` through global placement, on the RTL of
"Sub-bank placement, lookup restructured" with the one-line fix that takes a
send operation's way from its entry, and on the synthesis script that now maps
memories and splits flops to single bits before ``clockgate``, so that wide
enabled registers get clock gates instead of load-enable multiplexers. The
script change was made for the top level (see "Home slice placement, first
run") and is recorded here because it moves the partition too. ``TXN_ENTRIES``
is 16. Timing is at the slow corner with placement parasitics, ideal clocks,
5% derates (10% on the SRAMs) and 38 ps of setup uncertainty, before any
timing repair. The SRAM delays come from typical-only views, so every slack is
an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lookup restructured
     - This run
   * - Cells after synthesis, all
     - 28,858
     - 24,801
   * - Logic cells without buffers, inverters and ties
     - 25,415
     - 20,651
   * - Flops
     - 6,633
     - 6,633
   * - Clock gates
     - 16
     - 33
   * - Instances after placement and ``repair_design``
     - 36,263
     - 32,217
   * - Worst setup slack (ps)
     - +16.4
     - +20.2
   * - Total negative slack (ps)
     - 0
     - 0
   * - Worst hold slack (ps), not repaired
     - -7.5
     - -7.5
   * - Utilization after placement
     - 54%
     - 54%

The worst path is now the ``req_out_valid`` port, formed from the output
queue count and the credit flag, with 212 ps inside the partition::

     59.6 ^ _39918_/QN (SDFHx1_ASAP7_75t_L)
    125.3 v _27714_/Y (NOR2x1_ASAP7_75t_L)
    191.8 v req_out_valid (out)
     20.2   slack (MET)

Not run: timing repair, hold repair, scan stitching, clock tree, routing, the
fast corner and extraction. The top-level run used the abstract of an earlier
placement of the partition.
