Release 1.0
===========

A clone of main with a build folder of its own ran ``make signoff
THREADS=8``. The run was stopped twice and resumed, and make started again
every stage that a stop had cut short. Commit 1cb55f5 changed
the stage runner, which every stage's stamp includes, so every stage from
synthesis on ran at that commit or later, and no database of an older commit
remains. The clone was brought to c90fb46 before the top's global route and
to 710ef53 for sign-off. The commits in between changed the form of
``divided_hold.tcl``, the ECO's option for upsizing, the flat timing check,
documents and records. The stage runner therefore ran the tree stage of both
levels and the partition's ECO again, and each wrote the same database byte
for byte, so the stages after them stayed up to date.

Partition
---------

Every partition database equals the one of run "Sub-bank, ECO slew check".

.. code-block:: text

   SIGNOFF PASS home_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/home_subbank.toml --release`` on the same build also
reads SIGNOFF PASS (29 passed, 57 minutes at ``-j 4``).

Top
---

The top was placed, routed and repaired in this clone alone. Its floorplan,
grid and placement scripts are those of run "Home slice, lite_clk
balanced".

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placed
     - +7.0
     - -7.3
     - 82,363 cells with the tap cells
   * - Tree
     - +6.9
     - +9.4
     - 90,847 cells; hold into ``lite_clk`` at SS from -73.3 to +14.4 ps
       with 28 cells, nothing added at TT (+11.5) or FF (+17.2)
   * - Global route, before repair
     - -74.2
     - -4.7
     - 552 overflows
   * - Global route, after repair
     - -68.4 at ``_63277_/D``
     - -14.4
     - 92,792 cells
   * - Detailed route
     -
     -
     - 0 violations after 9 iterations, 6,011 s
   * - Routed, before the ECO (flow's extraction)
     - -24.9 at ``_57005_/D``
     - -21.5 at ``_63188_/SI``
     -
   * - ECO (flow's extraction)
     - +17.1
     - -3.8 at FF, ``_57144_/SI``
     - 107 Vt swaps and 2 hold buffers, 441 cells changed and 980 nets
       routed again; the detailed route ended with 0 violations after 6
       iterations in 1 h 6 min (peak 19.1 GB); 4,953 s for the stage

The ECO's detailed route again took up the whole top. Its first iteration
ran 30 minutes and left 1,474 violations, the next two 132 and 81, and the
last three took a few minutes together.

The first top sign-off of this run was stopped after 8 minutes by the
kernel's out-of-memory killer, because a second ``signoff run`` of the top
(``--only ... --record``, to renew the recorded figures) ran beside it, and
each holds about 15 GB in its routing check. The record run ended and its
figures were committed (710ef53). ``make signoff`` was then run again on the
same build alone, every stage up to date.

Hand-off views
--------------

``make signoff`` runs ``make handoff-home_subbank`` and ``make
handoff-home_slice``, the two halves of ``make handoff``. Both passed and
wrote, for each level under ``build/handoff/LEVEL/``, the GDS, the LEF
abstract, Liberty views at SS, TT and FF, the gate netlist, a SPEF for each
corner and an SDC for each mode.

Sign-off of the top
-------------------

The top's ``signoff run`` in ``make signoff``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 629 s
           fail slew/func/SS: 2186 pins over; worst channel_repeater_2901/A 0.9436 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 634 s
           fail hold/shift/FF: -0.00834 ns (at least 0), scan_in[18] to u_subbank_4/scan_in[2]; 1 of 26907 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1428 s
           fail slew/func/TT: 105.8 ps (at most 60), _64626_/CLK; 14 of 10902 pins over
   PASS  lvs          7 of 7 items passed, 1569 s
   FAIL  ir           0 of 2 items passed, 1626 s
           fail drop/VDD: 11.99 % (at most 2), 75.5 mV at u_subbank_6 (534.792, 329.4)
   PASS  routing      6 of 6 items passed, 2259 s
   PASS  drc          3 of 3 items passed, 4274 s
   SIGNOFF FAIL home_slice (not signed off): 26 passed; failed: ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

drc ran on 837 of the die's 4,183 windows, as the command samples them, and
passes for the first time on a routed top.

``signoff run signoff/home_slice.toml --release -j 14`` on the same build
(70 minutes, run alone after ``make signoff``) reads the same groups, with
the open ones failing, as the release bars allow nothing open:

.. code-block:: text

   SIGNOFF FAIL home_slice (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Setup is met at every corner and mode, +17.1 ps at SS. Hold is met at every
corner in functional mode. The one hold miss is a scan input that reaches a
partition's scan input through one buffer. The flow repairs scan-input hold
only up to the top's own registers, because in the functional session the
partition view's hold check at ``scan_in`` read 417 ps below sign-off's
shift-mode check. Flat timing reads the same path at +4.5 ps through the
partition's netlist.

The clock slew miss is one leaf net, ``clknet_leaf_10__31073_``, which drives
21 registers over 105 um of the west strip from a buffer at its north end.
The tree stage splits every leaf net whose registers spread further than
30 um, but it leaves alone a leaf net that also feeds a buffer. The tree
builder's own net repair had put a repeater (``wire12856``) on this one.
Clock slew passed in run "Home slice, lite_clk balanced", whose placement
differs.

The IR figure is the command's fault listed before (each partition's whole
current at one node on M1 at its centre). Run "Home slice, lite_clk balanced"
passed this check at 1.26%. Its largest node current was 0.82 mA, against
5.05 mA here, so the partitions' current was most likely not drawn on that
run. This was not traced further.

The slew misses are the channel stages of the pending list, 2,186 pins at SS
against 2,248 in run "Home slice, lite_clk balanced".

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``make vt-share``
     - 3.95%, pass
     - 0.60%, pass
   * - ``make scan-shift`` (final netlists)
     - 4 chains pass
     - 36 chains pass
   * - ``make stage-margins``
     - FAIL: -67.9, -56.3, -15.0 ps
     - FAIL: -31.9, -31.8, +43.5 ps
   * - ``make rc-correlation``
     - FAIL: -0.20%, 50 of 272 endpoints over
     - FAIL: -2.06%, 125 of 237 endpoints over
   * - ``make flat-timing``
     - PASS, both levels together
     -
   * - ``make ir-partitions``
     -
     - PASS: 1.41% (VDD) and 1.68% (VSS) at the top's cells, 1.33% along the partitions' pins

Flat timing passes in both modes at SS and FF for the first time. Functional
mode reads +15.6 ps setup at SS (``u_subbank_1``'s tag SRAM ``wd_in[10]``) and
+2.0 ps hold at FF (``u_subbank_4/_41659_/D``). Shift mode reads +4.2 ps hold
at SS and +2.0 ps at FF. Since commit 718ef5e the shift scenes leave
``test_mode`` free, so that ``lite_clk`` takes its latency through its gate
with the common clock path credited.

Stage margins also report that the tree stage's summary is newer than the
global route's, because the tree stage ran again on a changed script and
wrote the same database.

What is open
------------

- Shift-mode hold from the scan inputs into the partitions: a hold repair in
  a shift-mode session, as ``divided_hold.tcl`` does for the divided clock.
- The leaf split must also take leaf nets that feed a repeater.
- Slew at the channel stages, RC correlation and stage margins, as listed.
- The IR check of the command; ``make ir-partitions`` stands in.
- The top's placement script has not been rewritten as plain tool commands
  grouped by job, because that would start the top again from placement.
