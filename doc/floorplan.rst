Floorplan
=========

The sub-bank partition is a square block with its eight data SRAMs in one row
along the north edge and its tag SRAMs and logic in the band below.
Requests, responses and unblocks enter on the west edge and leave on the east
edge, so the band runs from the ingress pins to the egress pins.
Eight copies stand in four columns and two rows in the home slice, all in the
same orientation.

Where no other run is named, figures below come from the run recorded in
"Sub-bank placement, first run", with ``TXN_ENTRIES`` at 16. Figures of the
routed partition name their runs.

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
189.0 um. The side is rounded up to a multiple of 2.16 um, which is a whole
number of rows (0.27 um), sites (0.054 um) and M3 to M5 tracks, so that the
SRAM pins and the supply straps land on the routing grid. This gives
190.08 um. A margin of 2.16 um on every side holds the pins, so the die is
194.40 um square and the utilization at floorplan is 52.4%.

With the inferred clock gates (run "Sub-bank placement, gated synthesis")
the cells take 4,122.7 um2, and the same sum gives a core side of 187.92 um
and a die of 192.24 um square. That side was fixed at RTL freeze and is part
of the partition's limits. The floorplan script takes it as set
(``design(core_side)``) rather than recomputing it from each synthesis. The
script prints the utilization that the synthesized cells give, and the
floorplan check holds that to 53% within two points. The channel widths
below scale with the side.

SRAM row
--------

The SRAMs have all their pins on the left edge on M4, and only M5 can cross
an SRAM inside the partition. We therefore place the data SRAMs as four
facing pairs. Pair q holds quarter q of a line from both way groups. Group 0
is mirrored (MY) on the west side and group 1 stands upright (R0) on the
east side, so both face one pin channel. The mux between the two groups for
that quarter sits below the channel. The pairs run west to east in quarter
order and stand back to back.

- The row holds 8 x 16.72 um of SRAM and four channels of
  (190.08 - 133.76) / 4 = 14.08 um.
- The row is flush with the top of the core, from y = 108.24 um, which
  leaves a band 106.08 um high for the tag SRAMs and the logic.
- Rows are cut 2 um around every SRAM, and taps are placed every 25 um.
- Each data pin channel is covered by a soft placement blockage, from the
  bottom of the SRAM row to the top of the core. Global placement then keeps
  logic out of the channels, while repair and hold buffers can still be
  legalized beside the pins.

Without the blockages the placer drew the write-data registers and inverters
of later quarters into the first channel, and their nets crossed an SRAM to
the next pair, where the global router had no horizontal track. It ended
with 2,465 overflows (run "Sub-bank, clean checkout"). With the blockages it
ends with none (run "Sub-bank, channel blockages").

The tag SRAMs are a facing pair at the middle of the south edge. The first
(ways 0 to 3) is mirrored on the west side and the second (ways 4 to 7)
stands upright on the east side, with a pin channel of 17.28 um between them
(the data channel rounded up to an even number of 2.16 um steps). The
compare of all eight ways, the hit select and the state update sit in and
above that channel. The pins face each other because M4 is blocked over an
SRAM and M5 runs north to south. With the two SRAMs back to back and their
pins facing outward, every net that joins the two halves went round the
pair, and global route read -501.9 ps before repair, against -28.8 ps
facing (run "Sub-bank global route, repair").

Pins
----

All signal pins are on M4 on the west and east edges, within the band below
the SRAM row. Each edge holds its groups from north to south, each group on a
stretch in proportion to its pin count.

Pins stand at least three M4 tracks (0.144 um) apart, so the 564 response
pins of each edge take 81 um (y 19.6 to 100.7 um, floorplan of run
"Sub-bank, spread pins"). At two tracks the pin placer packed them into
54 um of the 100 um band (y 46 to 102 um in the abstract of run "Sub-bank,
pin-channel straps"). The detailed router left all its violations there,
and at the top each row's response buses arrived in one band of M6.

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

Every partition port is registered at the partition edge, and the top gives
the crossings their own cycles. The ingress broadcast register loads the
partition input register across the channels in cycle 2, and the partition
output queue head drives the egress landing register in cycle 7 (see the
latency table in "Home slice specification", Latency and throughput). Inside
the partition each port therefore sees only a pin buffer, a short wire and
the setup or clock-to-output of the edge register, about 100 ps.

Delays count from the mean clock arrival at the registers.

- We give the outside 1,000 ps of the 1,250 ps period at both edges. This
  leaves 212 ps inside after the 38 ps uncertainty, and 1,000 ps for the
  top's wire and repeaters across up to 800 um.
- The minimum output delay is zero.
- The minimum input delay is 30 ps on the inputs that a register in the top
  launches (its clock-to-output is about 25 ps at FF, and its pin buffer adds
  the rest). ``scan_in``, ``scan_en`` and ``test_mode`` come straight from the
  top's ports, so their minimum input delay is zero.
- In shift mode every port gets half of the 10 ns period.

With a minimum input delay of zero on every port, the partition's input
registers, clocked about 18 ps after the mean, needed five or six hold buffers
a port at FF. These took the setup slack below zero at SS and crowded the west
edge (run "Sub-bank route, first run"). Only the scan inputs take such buffers
now. Flat timing across both levels checks the 30 ps assumption.

Power grid
----------

- M1 and M2 rails under every row.
- M3 straps, 0.09 um wide, in pairs every 10.8 um.
- M5 straps, 0.12 um wide, in pairs every 10.8 um, which run over the SRAMs
  and are the partition's supply pins.
- The SRAMs' supply pins are M4 bars across their full width, reached by
  vias from the M5 straps. Every data SRAM has 109 or 218 vias on each of
  VDD and VSS, and each tag SRAM 183 (grid stage report).

The partition's share of the static drop is 1%. Sign-off reads 0.47% (run
"Sub-bank, ECO slew check").

Top level
---------

The eight partitions stand in four columns and two rows, all in R0, so every
copy has its inputs on its west edge, facing the ingress strip, and its
outputs on its east edge, facing the egress strip. ``u_subbank_0`` to
``u_subbank_3`` form the south row and ``u_subbank_4`` to ``u_subbank_7`` the
north row, and index i stands in column i mod 4 from the west. The floorplan
script finds the partitions by name and places them from these rules.

Every strip, band and channel is a whole number of 2.16 um steps (8 rows and
40 sites), so the partitions' own rows and tracks continue at the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Holds
   * - partition
     - 194.40 x 194.40
     - abstract of ``home_subbank``
   * - channel
     - 10.80
     - repeaters and the inbound buses of each row
   * - west strip
     - 30.24
     - ingress queues and the two broadcast register sets
   * - east strip
     - 45.36
     - landing registers, arbiters and output registers
   * - north band
     - 34.56
     - AXI4-Lite registers, event counters, clocking, north row bus highway
   * - south band
     - 28.08
     - south row bus highway

The channel is the largest multiple of 2.16 um below the specification's
12 um. The core then measures:

- 30.24 + 4 x 194.40 + 3 x 10.80 + 45.36 = 885.60 um from west to east
- 28.08 + 2 x 194.40 + 10.80 + 34.56 = 462.24 um from south to north

That is 1.92 to 1. A margin of 2.16 um on every side holds the pins, so the
die is 889.92 x 466.56 um. The partitions take 302,330 um2 of the
409,360 um2 core, which leaves 107,030 um2 for the top's own cells. With the
192.24 um partition the core is 876.96 x 457.92 um and the die
881.28 x 462.24 um, 1.91 to 1 (floorplan stage log).
Placement blockages cover every partition, and rows are cut 1.08 um around
them.

Pins
~~~~

Pins are on M4 on the west and east edges and on M5 on the north edge.
The output ports of the east edge are spread evenly over their groups'
stretches in name order, at least 0.672 um apart, to match the landing band
of the east strip (see Track demand). When the pin placer packed them at two
tracks near the middle of the edge, the egress band, which is centred on
them, took all eight partitions' response buses into 158 um of the east
strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups in order
   * - west, north to south
     - ``rsp_in_*``; ``req_in_*``; ``unb_in_*``
   * - east, north to south
     - ``rsp_out_*``; ``req_out_*``
   * - north, west half
     - scan inputs and controls; ``s_axil_*``
   * - north, middle 17.28 um
     - ``clk``, ``rst_n``, ``lite_rst_n``, ``lite_phase``
   * - north, east half
     - ``scan_out``

Track demand
~~~~~~~~~~~~

Over the partitions the top routes east to west on M6 only (0.064 um
pitch). A vertical cut through the slice offers 3,037 tracks over each
partition row, 540 over the north band, 438 over the south band and 168 over
the middle channel, 7,220 in all. We count two groups of buses:

- the inbound buses of each row (request 46, response 563 and unblock 16
  bits), 625 a row, up to the west edge of the fourth column
- the egress buses and returned credits of each partition, about 648, from
  its east edge to the east strip

.. list-table::
   :header-rows: 1

   * - Cut
     - Inbound
     - Egress
     - Demand
     - Share of 7,220
   * - over the second column
     - 1,250
     - 1,296
     - 2,546
     - 35%
   * - over the third column
     - 1,250
     - 2,592
     - 3,842
     - 53%
   * - channel between the third and fourth columns
     - 1,250
     - 3,888
     - 5,138
     - 71%
   * - over the fourth column
     - 0
     - 3,888
     - 3,888
     - 54%
   * - east edge of the fourth column
     - 0
     - 5,184
     - 5,184
     - 72%

Over the partitions the demand stays at or below 54%. It peaks at about 71%
in the 10.8 um channel west of the fourth column, where that column's
inbound buses end and the third column's egress buses start, and at the
entry to the east strip, where all eight egress buses arrive. Both are above
the 60% that we aim for, over short stretches, and the fourth column's
egress may have to leave over the bands. The global routes of the top below
check this count.

The top reads the partition abstract without its M5 obstruction and blocks
M5 over each partition with a routing blockage of its own (run "Home slice
global route, M6 over the partitions"). The global router halves the layer
above a macro's highest obstruction layer. With the partitions' M5
obstruction in their abstract it left M6 over them at about 3 of 8.9 tracks
a gcell, 6.70 M tracks in all against 11.16 M, and the first global route
overflowed on M6 from the second column east.

Each output bit has one row of the east strip, with its eight landing
registers and its output register. The bits stand two rows apart
(``design(east_row_step)``), so the response band covers 98.8 to 414.7 um,
and the output ports are spread to match (see Pins). With one row a bit, the
response band (564 bits) took 158 um of the strip, centred on the packed
output ports, and all eight partitions' response buses converged on it over
the fourth column. Even with the M5 blockage, the first global route of that
layout took over two hours and ended with its last overflow on M6 over the
third and fourth columns, at both partition rows (run "Home slice, designed
clock tree"). A single congestion iteration of the global router on a trial
placement with the spread band, on the partition views of run "Sub-bank,
pin-channel straps", left 23,100 overflows. On the earlier top after its
tree it had left 66,540. The two are not the same stage, so this is a rough
guide only.

Global routing does not confirm the count. With 5 congestion iterations,
run "Home slice, reset copies" left 672 overflows, 607 of them on M6, and
every one lies between 200 and 300 um from the south edge, over the third
and fourth columns (x from 450 to 850 um). That is the band where the north
row's pins stand and where both rows' egress buses turn towards the landing
band of the east strip, which takes the bits of all eight partitions in one
band from 98.8 to 414.7 um. The count by cut spreads a bus over the whole
height of the slice, but the buses of the two rows converge on the middle.

The landing registers could instead stand in two halves, the north row's
partitions' in the north half of the strip and the south row's in the south
half, with the 8:1 mux of each bit split into a 4:1 mux in each half and a
2:1 mux beside the output register. Each row's buses would then run straight
east over their own row, 1,944 bits over the fourth column against 3,037 M6
tracks over the row (64%, or 53% and 55% with each row's band and half the
middle channel), and only the 576 merged bits would cross between the
halves, inside the strip on M5 and M7. This is not built yet.

Egress selects and constants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement script gives every net of more than ``design(tree_min_loads)``
loads inside one strip a buffer tree of its own. The loads are halved along
the longer side of their box until a group holds at most
``design(tree_leaf_loads)``. Each group gets a BUFx12f at its centre, and the
buffers are grouped by fours up to the driver.

The trees are for the egress mux selects, which the spread band made 316 um
long. Each of the 14 select nets reaches 560 to 1,137 loads along the strip.
Without the trees, repair_design built them as chains of ten and more
BUFx24, over 1 ns (the worst path of run "Home slice, first detailed
route", -429.6 ps). In run "Home slice, select trees" the trees put 792
buffers on the 14 nets, and the placed worst slack went from -89.8 to
-38.0 ps.

At both levels, repair_tie_fanout gives every constant load a tie cell
beside it. Constant outputs
 used to share one tie cell through buffers along
the whole east edge (2.8 ns of slew on that net).

Top grid
~~~~~~~~

- M1 and M2 rails in the top's rows.
- M5 straps, 0.12 um wide, every 10.8 um in the channels, strips and bands.
- M8 straps, 1.8 um wide, one VDD and one VSS strap every 10.8 um.
- M9 straps, 1.8 um wide, one VDD and one VSS strap every 6.4 um.
- Each partition's supply pins are its own M5 straps. Via stacks through M6
  and M7 join them to the M8 straps, 378 (VDD) and 357 (VSS) a partition
  (grid stage report). Each stack has four rows of cuts, 0.078 um apart.

M6 and M7 carry no straps, so over the partitions they are left to the top's
signals, but every via stack closes the M6 tracks that its pad covers. A
stack of four cut rows leaves a 0.27 um pad. The M8 straps stand twice as
close as on the first grid, so each M5 strap of a partition is fed every
10.8 um and the drop along it stays small.

The first grid's stacks filled the whole width of its 1.6 um M8 straps.
Their 1.6 um tall M6 pads broke the M6 maximum width of 0.64 um (M6.W.2),
and their V6 cuts stood 34 nm apart against 45 (V6.S.1-2-3). This gave 838
and 52,056 errors in the sign-off DRC. Each pad also closed about 25 M6
tracks at every M5 strap. The global router found 1,996 gcells with no M6
capacity left at those stacks, and they accounted for most of the 10,910
overflows that we had put down to a shortage of tracks over the third and
fourth columns (run "Home slice, short via stacks").

M9 joins nothing but M8, so its straps stand as close as the spacing rule
allows. The static drop is checked with ``make ir-partitions``. It spreads
each partition's current (66.4 mW at 0.63 V, 105.4 mA) evenly over the M5
nodes of its supply pins, solves the grid with ngspice, and judges the top's
cells and the partitions' pins against the top's 2% share. The partitions'
own check takes their pins as ideal, so the drop along those pins is the
top's.

On the routed top of run "Home slice, short via stacks" the check reads
1.77% (VDD) and 1.71% (VSS) at the top's cells and 1.32% along the
partitions' pins. A partition's own drop, 0.65% in its sign-off at that
time, adds to the 1.32%, for about 2.0% at the partitions' cells against the
specification's 3%. On the first grid (run "Home slice, select trees") the
check read 4.28% on VDD and 4.02% on VSS, and M9 alone dropped 19 mV of it,
because the 0.84 A of the eight partitions reached the bumps over 1.6 um
straps 21.6 um apart.

Sign-off's static IR check drew each partition's power at one node at the
partition's centre and read a drop of 10% to 20% there, on every final
database that carried the routing copy of the partition abstract. On the
first final database read back with the hand-off abstract (run "Home slice,
hold across the divided clock") it reads 1.18% on VDD and 1.33% on VSS and
passes.
