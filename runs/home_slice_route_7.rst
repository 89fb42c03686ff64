Home slice, lite_clk balanced
=============================

This run starts from the scan-stitched placement of run "Home slice, hold
across the divided clock" (the same ``place.odb`` and ``stitch.odb``), with
the flow of commit 1cb55f5 at 7 threads up to the route and the partition
views of run "Sub-bank, ECO slew check". It shared the cores with the clean
checkout's run of both levels at 8 threads.

Cause
-----

Sign-off of run "Home slice, hold across the divided clock" failed hold by
107.8 ps on scan hops from ``lite_clk`` to ``clk`` registers. The launching
register was clocked at 815.7 ps early at SS, the capturing one at 984.7 ps
late. The tree stage's own ``repair_clock_nets`` had put two BUFx16f on the
channel region's clock net after the balance:

.. code-block:: text

   clock_region_channel12823/Y (BUFx12f)     647.0
   max_length12853/Y (BUFx16f_SL)            674.6
   max_length12850/Y (BUFx16f_SL)            699.6
   clock_delay13140/Y (BUFx2)                765.3

With the next delay buffer driving the long wire behind them, they put every
register of the channel region about 85 ps later than the balance had left
it. The ``lite_clk`` registers, on the north region, kept their place. Of
the 169 ps between the two clock pins, about 85 ps was that imbalance and
about 85 ps the derate, since the two clock paths part at the root. Hold
repair had to give the hops the rest, and the flow left hold from ``clk`` to
``lite_clk`` out of it.

Fixes
-----

Commit 1cb55f5 makes four changes.

- The designed tree runs ``repair_clock_nets`` before its balance, so that
  the balance counts the repeaters on long tree nets.
- The two-corner hold repair still leaves out the paths from ``clk`` to
  ``lite_clk``, and ``flow/divided_hold.tcl`` repairs them after the tree in
  three sessions of one corner each (SS, TT, FF), where only those paths
  keep their hold check.
- Hold repair at every stage also times the scan inputs up to the top's
  registers (``scan_in_hold``), as the ECO did alone before.
- The top's detailed route keeps the router's default of 24 iterations.

The tree
--------

.. code-block:: text

   [INFO RSZ-0048] Inserted 2 buffers in 2 nets.          (before the balance)
   clock tree: pass 0, latest group 912.4 ps, target 912.4 ps, 328 delay buffers
   clock tree: pass 1, latest group 967.8 ps, target 967.8 ps, 107 delay buffers
   clock tree: pass 2, latest group 984.4 ps, target 984.4 ps, 51 delay buffers
   clock tree: pass 3, latest group 995.8 ps, target 995.8 ps, 41 delay buffers
   [INFO RSZ-0048] Inserted 1 buffers in 1 nets.          (the stage's repair)
   divided hold at SS: worst -74.0 ps before, 10.5 ps after, 28 cells added
   divided hold at TT: worst 14.2 ps before, 14.2 ps after, 0 cells added
   divided hold at FF: worst 10.0 ps before, 11.4 ps after, 1 cells added

The stage's own repair still found one long net after the balance. A
session with SS alone on the tree stage's database read the register taps
within 18 ps of each other on placement estimates (``lite_clk`` 941.5 ps,
channel 6 934.5 ps, north 952.0 ps at the taps' outputs), hold from
``lite_clk`` to ``clk`` +334.2 ps (the surplus of the two-corner repair) and
from ``clk`` to ``lite_clk`` +10.5 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - "Home slice, hold across the divided clock"
     - This run
   * - After the tree, setup and hold (ps)
     - +13.0, +9.5
     - +16.1, +9.3 (hold into ``lite_clk`` left out); +10.5 at SS on those paths after
       the one-corner repair
   * - Cells after the tree stage
     - 90,316
     - 90,498
   * - Global route before repair, setup and hold (ps)
     - -91.5, -30.5
     - -87.4, -6.8
   * - Global route after repair, setup and hold (ps)
     - -9.8, -7.1
     - -75.5, +1.8
   * - Overflows at the first global route
     - 480
     - 791 (684 on M6)
   * - Detailed route
     - 45 violations after 7 iterations
     - 0 violations after 10 iterations
   * - Routed, extracted, before the ECO: setup, hold (ps)
     - -5.9, -23.0
     - -20.1 (total -67.2), -11.8

After global-route repair the worst path is again the egress from
``u_subbank_0`` (``rsp_out_data[91]`` to ``_63279_/D``) through four
channel stages, one of which read 330 ps. The detailed route did not
follow that estimate: the routed extraction reads -20.1 ps elsewhere.

The detailed router took 7,187 s and ended clean at its tenth iteration:

.. code-block:: text

   iteration   0       1      2      3    4    5    6   7   8   9
   violations  33,196  9,549  8,064  827  255  127  29  18  18  0

ECO
---

The ECO of commit 58bfc64 swapped 117 cells to SLVT (setup +13.2 ps on the
extraction). Its hold repair started at -31.8 ps (``_59071_/D``) with 268
endpoints inside its 10 ps margin. The stage then counted 243 cells new,
resized or moved and 475 nets to route again, with 114 more that meet a pin
on a gcell edge, and was stopped before its detailed route: at about 30
minutes an iteration for the first three, the route and a sign-off after it
could not end within the session. The routed database without the ECO went
through the final stage and GDS in a build folder of its own, as in run
"Home slice, hold across the divided clock".

Sign-off without the ECO
------------------------

Sign-off ran with ``--only`` on that database, all groups but drc and the RTL
groups, as in run "Home slice, hold across the divided clock". Size and
equiv first failed on a missing ``synth.v`` in the copied build folder and
passed in a second ``--only size,equiv`` run once it was copied:

.. code-block:: text

   PASS  size, equiv, structure, placement, crossings, grid, macros, parasitics,
         corners, power, exceptions, clocks, constrained, sdc, ir
   OPEN  electrical   3 of 13 items passed
         fail slew/func/SS: 2248 pins over; worst channel_repeater_2917/A 1.07 ns (at most 0.32)
         fail capacitance/func/TT: 1 pins over; worst _36607_/Y 23.21 fF (at most 23.04)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.020131 ns (at least 0), _58301_/QN to _55159_/ENA; 5 of 26871 endpoints miss
         fail hold/func/FF: -0.011843 ns (at least 0), u_clock_reset.u_core_sync.u_stage_2/QN to u_subbank_7/rst_n; 13 of 26871 endpoints miss
         fail hold/shift/FF: -0.011843 ns (at least 0), ...; 14 of 26907 endpoints miss
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row home_slice:lvs: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row home_slice:routing: remove the row
   FAIL  levels       0 of 1 items passed
   ERROR goals        1 of 4 items passed

- Hold passes at SS and TT in both modes. The scan hops between ``lite_clk``
  and ``clk`` and the scan inputs' hold in shift mode, which failed by up to
  107.8 ps and 81.7 ps before, now pass.
- Hold fails at FF by 11.8 ps on the partitions' inputs, judged on their
  views: the reset of ``u_subbank_7`` and inputs of ``u_subbank_4``. These
  are the paths that the ECO repairs.
- Setup fails by 20.1 ps on four clock-gate enables and one register, which the ECO's Vt swaps
  cover on the flow's extraction.
- Routing and lvs pass: the detailed router's 0 violations and no short.
  The lvs and routing rows were removed from ``signoff/pending``.
- Slew is as before, on the channel stages, and one pin now reads over its
  capacitance limit at TT and FF by 0.9 fF.
- IR drop reads 1.26% on VDD and 1.33% on VSS.
- Levels read a partial report of the partition in another build folder, and
  goals needs the bench figures, whose group was not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make stage-margins``
     - fail: placement moved -22.9 ps (margin 62), the tree -36.2 ps (margin
       20), global route +55.4 ps (margin 15) to the routed result, which reads
       -20.1 ps; the global-route figure is the egress path above
   * - ``make vt-share``
     - pass, 0.43% SLVT
   * - ``make scan-shift`` on the final netlist
     - 36 chains pass
   * - ``make flat-timing``
     - fail: func setup -20.4 ps at SS (``u_subbank_0/_41524_/D``), func hold
       -18.0 ps at FF (``u_subbank_7/_41524_/D``, behind the reset input that
       sign-off fails on the view), shift hold -46.0 ps at SS and -26.9 ps at
       FF at ``_59043_/SI``. Sign-off reads that hop at +46.4 ps at SS in
       shift. The check sets ``lite_clk``'s source latency in shift mode as a
       number, and its report credits no clock reconvergence pessimism on the
       hop (0.0 ps), which we take to be the difference. That weakness of the
       check is listed and not yet mended.
   * - ``make rc-correlation``
     - fail: -2.15% total capacitance on 35,621 nets over 20 um (pass), 89 of
       227 endpoints over 15 ps (largest 287.4 ps at
       ``u_subbank_3/rsp_in_data[79]``, estimated 44.6 ps, extracted 332.0 ps)

Not run on this database: drc, ``make ir-partitions`` and the ECO's sign-off.

Next
----

The ECO's repairs cover what sign-off still fails on timing: its Vt swaps read
+13.2 ps setup, and its hold repair takes up the partition inputs at FF. Its
detailed route over the whole top must run within a session, so it goes
first in the next one.

The clean checkout's ``make signoff`` ran in the same session at 8 threads,
from commit 1cb55f5 and pulled to c90fb46 before its top's route (the later
commits change only the ECO, the documents and the form of
``flow/divided_hold.tcl``). Its partition databases are byte-equal to run
"Sub-bank, ECO slew check" and sign-off again reads SIGNOFF PASS there. Its
top is a placement of its own: +6.9 ps after the tree, hold into
``lite_clk`` at SS from -73.3 ps to +14.4 ps in the one-corner repair,
-68.4 ps after global-route repair with 552 overflows, and 0 router
violations after 9 iterations in 6,011 s. Its ECO was still running at the
end of this record.
