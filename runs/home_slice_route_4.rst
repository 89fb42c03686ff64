Home slice, deciding registers together
=======================================

The global route of run "Home slice, reset stages placed" read -160.5 ps
before repair and -189.2 ps after it, with two causes in the west strip:

- The partitions' credit returns landed through synchronous reset gates,
  which the placer put beside the partition pins. The reset of
  ``sb_rsp_in_credit[2]`` ran from the strip's reset stage at (17.6, 231.1)
  to an AND2 at (429.8, 172.0) and back to its flop at (14.9, 459.5):

  .. code-block:: text

     1518.4 v wire10702/Y (BUFx6f_ASAP7_75t_L)
     1554.2 v _45783_/Y (AND2x6_ASAP7_75t_L)
     ...
     2187.9 v wire6687/Y (BUFx24_ASAP7_75t_L)
     2238.5 v _58441_/D (SDFHx1_ASAP7_75t_L)     -189.18 (VIOLATED)

- The response queue's send decision (pointer compare, head select, opcode
  decode, hash fold, credit select) fed the credit counters and the clock
  gates of the broadcast registers (-98.5 ps at ``_58447_``). The placement
  script spread every ingress register other than the input and broadcast
  registers evenly over the strip's height, so the decision's gates stood
  at y = 59, 366, 96, 75, 258, 100, 328 and 416 um along one path.

Changes
-------

- RTL (commit 48d3dab, listed under "RTL freeze" in the specification):
  the credit landing registers have no reset, each flit is decoded and
  steered before the ingress input register, and a row's broadcast data
  register loads the queue head whenever the head is valid, so its clock
  gates no longer wait for the credit decision. Bench 12 of 12, the
  four-state check, and sign-off's lock, design, bench, coverage and
  mutants groups pass (29 of 30 and 20 of 20 in control, the survivor the
  equivalent one of "Mutants, a second draw").
- Placement (commit a7ef26b): the 214 ingress registers that take the
  strip's reset or steer them stand together in the middle of the strip,
  three to a row.

The run used the partition views of run "Sub-bank, estimates from
extraction" up to global route and those of run "Sub-bank, ECO slew check"
from the detailed route on (sub-picosecond differences, identical LEF). It
ran at 10 threads in a build folder of its own.

Up to global route
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - "Home slice, reset stages placed"
     - This run
   * - Setup placed (ps)
     - -139.7
     - +4.4
   * - Setup and hold after the tree (ps)
     - +17.6, +9.5
     - +19.2, +8.2
   * - Setup before global-route repair (ps)
     - -160.5 (TNS -1,242)
     - -98.5 (TNS -515)
   * - Setup and hold after global-route repair (ps)
     - -189.2 (TNS -650), -1.9
     - -21.2 (TNS -24), +9.1
   * - Overflow at the first global route
     - 515
     - 486 (427 on M6)

After repair one path is left, the core reset from the synchronizer in the
middle of the north band to ``u_subbank_0/rst_n``, through 20 buffers
(-21.2 ps). Before repair the input paths of the request network
(``req_in_data[37]`` to the steering register, -58.2 ps) showed the cost of
the hash fold in the input cycle, and repair met them.

Detailed route
--------------

With 486 overflows left by the global route, the detailed router ended
with no violation in its bound of 7 iterations (0 to 6), in 5,104 s at 10
threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33858.
   [INFO DRT-0199]   Number of violations = 9912.
   [INFO DRT-0199]   Number of violations = 9525.
   [INFO DRT-0199]   Number of violations = 790.
   [INFO DRT-0199]   Number of violations = 196.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.

Extracted, before the ECO, the routed top reads -0.1 ps setup at SS and
-21.3 ps hold at FF in the flow's own timing, against -279.5 ps setup for
the routed design before the ECO of run "Home slice, clean checkout".

ECO
---

The top's first run of the routed ECO did not finish. Its Vt swaps (60
cells, +12.5 ps), slew repair (122 drivers upsized on the extracted
wires) and hold repair left 3,391 cells new, resized or moved and 6,846
nets to route again. The incremental global route of those nets then ran
its maze routing on one thread for over half an hour:

.. code-block:: text

   #1  grt::FastRouteCore::mazeRouteMSMD(...)
   #2  grt::FastRouteCore::run()
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  grt::GlobalRouter::endIncremental(bool)

``global_route -end_incremental`` takes 50 congestion iterations unless it
is given a bound. The stage now passes the level's bound (5 at the top,
commit b53f571), but the second attempt was still in the same maze routing
after 1 h 50 min, and it was stopped at the end of the session.
The top's final database of this run is therefore the routed design
without the ECO (``route.odb`` as ``eco.odb``, final stage and GDS at
commit 3e304ea, 3 threads).

Sign-off
--------

``signoff run`` on that database, all groups except the RTL ones (judged
on the same RTL before: lock, design, bench, coverage and mutants pass) and
drc (run apart):

.. list-table::
   :header-rows: 1

   * - Group
     - "Home slice, clean checkout"
     - This run, no ECO
   * - slack
     - -225.9 ps setup at SS, -100.0 ps hold at FF (1,000 endpoints)
     - -0.1 ps setup at SS (1 endpoint); hold -33.9 ps at SS (8), -5.8 ps
       at TT (4), -21.3 ps at FF (42) in func; in shift -75.3 ps at SS
       from ``scan_in[35]`` (9 endpoints)
   * - electrical
     - 5,652 pins over the slew limit at SS
     - 2,218 at SS (worst 0.951 ns at ``channel_repeater_2888/A``)
   * - routing
     - 4 router violations, two shorts
     - passes (only the stale pending row fails)
   * - lvs
     - 1 short
     - passes (only the stale pending row fails)
   * - clocks
     - one port register early, 1 clock pin over 60 ps at TT
     - port registers met, 175 clock pins over 60 ps at TT (worst 207.4 ps
       at ``_64798_/CLK``)
   * - crossings
     - passes
     - fails: the strips' reset stages were fed from the synchronizer's
       first stage
   * - ir
     - 11.97% (the tool's one-node partition load)
     - 11.99% at ``u_subbank_6``, the same fault of the command
   * - gatesim, equiv, structure, placement, grid, power, parasitics,
       corners, rtl, size
     - pass
     - pass

The run read SIGNOFF FAIL with 14 groups passing. Besides crossings it
failed routing and lvs only on their stale pending rows (removed), goals
because the bench was not part of this run, and record on the changed
figures (synthesized cells 35,147 against 25,283 recorded at commit
3f78168; run "Home slice, reset stages placed" synthesized 35,049 at
commit d18219d, and the change was not broken down by cause). drc
ran apart at ``-j 3`` and did not finish: after 75 minutes 194 of its 837
windows had run, and it was stopped at the end of the session, so drc has
no verdict on this run.

Our own checks on the same database:

- ``make flat-timing``: func SS setup -0.1 ps and hold -33.9 ps, func FF
  hold -21.3 ps, shift hold -16.4 ps at SS and -9.7 ps at FF (FAIL; it
  was -227.6 ps setup and -112.5 ps hold at FF).
- ``make scan-shift`` on the final netlists of both levels: 36 chains pass.
- ``make vt-share``: 0.41% SLVT (309 of 76,118 cells).
- ``make ir-partitions``: 1.47% (VDD) and 1.76% (VSS) at the top's cells,
  1.33% along the partitions' pins (PASS).
- ``make rc-correlation``: -2.11% total capacitance, 227 of 272 endpoints
  over 15 ps (FAIL, see "Correlation and margin record").
- ``make stage-margins``: placement and tree within their margins, global
  route +21.1 ps over its 15 ps (FAIL).

The crossings failure led to the RTL change of commit 85170b4 (third
stages fed from the second). The remaining hold and slew misses are what
the ECO repairs. Both need a new run.
