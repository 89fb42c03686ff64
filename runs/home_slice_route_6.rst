Home slice, hold across the divided clock
=========================================

This run starts from the scan-stitched placement of run "Home slice, split
leaves" (7 threads), with the flow of commit b4a8875 at 7 threads and the
partition views of run "Sub-bank, ECO slew check". It follows run "Home
slice, delay cells", whose tree stage broke setup with delay cells.

Two trials first
----------------

Both trials ran the tree stage alone at 4 threads on the same placement.

- Hold repair told to keep the stage's 20 ps setup margin
  (``-setup_margin 20``): setup -29.5 ps, 733 hold cells. Three HB4xp67 on
  ``req_in_data[39]`` broke the hash path into ``_59031_/D`` as before.
- Delay cells cut to HB1xp67 and HB2xp67: setup +20.6 ps and hold met, but
  92,559 cells after the stage against 90,424, and the repair log counts
  6,922 insertions.

Neither went further. Both trials' logs start the hold repair at -385.7 ps
(``_56996_/SI``), and after the stage 13 scan hops still read -75 to
-198 ps at SS:

.. code-block:: text

   Startpoint: _57012_ (rising edge-triggered flip-flop clocked by lite_clk)
   Endpoint: _56939_ (rising edge-triggered flip-flop clocked by clk)
   Corner: SS
      5.4    5.4 ^ clk (in)
     13.2   18.6 ^ clock_root12844/Y (BUFx16f_ASAP7_75t_L)
     ...
    -198.1   slack (VIOLATED)

The launch clock's delays are those of FF (5.4 ps at ``clk`` against
11.3 ps on the capture side). With SS and FF in one session, OpenSTA takes
``lite_clk``'s latency up to its gate from the other corner: FF for an
early edge and SS for a late one. The flow had left out hold from ``clk``
to ``lite_clk`` for this reason since run "Home slice, reset copies", but
not the other direction. Repair then put chains of HB4xp67 on these hops
for misses that a one-corner session does not have.

Causes and fixes
----------------

Commit b4a8875 makes three changes.

- Hold between ``clk`` and ``lite_clk`` is left out of repair in both
  directions. Sign-off reads it one corner at a time.
- At the top the nets from the input ports to their port buffers are held
  during hold repair. The resizer buffers the first net of a path that it
  may change, and on a port net the delay reached the hash logic too.
  Behind the port buffer it goes to the input register alone.
- The tree's balance aims at each pass's latest group instead of the first
  pass's. With the first target kept, the latest group ended at 961.6 ps
  against 912.4 ps, and sign-off of run "Home slice, split leaves" read the
  scan hops from ``clk`` to ``lite_clk`` registers 41.6 ps short of hold at
  SS.

The input registers need their hold delay because the port budgets count
from one register's clock pin (``at_mean_arrival``). A hold check takes that
pin's arrival 5% early and the input register's 5% late, with no common path
to credit, which is about 90 ps on a 900 ps tree at SS.

.. code-block:: text

   clock tree: pass 0, latest group 912.4 ps, target 912.4 ps, 323 delay buffers
   clock tree: pass 1, latest group 961.6 ps, target 961.6 ps, 97 delay buffers
   clock tree: pass 2, latest group 984.4 ps, target 984.4 ps, 71 delay buffers
   clock tree: pass 3, latest group 997.0 ps, target 997.0 ps, 44 delay buffers

The balance still overshoots by a few percent in each pass, because a chain
of BUFx2 runs slower than its count of 19 ps steps. The latest group ends
85 ps later than in the first pass.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - "Home slice, split leaves"
     - "Home slice, delay cells"
     - This run
   * - After the tree, setup and hold (ps)
     - +13.0, +8.7
     - -25.8, +6.1
     - +13.0, +9.5
   * - Cells after the tree stage
     - 96,852
     - 90,424
     - 90,316
   * - Global route before repair, setup and hold (ps)
     - -40.9, -4.2
     - -64.9, -2.0
     - -91.5, -30.5
   * - Global route after repair, setup and hold (ps)
     - -31.2, -1.4
     - -108.2, +7.2
     - -9.8, -7.1
   * - Hold cells at global route
     - 193
     - 148
     - 271
   * - Overflows at the first global route
     - 536
     - 694
     - 480

Before repair at global route the worst paths are clock gate enables
(``_55168_/ENA`` at -91.5 ps). After repair the worst setup path ends at the
gate ``_55163_`` (-9.8 ps) and the worst hold at ``u_subbank_7``'s reset
input (-7.1 ps), both on the estimates of the incremental route.

Detailed route
--------------

The detailed route took 5,672 s at 7 threads, beside the clean checkout's
run of the top at 8 threads, and left 45 violations after its seven
iterations:

.. code-block:: text

   iteration   0       1      2      3     4     5     6
   violations  33,092  9,669  8,176  814   244   105   45

They stand in three spots: the west strip at (19, 217) um, the east strip
at (841 to 844, 330 to 335) um, and (842.7, 54.6) um. By type, 24 are
Lef58EolKeepOut, 8 shorts, 6 Lef58SpacingEndOfLine, 5 metal spacing and 2
cut spacing. Run "Home slice, split leaves" left 2,739, almost all in the
west strip among its hold buffers.

On the flow's extraction the routed top reads -5.9 ps setup (total
-10.1 ps) at SS and -23.0 ps hold at FF, before any ECO. Stage margins pass
at every stage for the first time at the top:

.. code-block:: text

   routed setup WNS -5.9 ps (SS, extracted, before the ECO)
   place: setup WNS 2.8 ps, moved -8.7 ps to the routed result, margin 62 ps
   cts: setup WNS 13.0 ps, moved -18.9 ps to the routed result, margin 20 ps
   groute: setup WNS -9.8 ps, moved +3.9 ps to the routed result, margin 15 ps
   stage-margins: PASS

ECO
---

The ECO swapped 77 cells to SLVT (setup +11.6 ps on its estimates),
upsized 24 drivers for slew and repaired hold from -100.8 ps, at the first
register of a scan chain behind ``scan_in``, to +3.3 ps with 2 buffers. It
took up 328 cells and 668 nets, and 113 more nets that meet a pin on a gcell
edge. Its detailed route over the whole top read 2,145 violations after the
first iteration and 9,439 after the second, at about 25 minutes an
iteration, and was stopped: it could not have ended with time left for
sign-off in the session. The routed database without the ECO was filled
and taken through the final stage and GDS in a build folder of its own.

Sign-off without the ECO
------------------------

Sign-off ran with ``--only`` on that database, all groups but drc (which takes
hours at the top) and the RTL groups, whose RTL is unchanged since they last
passed:

.. code-block:: text

   PASS  size, structure, crossings, placement, equiv, grid, parasitics, corners,
         power, exceptions, constrained, sdc, ir
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2280 pins over; worst channel_repeater_2917/A 1.01 ns (at most 0.32)
   FAIL  macros       7 of 8 items passed
         fail pending/*: nothing fails under the pending row home_slice:macros: remove the row
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.005895 ns (at least 0), _58978_/QN to _55163_/ENA; 4 of 26871 endpoints miss
         fail hold/func/SS: -0.1078 ns (at least 0), _57008_/QN to _56888_/SI; 20 of 26871 endpoints miss
         fail hold/func/FF: -0.10347 ns (at least 0), _57008_/QN to _56888_/SI; 34 of 26871 endpoints miss
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row home_slice:clocks: remove the row
   FAIL  lvs          6 of 7 items passed
         fail shorts: 7 shorts: VDD to channel_net_8377, _29411_ to select_net_134, ...
   FAIL  routing      4 of 17 items passed
         fail rules/Lef58EolKeepOut/M2: 12 in .../routing/violations.txt: _01655_ and channel_net_6120 at 842.238 331.092 um, ...
   FAIL  levels       0 of 1 items passed
   ERROR goals        1 of 4 items passed
         error bench_rsp_gbps: this run measured no figure bench_rsp_gbps; ...

Routing fails on the detailed router's 45 violations, which the ECO's route
would have taken up. Levels and goals fail on the ``--only`` selection itself:
levels found a partial sign-off report of the partition in the build folder
given to it, and goals needs the bench figures, whose group was not run.
The macros, clocks and ir rows were removed from ``signoff/pending``.

- Macros pass because the final stage now reads its database back from the
  DEF with the hand-off abstract (commit 1c193c0). The same was tried first
  with ``--only macros`` on the final DEF of run "Home slice, split leaves".
- No clock pin is over the 60 ps limit at TT. That run had 6.
- Sign-off's IR check passes at 1.18% on VDD and 1.33% on VSS, where it read
  11.99% and 10.02% on every database that carried the routing copy of the
  partition abstract. We have not traced which difference of the two
  abstracts the command reads.
- Capacitance passes. Slew is as before, on the channel stages.

The hold misses are the scan hops between the two clocks:

.. code-block:: text

   -0.1078  _57008_ (lite_clk)  ->  _56888_/SI (clk)
   -0.1019  _57010_ (lite_clk)  ->  _56921_/SI (clk)
   -0.0899  _57020_ (lite_clk)  ->  _56915_/SI (clk)
   -0.0383  _56946_ (clk)       ->  _57020_/SI (lite_clk)
   -0.0226  _56950_ (clk)       ->  _57009_/SI (lite_clk)

``_57008_`` is clocked at 815.7 ps at SS through the north region's chain of
33 delay buffers and the two clock gates of ``lite_clk``, and ``_56888_`` at
984.7 ps through the trunk and the channel region. The two paths part at
the clock root, so the 5% derate of each side has no common path to credit.
Without the derate the two arrivals stand about 80 ps apart (our estimate
from the two figures). The hops from ``lite_clk`` to ``clk`` therefore have a
real miss of about 100 ps, which this run's flow left out of repair. Before
it, repair chased the 385 ps that the two-corner session reads, and
sign-off of run "Home slice, split leaves" read no miss on them. Commit c185d6d repairs them again. The hops
from ``clk`` to ``lite_clk`` read too short at FF in the two-corner session,
are still left out, and fail by up to 38.3 ps at SS (41.6 ps before the
balance change).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make stage-margins``
     - pass, as above
   * - ``make rc-correlation``
     - fail: -1.96% total capacitance (pass), 103 of 246 endpoints over 15 ps
       (largest 171.9 ps at ``u_subbank_4/req_out_credit``); 227 of 272 in run
       "Home slice, deciding registers together"
   * - ``make vt-share``
     - pass, 0.46% SLVT
   * - ``make scan-shift`` on the final netlist
     - 36 chains pass
   * - ``make flat-timing``
     - fail: func setup -5.9 ps and hold -107.8 ps at SS, -103.5 ps at FF;
       shift hold -94.7 ps at SS and -91.2 ps at FF, on the same scan hops

Not run on this database: drc, ``make ir-partitions`` and the ECO's sign-off.

Check of commit c185d6d
-----------------------

The tree and global-route stages ran again with commit c185d6d, which
repairs hold from ``lite_clk`` to ``clk`` again, on the same placement at 5
threads. After the tree setup is +13.0 ps and hold +9.5 ps as in this run,
with 90,408 cells (92 more), and the repair ended at +10.0 ps over both
corners. The global route had 744 overflows at its first pass against 480
here, and after repair it read -61.6 ps on the egress from ``u_subbank_0``
through four channel stages, whose long M6 spans took 329 ps and 214 ps.
That path has read -9.8 ps (this run), -31.2 ps (run "Home slice, split
leaves") and -108.2 ps (run "Home slice, delay cells") at this stage, with
small changes before the route. It was not routed.

Next
----

The egress stages from the west column need a global route that does not
detour them, or a bound from the floorplan on their M6 spans. The hops from
``clk`` to ``lite_clk`` need a repair in a session with one corner, where the divided clock's latency is read right, or a clock balance
that brings the ``lite_clk`` group to the ``clk`` groups it meets in the scan
chains. The ECO's detailed route, at about 25 minutes an iteration over the
whole top, must end within a session.
