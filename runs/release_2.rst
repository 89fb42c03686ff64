Release 1.1
===========

``make signoff THREADS=10`` ran at commit 72316dc on the build of runs
"Sub-bank, wait order" and "Home slice, wait order", in which every stage of
both levels had run at 10 threads on the RTL of the wait-order and
``lite_regs`` repairs. It took 58 minutes, because the stage runner found
every stage up to the top's ECO up to date and ran only the top's final and
GDS stages, the hand-off views, sign-off at both levels and our own checks.

The partition's stamps from synthesis to the tree named 8 threads, from a
rerun that had been stopped in its global route. Those stages (grid to
global route) were first run again at 10 threads in a separate build. Each
wrote a database equal byte for byte to the one in this build
(``groute.odb`` 886c50f5, the checksum that the routed stage started from),
and their stamps were then copied into this build. Every stamp of both
levels now names 10 threads, and ``tclsh flow/stage.tcl LEVEL STAGE`` reports
every stage up to date.

Two changes followed the run. Commit 2b86158 changed two of our own checks,
and the release commit removes two pending rows that had nothing left to
cover and brings the others to this run's figures. Both were run again on
the same build (below). Every other file that the run read is the same at
the release commit.

Partition
---------

Every partition database is that of run "Sub-bank, wait order".

.. code-block:: text

   SIGNOFF PASS home_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same databases also reads SIGNOFF PASS
(22 min at ``-j 4``, run during the top's ECO).

Top
---

The top is that of run "Home slice, wait order": placed +0.5 ps, tree
+20.1 ps, global route -57.7 ps after repair, 0 router violations after 6
iterations, -50.6 ps and -11.6 ps before the ECO, +12.4 ps setup after it
with 115 Vt swaps and 0 router violations.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 360 s
           fail slew/func/SS: 2190 pins over; worst channel_repeater_2923/A 0.9639 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 364 s
           fail pending/*: nothing fails under the pending row home_slice:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 780 s
           fail pending/*: nothing fails under the pending row home_slice:clocks: remove the row
   OPEN  ir           0 of 2 items passed, 916 s
           fail drop/VDD: 12.04 % (at most 2), 75.9 mV at u_subbank_6 (534.792, 329.4)
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  routing      6 of 6 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL home_slice (not signed off): 26 passed; failed: slack, clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

Setup and hold are met at every corner in both modes: +13.2 ps setup at SS
and +5.0 ps hold at FF (``_57057_/SI``, a scan hop between two ``lite_clk``
registers, which the flow's two-corner session read at -0.3 ps). The
shift-mode hold miss of release 1.0 at ``u_subbank_4/scan_in[2]`` is gone,
and no scan input into a partition is among the worst hold paths that
sign-off reports. Clock slew is met at TT. The two groups fail only because
their pending rows had nothing left to cover.

The two rows were removed from ``signoff/pending`` and those groups run
again on the same build (``signoff run --only slack,clocks``, with an output
folder of its own):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 560 s
   SIGNOFF PARTIAL home_slice (not signed off): 2 passed; not run: lock, design, bench, ...

The open groups are the channel-stage slew of the pending list (2,190 pins
at SS, against 2,186 in release 1.0) and the command's IR fault (each
partition's whole current at one node on M1).

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``make vt-share``
     - 3.49%, pass
     - 0.59%, pass
   * - ``make scan-shift`` (final netlists)
     - 4 chains pass
     - 36 chains pass
   * - ``make stage-margins``
     - FAIL: -90.5, -85.5, -36.9 ps
     - FAIL: -51.1, -70.7 (margin 20), +7.1 ps
   * - ``make rc-correlation``
     - FAIL: -1.03%, 38 of 235 endpoints over
     - FAIL: -1.82%, 113 of 228 endpoints over (largest 217.8 ps at
       ``u_subbank_3/rsp_in_data[68]``)
   * - ``make flat-timing``
     - PASS, both levels together
     -
   * - ``make ir-partitions``
     -
     - FAIL: 2.087% on VSS at the top's cells against 2%; 1.555% on VDD,
       1.33% along the partitions' pins

In this run the partition's stage-margins and rc-correlation checks stopped
on a date test. A rerun of the partition's global route, stopped before its
stamp was written, had written an equal ``groute.odb`` with a new date, so
both checks took the later stages for an earlier build. Commit 2b86158 makes
them compare the checksums in the stage stamps instead. Run again at that
commit, they read the figures above, the same as in run "Sub-bank, wait
order", and both still fail on them. With one checksum changed in a copy of
the build, both fail on the stamp.

Flat timing reads functional mode at +13.2 ps setup at SS and +5.0 ps hold
at FF, and shift mode at +5.0 ps hold at FF, all at the top's own
registers.

The top's worst drop in ``make ir-partitions`` is 13.15 mV at the M1 node
(435.807, 280.8). It lies in the channel between the second and third
columns, beside the north row, under clock cells that switch every cycle:
the channel region's clock driver (``clock_region_channel12843``, BUFx12f),
15 BUFx2 of the tree balance's delay chains within 3 um of it, a BUFx16f and
three BUFx24 repeaters. Release 1.0 read 1.68% on VSS with this check. The
cure is in the tree stage, which would have to spread its delay chains or
build them from fewer cells, and it rebuilds the top from the tree.

What is open
------------

- Slew at the channel stages, RC correlation and stage margins, as listed.
- The command's IR check, and our own ``make ir-partitions`` now 0.09% over
  on VSS at the clock cells in the middle channel.
- The wait buffer's W1 and W3 exceptions have no test of their own.
