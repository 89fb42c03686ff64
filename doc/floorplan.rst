Floorplan
=========

The sub-bank partition is a square block with its eight data SRAMs in one row
along the north edge and its tag SRAMs and logic in the band below.
Requests, responses and unblocks enter on the west edge and leave on the east
edge, so the band runs from the ingress pins to the egress pins.
Eight copies stand in four columns and two rows in the home slice, all in the
same orientation.

Figures below come from the run recorded in "Sub-bank placement, first run", with
``TXN_ENTRIES`` at 16. They are estimates until the partition is routed.

Partition size
--------------

We size the core from the synthesized and scan-swapped netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Eight ``fakeram_256x128`` (16.72 x 84.0 um)
     - 11,235.8
   * - Two ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 3,112.2
   * - Standard cells after the scan swap (28,590 cells)
     - 4,590.1
   * - Total
     - 18,938.1

At the starting utilization of 53% the core needs 35,732 um2, a side of
189.0 um. We round the side up to 190.08 um, a multiple of 2.16 um, which is a
whole number of rows (0.27 um), sites (0.054 um) and M3 to M5 tracks, so that
the SRAM pins and the supply straps land on the routing grid. A margin of
2.16 um on every side holds the pins, so the die is 194.40 um square and the
utilization at floorplan is 52.4%.

SRAM row
--------

The SRAMs have all their pins on the left edge on M4, and only M5 can cross
an SRAM inside the partition. We therefore place the data SRAMs as four
facing pairs. Pair q holds quarter q of a line from both way groups: group 0
is mirrored (MY) on the west side and group 1 stands upright (R0) on the east
side, so both face one pin channel, and the mux between the two groups for
that quarter sits below the channel. The pairs run west to east in quarter
order and stand back to back.

- Row width: 8 x 16.72 um of SRAM and four channels of (190.08 - 133.76) / 4 =
  14.08 um.
- The row is flush with the top of the core, from y = 108.24 um, which leaves
  a band 106.08 um high for the tag SRAMs and the logic.
- The tag SRAMs stand back to back at the middle of the south edge. The first
  (ways 0 to 3) is upright with its pins facing west, the second (ways 4 to 7)
  mirrored with its pins facing east, so each half of the band compares its
  own four ways.
- Rows are cut 2 um around every SRAM, and taps are placed every 25 um.

Pins
----

All signal pins are on M4 on the west and east edges, within the band below
the SRAM row. Each edge holds its groups from north to south, each group on a
stretch in proportion to its pin count.

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups, north to south
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``way_mask``;
       ``rsp_in_*``; ``req_in_*``; ``unb_in_*``
   * - east
     - ``scan_out``; ``rsp_out_*``; ``req_out_*``; ``evt_*``

The controls are on the west edge because the top drives them together with
the ingress buses, and because the north edge is covered by the SRAM row.

Port budgets
------------

Every partition port is registered at the partition edge. The top gives the
crossings their own cycles: the ingress broadcast register loads the
partition input register across the channels in cycle 2, and the partition
output queue head drives the egress landing register in cycle 7 (see the
latency table in "Home slice specification", Latency and throughput). Inside
the partition each port therefore sees only a pin buffer, a short wire and
the setup or clock-to-output of the edge register, about 100 ps. We give the
outside 1,000 ps of the 1,250 ps period at both edges, which leaves 212 ps
inside after the 38 ps uncertainty, and 1,000 ps for the top's wire and
repeaters across up to 800 um. The minimum delays are zero, counted from the
mean clock arrival at the registers. In shift mode every port gets half of
the 10 ns period.

Power grid
----------

- M1 and M2 rails under every row.
- M3 straps, 0.09 um wide, in pairs every 10.8 um.
- M5 straps, 0.12 um wide, in pairs every 10.8 um, which run over the SRAMs
  and are the partition's supply pins.
- The SRAMs' supply pins are M4 bars across their full width. Vias from the
  M5 straps reach them: every data SRAM has 109 or 218 vias on each of VDD
  and VSS, and each tag SRAM 183 (grid stage report).

The partition's share of the static drop is 1%. It has not been analysed yet.

Home slice outline
------------------

The top places the partitions in four columns and two rows with 12 um
channels. The strips and bands hold the top's logic and the repeaters.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Length (um)
   * - west to east
     - west strip 30, four partitions of 194.4, three channels of 12, east strip 45
     - 888.6
   * - south to north
     - south band 28, two partitions of 194.4, one channel of 12, north band 34
     - 462.8

The outline is about 889 by 463 um, 1.92 to 1.

Track demand across the columns
-------------------------------

Over the partitions the top routes east to west on M6 only (0.064 um pitch).
A column boundary offers 3,037 M6 tracks over each partition row, 531 over
the north band, 437 over the south band and 187 over the channel between the
rows, 7,230 in all. We count the signals that cross each boundary:

- the inbound buses of each row (request 46, response 563, unblock 16 bits),
  625 per row, until the last column;
- each partition's egress buses (request 83, response 563, two events) and its
  returned credits, about 650, from its own column to the east strip.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Inbound
     - Egress
     - Demand
     - Share of 7,230
   * - columns 1 and 2
     - 1,250
     - 1,300
     - 2,550
     - 35%
   * - columns 2 and 3
     - 1,250
     - 2,600
     - 3,850
     - 53%
   * - columns 3 and 4
     - 1,250
     - 3,900
     - 5,150
     - 71%
   * - column 4 and the east strip
     - 0
     - 5,200
     - 5,200
     - 72%

Over the third column we agree with the plan (about 55%). Over the fourth
column and into the east strip the demand is about 71%, above the 60% that
we aim for. Global routing of the top must confirm this, and the egress
buses of the fourth column may need to leave over the bands.
