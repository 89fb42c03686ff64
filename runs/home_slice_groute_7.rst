Home slice, wait order, to global route
=======================================

The first top on the RTL after release 1.0, built on the partition of run
"Sub-bank, wait order" (its routed views), at 10 threads, with the flow of
commit 687ebef. The tree stage's tap buffer for far SRAM clocks does not
apply at the top, which has no SRAMs of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run "Release 1.0"
     - This run
   * - placed setup, hold, cells
     - +7.0 ps, -7.3 ps, 82,363 cells
     - +0.5 ps, -7.3 ps, 82,414 cells
   * - after the tree
     - +6.9 ps, hold +9.4 ps
     - +20.1 ps, hold +9.7 ps, 90,616 cells
   * - first global route
     - 552 overflows, 465 on M6
     - 709 overflows, 636 on M6
   * - global route, before and after repair
     - -68.4 ps after repair, hold -14.4 ps
     - -118.2 ps before, -57.7 ps after (TNS -401.8), hold +0.9 ps,
       92,408 cells

The worst path after repair is the one of release 1.0, the egress from
``u_subbank_0`` through four channel stages:

.. code-block:: text

     1    2.9   12.8  442.0 1120.1 v u_subbank_0/rsp_out_data[91] (home_subbank)
     1   35.8   86.0  332.6 1617.8 v channel_repeater_13406/Y (BUFx6f_ASAP7_75t_L)
                44.9    2.8 2150.9 v _63330_/D (SDFHx1_ASAP7_75t_L)
                             -57.7   slack (VIOLATED)

The detailed route was started after the global route. Its result, the ECO
and the top's sign-off on the new partition are not part of this record.
The top's shift-mode hold at the partitions' ``scan_in`` pins, which the
partition's new constraints address, is therefore not yet judged.
