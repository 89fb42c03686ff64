Sub-bank, spread pins
=====================

The partition from synthesis to GDS and a whole ``signoff run`` (8
threads), with two changes against run "Sub-bank, pin-channel straps": the
hold margin back at 10 ps, and signal pins at least three M4 tracks
(0.144 um) apart in place of two. The pin placer packs a group at the
minimum distance, so the 564 response pins of each edge stood in 54 um of
the 100 um band (y 46 to 102 um); now they take 81 um (y 19.6 to 100.7 um on
the west edge). Stage times: placement 132 s, tree 100 s, global route
331 s, detailed route 4,339 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pin-channel straps (two tracks, 15 ps)
     - Spread pins (three tracks, 10 ps)
   * - Placed setup (ps)
     - not comparable (see that record)
     - +6.8
   * - Hold buffers, tree and global route
     - 10,357
     - 7,329 (5,671 and 1,658)
   * - Global-route overflow before repair
     - 38
     - 888 (see below)
   * - Setup at global route, after repair (ps)
     - -129.8
     - -31.7
   * - Router violations, iterations 1, 8 and 24
     - 8,322, 3,617, 1,316
     - 4,637, 355, 76
   * - Setup, flow's extraction after the ECO (ps)
     - -70.6
     - +1.3 (432 Vt swaps)
   * - Sign-off setup at SS (ps)
     - -61.0, 50 endpoints
     - -6.4, 1 endpoint (rsp_in_data[20] to _42065_/D)
   * - Sign-off hold at FF (ps)
     - -18.0, 92 endpoints
     - -5.4, 4 endpoints (_42301_/QN to _42302_/SI)
   * - Pins over the 320 ps slew limit at SS
     - 133
     - 246 (worst 1.205 ns at place4124/A)
   * - Cell area (um2)
     - 5,500
     - 5,290

The router's violations left the west pin band. The 76 that remain stand
over and beside the first two data-SRAM pairs (x 2 to 56 um, y 103 to
180 um), 57 of them M4 shorts. There the global route already overflowed
(888 before repair, M2 358, M3 410, M5 114): placement put the buffers that
drive the second pair's write data (for example wire12223 and wire12170,
BUFx12f) in the first pair's pin channel at x 29 um, so those nets cross
two SRAMs from west to east, where only M5 runs, and the global router
found no horizontal track (capacity 0 over the SRAMs). The long write-data
wires are also the worst slew pins. Not fixed in this run.

Sign-off
--------

``SIGNOFF OPEN home_subbank``: 22 groups pass; routing, drc, lvs, slack
and electrical are open.

- routing: corner spacings on M2 (504), M3 (2,955) and M4 (1,566) over the
  whole band, and end-of-line and spacing rules at the first SRAM pair.
- drc: V1.M2.EN.2 (15,080, 16,099 in the earlier run, which its pending row
  did not name), M3.S.6 1,586 (1,993), M2.S.6 355 (517), M4.S.2 2 (92),
  M5.S.2 0 (14), V1.S.3 7, M2.S.2 1, and 12 router patches missing from
  the GDS.
- lvs: 3 shorts (one VDD to VSS) and the same 12 missing patches.

Mutants 93.3%, coverage 100%, ir and clocks pass.

Our own checks on this run: SLVT share 1.78% (pass); stage margins fail
at global route only (placement +6.8 ps, moved -5.5 ps to the result,
within 62; tree +0.9 ps, moved +0.4 ps, within 20; global route -31.7 ps,
moved +33.0 ps, against 15); RC correlation -2.29% on 5,214 nets over
20 um (pass) but 117 endpoints over 15 ps (fail, largest 139.5 ps at
_41810_/D); scan shift through the four chains passes.
