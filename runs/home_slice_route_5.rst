Home slice, split leaves
========================

This is the first routed top with the RTL of commit 85170b4, whose strips
take the core reset from the synchronizer's second stage. The flow is that
of commit 10ea723 up to the route and of commit 2018b4e from the ECO on, at
7 threads, with the partition views of run "Sub-bank, ECO slew check".
Three changes came from run "Home slice, deciding registers together".

Clock leaves
------------

Sign-off read 175 register clock pins over the 60 ps clock slew limit at TT
there, all in the west strip, worst 207.4 ps at ``_64798_/CLK``. The tree
builder had been given a 30 um clustering diameter, but in the 3 um wide
strip its clusters ran the strip's length:

.. code-block:: text

   clknet_leaf_10__31211_  BUFx16f at (18, 275)  31 registers from y = 122 to 425 um

The clock script now splits every leaf net whose registers spread over more
than 30 um, or that has more than 32 of them, into runs along the longer
side of their box. The run nearest the leaf buffer keeps it, and each other
run gets a twin of the buffer beside it, driven from the same net. On the
tree of the earlier run this split 105 leaf nets with 138 twins. In this run
it split 112 with 149.

ECO at the top
--------------

The earlier run's ECO did not end. Its slew repair had inserted 3,031
buffers on channel stages over the partitions, where no cell can stand, and
legalization moved them up to 131.7 um into the channels. That left 6,736
nets to route again, and the incremental global route did not finish on
them. Two trials on that run's routed database separated the causes:

- With no slew buffering, but every driver of a pin over the limit upsized,
  1,609 drivers changed size, 3,529 nets were taken up, and the incremental
  global route ended in about two minutes.
- With drivers from x6 up left at their size, 250 cells changed, 640 nets
  were taken up, and the global route ended again.

Both trials were stopped in the detailed route, which takes the whole top at
about 17 GB. The ECO now inserts no slew buffers at the top and upsizes only
drivers below x6 (the reason is under "Channel-stage slew" below).

The ECO also repairs the hold of the scan inputs up to the top's own
registers. The functional SDC drops every path from ``scan_in``, so no stage
had seen ``scan_in[35]`` to ``_64294_/SI``, which sign-off read at -75.3 ps
in shift mode. At global-route estimates the four top chains' first
registers read -60.8 ps (``_58628_/SI``), -58.7 ps, -46.9 ps and +71.1 ps.

Placement to route
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - "Home slice, deciding registers together"
     - This run
   * - Placed setup (ps)
     - +4.4
     - +2.8
   * - After the tree, setup and hold (ps)
     - +19.2, +8.2
     - +13.0, +8.7
   * - Hold buffers of the tree stage
     - 9,406
     - 11,203
   * - Global route, after repair (ps)
     - -21.2
     - -31.2
   * - Overflows at the first global route
     - 486 (427 on M6)
     - 536 (460 on M6)
   * - Detailed-router violations after 7 iterations
     - 0
     - 2,739
   * - Detailed route (s)
     - 5,104 at 10 threads
     - 6,051 at 7 threads

The worst path at global route runs from ``u_subbank_0/rsp_out_data[89]``
through four channel stages to the landing register ``_63277_/D`` in the east
strip (-31.2 ps).

The router's violations stand almost all in one place, the west strip from
y = 195 to 280 um (2,719 of the 2,739, mostly Lef58EolKeepOut,
shorts and spacing on M2 to M4). That band holds 6,379 hold buffers. Of
their chains, 3,072 end at an input port's buffer: a west input register
is clocked about 42 ps after the register that the port budget counts from
at FF (``_58406_/CLK`` at 561.0 ps against ``_55688_/CLK`` at 518.9 ps), so
each input bit takes a chain of BUFx2 (eight on ``rsp_in_data[100]``). The
earlier run had the same chains (seven on that bit, 47 ps late), and its
router cleared the band. The tree's balance reached a latest group 48 ps
after its target here (961.6 against 913.2 ps at SS), against 31 ps there,
and the tree stage added 1,797 more hold buffers. The twins' inputs hang on
their leaf buffer's input net, so that net now runs the strip's length,
and the west gated groups arrive later.

Channel-stage slew
------------------

The 2,218 pins over the 320 ps slew limit at SS in run "Home slice,
deciding registers together" were read against that run's final database,
pin by pin: driver, routed length per layer and sign-off's slew.

- 1,621 are channel repeater inputs, and 1,651 sit at the end of a stage
  with more than 150 um of M6. Most are on eastbound stages: 656 from the
  second channel to the third, 576 from the third channel to the east
  strip, 461 from the first to the second.
- A stage runs about 201 um east (the partition and one channel) and a
  median 27 um north or south, 232 um routed in all.
- 1,712 read 320 to 400 ps, 445 read 400 to 500 ps and 61 read more.
- The driver hardly matters. Of stages of 180 to 260 um with under 10 um on
  M2 and M3, 828 behind a BUFx6f read 0.362 ns (median) and 125 behind a
  BUFx24 0.356 ns.

One such net, ``net23365`` (a BUFx24 at the third channel to
``channel_repeater_9880/A`` in the east strip, 0.648 ns), has 197 um of
M6, 62 um of M3 and 25 um of M7. The extraction gives it 4.85 kOhm and
71 fF, of which 63 fF couple to neighbours. Its 197 um M6 segment is a
single 2,338 Ohm resistor, and the 47 fF that it couples to the two bus
bits beside it lie at that resistor's far node. The wire, not the driver,
sets the slew, so the ECO leaves drivers from x6 up at their size.

A repeater can stand only in a channel or strip, so no stage over a
partition can be shorter than the partition and one channel. Wider wires or
wider spacing on M6 would take 1.5 to 2 tracks a bit. The count in
"Floorplan", Track demand puts 53% to 72% of the M6 tracks in use at the
cuts from the third column east, so neither has been tried.

ECO
---

The ECO ran on the routed database with its 2,739 violations.

.. code-block:: text

   eco_before: worst setup slack -16.0 ps, total -83.1 ps, worst hold -2.9 ps
   eco: round 1, 13 paths within the margin, 128 cells swapped, setup 11.3 ps
   eco: 27 drivers upsized for slew on the extracted wires
   eco: 294 cells new, resized or moved, 614 nets to route again
   eco: 113 more nets meet a pin on a gcell edge
   eco: the detailed router changed the wires of 1456 nets that were not taken up
   eco: round 1 after the route, 25 drivers upsized for slew

The incremental global route ended at once this time. The detailed route
took about 75 min at 7 threads over the whole top and left 2,538 violations,
again in the west strip, and it rerouted 1,456 nets beyond the 727 taken
up. The first round after the route upsized 25 more drivers, and its
second whole-top route was stopped: it could not have ended within the
session. The database after the first route (``eco_check.odb``) was
filled and taken through the final stage and GDS in a build folder of its
own. The final stage reads +11.2 ps setup at SS and -15.9 ps hold at FF
(``_58330_/D``) on its extraction. Hold was +10 ps or more before the
route, so the router's detours in the west strip cost up to 26 ps.

Sign-off of the ECO's first route
---------------------------------

Sign-off ran with ``--only`` on that database, leaving out the groups that
the router's violations decide or that take hours (routing, lvs, drc, grid,
ir, power) and the RTL groups, whose RTL is unchanged since they last
passed:

.. code-block:: text

   PASS  size, structure, equiv, placement, parasitics, corners, exceptions, constrained, sdc
   FAIL  crossings    5 of 6 items passed
         fail pending/*: nothing fails under the pending row home_slice:crossings: remove the row
   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.041561 ns (at least 0), _56950_/QN to _57009_/SI; 14 of 26871 endpoints miss
         fail hold/func/FF: -0.005977 ns (at least 0), _58554_/QN to _58553_/SI; 1 of 26871 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 133.75 ps (at most 60), _58553_/CLK; 6 of 10902 pins over
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 2193 pins over; worst _33524_/A 0.7275 ns (at most 0.32)
         fail capacitance/func/SS: 2 pins over; worst _58556_/QN 51.1 fF (at most 46.08)

.. list-table::
   :header-rows: 1

   * - Figure
     - "Home slice, deciding registers together", no ECO
     - This run, after the ECO's first route
   * - Setup at SS (ps)
     - -0.1
     - +11.2
   * - Hold at SS, TT, FF in func (ps)
     - -33.9, -5.8, -21.3
     - -41.6, -12.2, -6.0
   * - Shift hold at SS from ``scan_in[35]`` (ps)
     - -75.3
     - met
   * - Clock pins over 60 ps at TT
     - 175
     - 6
   * - Pins over the slew limit at SS
     - 2,218
     - 2,193
   * - Crossings
     - fail (strip reset stages on the first stage)
     - pass

The crossings row was removed. The strip reset stages now pass with the
RTL of commit 85170b4.

Delay cells for hold
--------------------

Commit 5247479 lets the top's hold repair at the tree and at global route
use the kit's delay cells (HB1xp67 to HB4xp67), and splits the leaves that
dummy loads had kept whole. A run from this run's scan-stitched placement
(8 threads) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - With delay cells
   * - Hold cells inserted at the tree, at global route
     - 11,203, 193
     - 750, 148
   * - After the tree, setup and hold (ps)
     - +13.0, +8.7
     - -25.8, +6.1
   * - Global route, after repair (ps)
     - -31.2
     - -108.2
   * - Overflows at the first global route
     - 536
     - 694
   * - Entries in the congestion report after repair
     - 611
     - 575

After the tree, three HB4xp67 in front of ``input11374`` on
``req_in_data[37]`` (280 ps at SS) took the hash path into ``_59029_/D`` to
-25.8 ps, against a 500 ps input budget. At global route the worst path is
again the egress from ``u_subbank_0`` through four channel stages, at
-108.2 ps (-31.2 ps in this run). Its detailed route left 32,542 violations
after the first iteration, against 38,636 in this run, and was then stopped
at the end of the session, so nothing of it has been judged past that.
