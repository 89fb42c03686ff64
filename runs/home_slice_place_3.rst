Home slice placement, channel repeaters
=======================================

The third series of ``home_slice`` placements, on the partition views of
the partition's clock-tree stage and the strips held as in "Home slice
placement, strips held". Timing is at SS with placement parasitics, ideal
clocks, 5% derates and 38 ps of setup uncertainty. Every figure rests on
the partition's abstract and is an estimate.

The runs started from a copy of the grid stage's database and ran
``flow/place.tcl`` directly (``FLOW_THREADS=2`` or ``3``).

Cause
-----

The stage took 2.7 hours and inserted 35,533 buffers. A first run of the
new file stopped before repair and listed the nets over the slew limit by
their driver, fanout and span:

.. list-table::
   :header-rows: 1

   * - Nets over 320 ps
     - Driver
     - Span
   * - 3,892
     - channel repeater, one load
     - about 226 um, one partition crossed
   * - 3,139
     - partition pin
     - up to 330 um, east strip bands
   * - 1,906
     - channel repeater, partition pin and next repeater
     - about 202 um
   * - 953
     - inverter after a broadcast flop
     - about 206 um

Two causes stood out. Wires were estimated from the average of M2 and M7
(29 ohm/um), but every wire that crosses a partition runs on M6 or M7
(12 ohm/um), so a repeater 200 um away from the next one read 340 ps of
slew where about 190 ps is expected. And the partition's small port buffer
drove the whole way from its east edge to the egress strip.

Fix
---

- The top estimates wires from M6 and M7 (``design(estimate_layers)``).
- After global placement the level's file repeats every net that runs one
  way from its driver across the partitions once in every channel that it
  crosses, at the mean height of the loads beyond it. A repeater beside a
  partition's output pin takes over from the port buffer. Nets that fan out
  both ways (configuration, resets) are left to ``repair_design``.
- Global placement is no longer timing-driven at the top. The strips hold
  every register whose paths cross the slice, and the placer's buffers were
  removed afterwards anyway.
- ``flow/place.tcl`` now repairs setup after legalizing, in functional mode,
  and legalizes again.

The second run then read 2,639 nets over the limit, mostly inverters after
broadcast flops (which repair sizes up) and the ingress queue heads.

Results
-------

::

   place: 10935 channel repeaters on 4991 nets
   [INFO RSZ-0038] Inserted 5582 buffers in 2051 nets.
   place: worst setup slack -125.91772119784392 ps, total -775.774891872517 ps, worst hold -7.4609849846672125 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Strips held (stage runner)
     - Channel repeaters
   * - Worst setup slack (ps)
     - -5,181.8
     - -125.9
   * - Total negative slack (ps)
     - -1,929,355
     - -776
   * - Failing endpoints
     - not counted
     - 15
   * - Buffers from ``repair_design``
     - 35,533
     - 5,582
   * - Stage time
     - 2.7 h
     - 17 min

The 15 failing endpoints are all the request arbiter loop in the egress:
the round robin's pointer adders, the 8:1 select of the sharers, the 32-bit
decrement and the zero test, 31 gates in one cycle. The egress RTL now works
out the next sharers, the last-sharer flag and the lowest sharer for each
landing register ahead of the choice, and the round robin masks instead of
adding. That change was not placed in this series.

Not checked here: clock tree, routing, hold.
