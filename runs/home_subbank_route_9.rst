Sub-bank, per-request standing
==============================

The partition built again from synthesis to its views at 10 threads, on the
RTL of commit a4c6b4f: each core's standing in the wait buffer's rounds
records the line of its refused request (see the specification, "RTL
freeze"). The flow is that of release 1.1. The standing table adds 1,120
registers and their read multiplexer, and synthesis gives 29,608 cells
against 25,858 (4.39E+03 against 3.76E+03 um2).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run "Sub-bank, wait order"
     - This run
   * - placed setup, hold, cells
     - -0.0 ps, +22.6 ps, 33,587 cells
     - -1.0 ps, +22.5 ps, 38,410 cells (56% utilization against 54%)
   * - after the tree
     - -5.0 ps, hold +3.1 ps, 43,167 cells
     - -7.0 ps, hold +2.4 ps, 49,345 cells
   * - global route, before and after repair
     - -134.8 ps before, -53.6 ps after, hold -10.9 ps before and -0.2 ps
       after, 1,015 hold buffers
     - -130.4 ps before, -112.7 ps after (TNS -1,989 ps), hold -43.7 ps
       before and -11.2 ps after, 2,841 hold buffers, 52,254 cells
   * - detailed route
     - 1 violation after 8 iterations, 1,190 s
     - 3 violations, 2,772 s
   * - extracted, before the ECO
     - -90.5 ps, hold -2.3 ps
     - -26.3 ps, hold -11.4 ps
   * - after the ECO
     - +10.5 ps, hold +1.9 ps, 0 violations, 484 s
     - +0.1 ps, hold +1.2 ps (309 Vt swaps, 546 cells changed, 1,200 nets
       routed again), 2 violations, 1,868 s

Global-route repair ended far from the routed result. Its worst path runs
from a tag SRAM through the victim choice into 16 registers of the
transaction entries, and its last net reads 458 ps of slew at the far pin:

.. code-block:: text

    16   39.9   13.5   30.9 1446.6 v wire18107/Y (BUFx16f_ASAP7_75t_L)
               458.4  152.3 1598.9 v _49977_/D (SDFHx1_ASAP7_75t_L)
                            -112.7   slack (VIOLATED)

After detailed routing these registers are no longer among the worst, and
the routed design reads -26.3 ps. Before repair, 149 of the 200 worst hold
endpoints were scan inputs (25 in run "Sub-bank, wait order"), between
registers under different clock gates, and hold repair added 2,841 buffers.

The ECO's router left one M2 short, reported twice:

.. code-block:: text

   violation type: Short
        srcs: net:_15895_ net:net5717
        bbox = (109.7410, 70.6500) - (109.7870, 70.6680) on Layer M2

A trial in a copy of the build added a step to the ECO that takes up the
wires of the nets named in a leftover violation, moves the cells whose pins
on them lie under it one site and then four sites along their row, and
routes those nets again. The short came back at the same place in all
three rounds, so the step was not kept. The trial's views also differ from
this run's in their last digits, and the top was being built on this run's.

Stage times at 10 threads, beside the top's run and the trial: synthesis
17 s, grid 33 s, placement 149 s, tree 261 s, global route 303 s, detailed
route 2,772 s, ECO 1,868 s, final 55 s, views 23, 20 and 20 s.

Checks
------

- ``make vt-share``: 2.16% SLVT (1,032 of 47,787 cells), pass.
- ``make stage-margins``: fails. Placement moved -25.3 ps (margin 62) and the
  tree -19.3 ps (margin 20) to the routed result at -26.3 ps, and both pass.
  Global route moved +86.4 ps (margin 15), from the -112.7 ps above.
- ``make rc-correlation``: fails. Total capacitance is within -1.42%, but 50
  of 249 endpoints differ by more than 15 ps (largest 121.1 ps at
  ``_49992_/D``, -85.1 ps estimated and +36.0 ps extracted).
- scan shift through the 4 chains of the final netlist: pass.

Sign-off
--------

A whole run with ``--record`` (``-j 4``, beside the top's ECO) renewed the
partition's figures in ``runs/signoff.csv`` and reads SIGNOFF FAIL. The GDS
had not been streamed when it started, so drc and lvs could not run in it.
A second run with ``--only drc,lvs`` on the streamed GDS gives the same lvs
fault:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 214 s
         fail slew/func/SS: 48 pins over; worst _53091_/SE 0.4915 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 216 s
         fail setup/func/SS: -0.008503 ns (at least 0), rsp_in_data[177] to _52446_/D; 43 of 17383 endpoints miss
   FAIL  routing      4 of 6 items passed, 961 s
         fail shorts: 1 shorts: _15895_ to net5717 on M2 at 109.755 70.659 um
   PASS  mutants      2 of 2 items passed, 1224 s
   FAIL  lvs          6 of 7 items passed, 72 s
         fail shorts: 1 shorts: _15895_ to net5717

Hold is met (+6.6 ps), and bench, coverage, gate simulation, mutants,
equivalence, crossings, power and IR (0.44%) pass. The flow's ECO read
+0.1 ps on its own extraction where sign-off reads -8.5 ps on an input
path. The 48 pins over the slew limit are scan-enable pins. The ECO's own
check lists the same 48 (529.9 ps at its worst), and its driver upsizing
did not mend them. Their cause was not traced. The mutants run leaves the
two survivors of run "Sub-bank, wait order".

Not done: the short, the input path and the scan-enable slew are not
mended, so the top on this partition cannot be signed off either.
