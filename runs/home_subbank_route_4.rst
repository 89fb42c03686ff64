Sub-bank, pin-channel straps
============================

The partition from synthesis to GDS and a whole ``signoff run`` (6
threads, commit 16ec029), with two changes against run "Sub-bank, tag SRAMs
facing": an M5 strap pair in each data-SRAM pin channel, and a hold margin
of 15 ps in place of 10 at the tree and at global route.

IR drop
-------

The rows in a data-SRAM pin channel stop at the SRAM halos. In the first
and last channels no M5 strap of the 10.8 um pitch fell between them, so
their rails were fed only through one M3 strap from the rows south of the
SRAM row, 86 um away. That strap carried the channel's whole current::

   VDD.current.csv: M3 segment at (166.5, 104.49) carries 4.51e-04 A
   Worstcase IR drop: 9.14e-02 V   Percentage drop  : 14.51 %

The grid now gives each channel between facing SRAMs an M5 pair of its own,
a quarter pitch from the M3 and M5 straps (beside an M3 strap of the other
net, pdngen dropped the pair's via stacks and then the pair). The grid
rebuilt on a copy of the routed database with our own analysis gave 0.49%,
and sign-off on this run reads 0.51% (limit 1%). The abstract now has 21
supply pin shapes a net against 17.

Hold margin
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold margin 10 ps (earlier run)
     - Hold margin 15 ps (this run)
   * - Hold buffers, tree and global route
     - 7,384
     - 10,357
   * - Hold buffers within 20 um of the west response pins
     - 2,532
     - 3,345
   * - Setup at global route (ps)
     - -45.0
     - -129.8
   * - Router violations after 24 iterations
     - 177
     - 1,316, all at x 0 to 20 um, y 60 to 100 um
   * - Setup, flow's extraction after the ECO (ps)
     - -24.1 (929 Vt swaps)
     - -70.6 (1,308 Vt swaps)
   * - Sign-off setup at SS (ps)
     - -14.8, 12 endpoints
     - -61.0, 50 endpoints
   * - Sign-off hold at FF (ps)
     - -9.0, 47 endpoints
     - -18.0, 92 endpoints
   * - Static IR drop
     - 14.5%
     - 0.51%

The extra margin bought no hold: the buffers crowded the west pin band,
where every router violation of this run stands, and cost setup. The flow
is back at 10 ps, and the last hold misses are left to an ECO on the routed
database.

Sign-off
--------

``SIGNOFF FAIL home_subbank``: 20 groups pass. ir and clocks fail only
because their pending rows no longer match a miss (0.51% drop, 58.7 ps
clock slew at TT), so those rows are removed. Open: routing (corner
spacings on M2 to M5 in the west pin band), drc (517 M2 and 1,993 M3
corner spacings, 92 M4 spacings, 7 patches missing from the GDS), lvs (128
shorts in the same band), slack and electrical (133 pins over the 320 ps
slew limit at SS, worst 1.063 ns at place3701/A). Mutants 93.3% (90% in
control logic), coverage 100%.

Our own checks on this run: SLVT share 3.96% (pass), RC correlation
-2.56% on 5,210 nets over 20 um (pass) but 171 endpoints over 15 ps (fail,
largest 122.3 ps), stage margins fail (placement -75.4 ps against 62, tree
-57.4 against 20, global route +59.2 against 15), scan shift through the
four chains passes.
