Home slice, per-request standing
================================

The top built again from synthesis at 10 threads, on the RTL of commit
a4c6b4f and the partition of run "Sub-bank, per-request standing", with the
tree of commit b7a147d. The run that decides is this one. Its partition does
not pass sign-off (one M2 short, an input path at -8.5 ps and 48 slew
pins), so nothing of this run can be signed off.

Delay chains
------------

In run "Release 1.1" the worst static drop of ``make ir-partitions``
(2.087% on VSS) lay under the channel region's clock driver and the delay
chain in front of it. The tree balance inserts every delay buffer at the
pin of its balance point, so the 24 BUFx2 of that chain stood in a square
of about 1.5 um:

.. code-block:: text

   clock_delay13131  BUFx2_ASAP7_75t_L  435.40 280.80
   clock_delay13134  BUFx2_ASAP7_75t_L  435.67 280.80
   clock_delay13139  BUFx2_ASAP7_75t_L  434.81 280.80
   ...

The tree now places the buffers of each chain in a line from its balance
point toward the chain's driver, 0.54 um apart, after each pass of the
balance and before it is legalized. Two trials ran on the placement and
partition views of run "Release 1.1", outside the stage runner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Most delay buffers in a 5 um square
     - Latest group, delay buffers
     - Setup, hold
   * - run "Release 1.1"
     - 31
     - 967.1 ps, 486
     - +20.1 ps, +9.7 ps
   * - chain spread over the whole line to its driver, at least 1.08 um apart
     - not counted
     - 1,036.0 ps, 629
     - not judged
   * - chain 0.54 um a buffer toward its driver (kept)
     - 15
     - 949.9 ps, 475
     - +19.3 ps, +9.4 ps

Spread over the whole line, a chain toward a distant driver runs slower
than its steps, so the balance target rose with every pass.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run "Home slice, wait order"
     - This run
   * - placed
     - +0.5 ps, hold -7.3 ps, 82,414 cells
     - -0.6 ps, hold -7.3 ps, 82,421 cells
   * - after the tree
     - +20.1 ps, hold +9.7 ps, 90,616 cells
     - +21.3 ps, hold +8.3 ps, 90,583 cells; latest group 959.3 ps, 493
       delay buffers
   * - global route, before and after repair
     - -118.2 ps and -57.7 ps, hold +0.9 ps after, 709 overflows (636 on M6)
     - -110.6 ps and -77.8 ps, hold -26.9 ps before and -10.7 ps after, 575
       overflows (531 on M6), 92,695 cells, 1,344 s
   * - detailed route
     - 0 violations after 6 iterations, 3,969 s
     - 0 violations after 10 iterations, 3,874 s
   * - extracted, before the ECO
     - -50.6 ps, hold -11.6 ps
     - -57.2 ps, hold -12.9 ps
   * - after the ECO
     - +12.4 ps, hold -0.3 ps (flow), 2,273 s
     - +15.8 ps, hold -2.8 ps (flow, two-corner session; 100 Vt swaps, 578
       cells changed, 1,259 nets routed again, 0 violations), 2,642 s

At global route the worst path runs from the core reset synchronizer in the
north band to ``u_subbank_4/rst_n``, where the new partition's view asks
167.4 ps of setup time. The hold misses are at the inputs of
``u_subbank_4``, on the new partition's views.

Checks
------

- ``make stage-margins``: fails. Placement moved -56.6 ps (margin 62, met),
  the tree -78.5 ps (margin 20) and global route +20.6 ps (margin 15) to the
  routed result at -57.2 ps.
- ``make vt-share``: 0.59% SLVT, pass.
- ``make rc-correlation``: fails. Total capacitance is within -1.85%, but 45
  of 236 endpoints differ by more than 15 ps (largest 171.3 ps at
  ``_57032_/D``, +28.8 ps estimated and +200.2 ps extracted).
- scan shift through the 36 chains of the final netlist: pass.
- ``make flat-timing``: pass. Setup +10.0 ps at SS and hold +0.7 ps at FF
  in both modes; port paths are not judged, and the hold from
  ``rsp_out_credit`` reads -4.0 ps there at SS in shift mode.
- ``make ir-partitions`` (on this run's sign-off output and the partition's
  ``--record`` run): fails at 2.052% on VSS against the top's 2% share, with
  1.664% on VDD and 1.34% along the partitions' pins:

.. code-block:: text

   VDD cells: worst drop 10.48 mV (1.664%) at itermnode_m1_435726_275670
   VSS cells: worst drop 12.93 mV (2.052%) at itermnode_m1_435726_275400
   ir-partitions: FAIL (VSS cells drop 2.052% against 2.0%)

The worst node moved 5 um, from 435.807 280.8 to 435.726 275.4, and lost
only 0.035%. It lies under the channel region's clock driver
``clock_region_channel12842`` (BUFx12f) and ``max_length12870`` (BUFx16f),
which stand side by side among 224 BUFx6f channel repeaters within 5.5 um.
The delay chain in front of the driver now runs 4.3 um below it, nine BUFx2
0.54 um apart. So the chain was not the main load, and the cure has to move
or split the two drivers or strengthen the grid under them.

Sign-off
--------

``signoff run --record`` (``-j 10``, beside the checks above) renewed the
top's figures in ``runs/signoff.csv``. Setup is met at every corner in both
modes, and routing and lvs pass. It fails on hold and clock slew:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 362 s
         fail hold/func/SS: -0.018983 ns (at least 0), rsp_out_credit to _57096_/D; 1 of 26875 endpoints miss
   FAIL  clocks       14 of 16 items passed, 862 s
         fail slew/func/TT: 224.28 ps (at most 60), _65669_/CLK; 23 of 10904 pins over

The clock pin is on a net that a repair buffer (``wire13366``, BUFx16f)
drives from 17.6 284.6 um to 20 clock pins as far south as 103 um in the
west strip. Its cause was not traced further. The ir group passed at 1.40%
on VDD and 1.78% on VSS, but its script gave every partition 0.0 W,
because the partition's sign-off output of this build was in a folder of
its own, so that figure counts no partition current.

The run's verdict is SIGNOFF FAIL with 25 groups passing. Besides slack
and clocks, levels fails because the partition's own report fails.
Electrical stays open on the listed channel-stage slew, now 2,159 pins at
SS with the worst at 0.8184 ns (2,190 and 0.964 ns in run "Release 1.1"),
1,682 at TT and 1,476 at FF. drc passes on 837 of the 4,183 windows.

The top's figures were not committed to ``runs/signoff.csv``. Its power
figure (30.39 mW) counts no partition, for the reason above. The top's ECO
ran while ``flow/eco.tcl`` in the working tree held the trial leftover step
of run "Sub-bank, per-request standing". The step did not run, since the
route had no violation, but the ECO's stamp names that content. The next
``make`` therefore runs the top's ECO again with the committed script.
