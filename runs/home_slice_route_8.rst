Home slice, wait order
======================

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

The detailed route ended with 0 violations after 6 iterations, in 3,969 s
at 10 threads (9 iterations and 6,011 s at 8 threads in run "Release 1.0").
Extracted before the ECO, the flow reads -50.6 ps setup (TNS -272.0) and
-11.6 ps hold (-24.9 and -21.5 ps in run "Release 1.0").

ECO
---

The first ECO run was cut short in its detailed route and was started again
on the same routed database (``FLOW_THREADS=10 tclsh flow/stage.tcl
home_slice eco``). It took 2,273 s, of which 31 minutes are the
detailed route over the whole top (749 violations after the first
iteration, 0 after the sixth).

.. code-block:: text

   eco_before: worst setup slack -50.6 ps, total -272.0 ps, worst hold -11.6 ps
   eco: round 1, 15 paths within the margin, 99 cells swapped, setup 4.7 ps
   eco: round 2, 2 paths within the margin, 16 cells swapped, setup 12.5 ps
   eco: 72 cells new, resized or moved, 144 nets to route again
   eco: worst setup slack 12.4 ps, total 0.0 ps, worst hold -0.3 ps
   eco: 0 violations left by the detailed router

The one hold miss that the flow reports, -0.3 ps at ``_57057_/SI``, is a
scan hop between two ``lite_clk`` registers. The flow's session has SS and
FF loaded together, and its capture path reads the SS delays behind the
``lite_clk`` gate (844.6 ps against a launch at 442.2 ps, with -386.5 ps of
reconvergence credit), the fault of the two-corner session that
``divided_hold.tcl`` avoids with one corner a session. Sign-off times each
corner on its own and judges this hop.
