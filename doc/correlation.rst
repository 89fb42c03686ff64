Correlation and margin record
=============================

Every stage before detailed routing times the design on estimated wires.
Placement and the clock tree use one resistance and capacitance per um for
all wires, the mean over a few layers (M4 to M7 at the top,
``design(estimate_layers)``). From global routing on, each wire is estimated
from its global route, with the resistance and capacitance per um of the
layer that the router gave it. Repair at those stages is only as good as the
estimates, so we hold them against the extraction that sign-off uses
(OpenRCX with the kit's ``rcx_patterns.rules``).

The specification's limits apply to a routed partition and to the top. The
total capacitance of nets over 20 um, estimated from the global route, must
be within 5% of the extraction, and the 200 worst endpoint slacks of the two
must agree within 15 ps.

Method
------

``make rc-correlation LEVEL=...`` runs two OpenROAD sessions on one build of
a level.

- The estimate phase reads ``groute.odb``, applies the flow's own set-up
  (``set_parasitic_estimates``), runs ``estimate_parasitics
  -global_routing`` on the routes kept in the database and then reads the
  functional SDC with propagated clocks. It writes the capacitance of every
  net, the setup slack of every endpoint and the cell of every instance.
- The extracted phase reads the routed design as it stands before the ECO
  (``route.odb``, with ``eco_before.spef``, which the ECO stage extracts
  from it) at SS with the same SDC, and compares the two. Nets are judged
  on their routed length, and endpoints on the union of the 200 worst of
  each side. The ECO's result is not used, because the ECO adds and resizes
  cells and its netlist is then no longer that of the global route.

Both sides use the SS libraries, the same derates (5% on cells and nets, 10%
on the SRAMs), the same case analysis (functional mode) and the same
partition view at the top. Extracted coupling capacitance is grounded on
reading the SPEF, and the estimates have none, so both sides time without
crosstalk. The flow's ``final.spef`` is identical to the SPEF that sign-off
extracts for itself, net by net in capacitance and resistance, because the
database carries the kit's cut resistances and sign-off sets the same values
before its extraction.

Two rules keep the endpoint figures comparable. The first version of the
check followed neither and compared unlike things.


- The SDC sets the port budgets against the register nearest the mean clock
  arrival at the moment it is read. The estimate phase therefore reads the
  SDC after the estimates, as the extracted phase reads it after the SPEF.
  Read before the estimates existed, it chose its register on unloaded
  wires.
- The ECO swaps cells to SLVT on the routed database (215 in the partition,
  833 at the top) and keeps the wires, so the extracted side would time
  faster cells than the estimate side. Those swaps alone moved the extracted
  slack of single endpoints by up to 125 ps in the partition and 165 ps at
  the top. The extracted phase therefore takes each swapped cell back to the
  cell of the global route, and fails when the two netlists differ in any
  other way.

The swaps had hidden optimistic estimates. With the first correction alone
the partition read 41 endpoints over the limit, and with both it shows 154.

Given an estimate file that records one instance as ``BUFx4_ASAP7_75t_L``
where ``final.odb`` has ``BUFx2_ASAP7_75t_L``, the check stops with
``rc-correlation: FAIL (final.odb differs from groute.odb in 1
cells (_45825_ is BUFx2_ASAP7_75t_L, was BUFx4_ASAP7_75t_L))``.

Every figure below comes from the routed databases of runs "Sub-bank, channel
blockages" (partition) and "Home slice, clean checkout" (top), both from
``make signoff`` at commit 3f78168. For these runs the extracted phase used
``final.odb`` and ``final.spef``, because their ECO made Vt swaps alone. The
flow was not rerun. The estimate phase was rerun on their ``groute.odb``
with each set-up, against their ``final.spef``, and the per-net figures come
from OpenROAD sessions on the same files.

RC derivation
-------------

We compared the two sides net by net. For each net of the routed database we
summed the routed length per layer and the vias per cut layer, and for each
net of the global route the guide length per layer. The extracted
capacitance and resistance of each net were then fitted by least squares
against its routed length per layer (and its via counts for resistance).

.. list-table:: Resistance per layer (ohm/um)
   :header-rows: 1

   * - Layer
     - Kit (``setRC.tcl``)
     - Extraction rules (``RESOVER``)
     - Fitted to extraction, top
     - Set-up, both levels
   * - M1
     - 70.42
     - 31.29
     - no routed M1
     - 84.50
   * - M2
     - 46.23
     - 29.71
     - 29.71
     - 55.48
   * - M3
     - 36.33
     - 31.29
     - 31.28
     - 43.59
   * - M4
     - 20.31
     - 18.04
     - 18.03
     - 24.37
   * - M5
     - 19.30
     - 18.99
     - 18.99
     - 23.16
   * - M6
     - 11.86
     - 11.88
     - 11.88
     - 14.23
   * - M7
     - 12.53
     - 12.51
     - 12.51
     - 15.04

.. list-table:: Capacitance per layer (fF/um)
   :header-rows: 1

   * - Layer
     - Kit
     - Fitted, partition
     - Fitted, top
     - Set-up, partition
     - Set-up, top
   * - M2
     - 0.1845
     - 0.1625
     - 0.1786
     - 0.1845
     - 0.1772
   * - M3
     - 0.1540
     - 0.1657
     - 0.1729
     - 0.1540
     - 0.1724
   * - M4
     - 0.1894
     - 0.1991
     - 0.2152
     - 0.1894
     - 0.2141
   * - M5
     - 0.1716
     - 0.1769
     - 0.2056
     - 0.1716
     - 0.2042
   * - M6
     - 0.1761
     - not used
     - 0.1975
     - 0.1761
     - 0.1955
   * - M7
     - 0.1470
     - not used
     - 0.1759
     - 0.1470
     - 0.1750

The capacitance fits in the table are over nets longer than 5 um, with
routed lengths. The fit behind the set-up uses guide lengths over nets
longer than 20 um and is scaled so that the total matches. For the top it
gives the generator's factors on the kit values, which are 0.96 on M2, 1.12
on M3, 1.13 on M4, 1.19 on M5, 1.11 on M6 and 1.19 on M7. Fitted on two
random halves of the top's nets, the factors agree within 0.01, and each
half predicts the other's total within 0.1%.

Capacitance
~~~~~~~~~~~

The top scales the kit capacitance by the factors above, and the partition
keeps the kit values. The extracted capacitance per um depends on the
neighbours of a wire. About 63% of the partition's extracted wire
capacitance and 73% of the top's is coupling. A wire alone in its region
extracts near 0.10 fF/um (``net5793`` in the partition, 103 um on M2 and
M3) and one inside a bus near 0.21 fF/um (``channel_net_2171`` at the top).

- The top routes its buses densely on every layer, so its averages lie 11%
  to 19% above the kit values on M3 to M7.
- In the partition the averages lie within 10% of the kit values, and the
  two halves of its nets disagree on the factors. The kit values already
  give -0.84% of wire capacitance in total.

Resistance and vias
~~~~~~~~~~~~~~~~~~~

OpenRCX takes a constant resistance per layer from the rules, and the fit
reproduces it within 0.1 ohm/um. The kit values are higher on M2 (by 56%)
and M3 (16%) and equal from M5 up. The kit table is itself a fit of
estimates to extraction, and its excess on the pin layers stands for what a
global route does not carry. We found two effects of this kind.

- Pin access. The detailed router reaches nearly every pin through an M1 to
  M3 via stack. The estimates hold 224,533 vias against 406,867 routed in
  the partition, and 527,279 against 776,847 at the top.
- The extraction's segment model. OpenRCX puts the whole capacitance of an
  RC segment on its node away from the driver and does not split a straight
  wire. A 200 um M6 run is therefore one resistor of about 2.4 kOhm with
  some 40 fF at its far end, and its own delay is R times C rather than half
  of that. Segments over 500 ohm hold 69% of the top's extracted wire
  resistance and 31% of the partition's. For the 14,473 loads at the top
  whose extracted Elmore delay exceeds 50 ps, the extracted delay is 1.38
  times an estimate with the rules' resistance and the fitted capacitance
  (median), and 0.99 times when each segment's capacitance is split between
  its two ends.

Neither effect is modelled in the global route. Instead, the kit resistance
is scaled on every estimated layer so that the sum of the Elmore delays to
every load of the nets over 20 um matches the extraction. That sum is 1.225
times the estimate in the partition (kit values) and 1.197 at the top (kit
resistance, fitted capacitance), so both levels take 1.2. The rules'
resistance with the fitted capacitance is not used. Scaled by factors from
1.0 to 2.0, it left more endpoints apart at every factor (131 at best in the
partition and 199 at the top, against 106 and 191 below).

The cut resistances stay at the kit's values. The fit puts V1 to V3 at 17.4
to 17.8 ohm (kit 17.2), V4 and V5 at 12.2 (11.8) and V6 at 8.6 (8.2). The
extraction reads them from the database and sign-off sets the same values,
so a change would only separate the flow's extraction from sign-off.

Layer assignment
~~~~~~~~~~~~~~~~

The global router's layers match the detailed router's. Over the nets longer
than 20 um, 0.7% of the top's length and 3.9% of the partition's lie on
another layer in the guides than in the routed wires (median per net 0.4%
and 1.5%). Only 177 nets at the top and 312 in the partition have more than
a fifth of their length on another layer.

.. list-table:: Length on each layer, nets over 20 um (um)
   :header-rows: 1

   * - Layer
     - Partition guides
     - Partition routed
     - Top guides
     - Top routed
   * - M2
     - 51,999
     - 47,337
     - 265,443
     - 266,309
   * - M3
     - 104,823
     - 106,050
     - 432,077
     - 437,207
   * - M4
     - 94,874
     - 101,283
     - 307,167
     - 310,639
   * - M5
     - 39,481
     - 42,190
     - 311,355
     - 310,528
   * - M6
     - not used
     - not used
     - 1,966,737
     - 1,964,934
   * - M7
     - not used
     - not used
     - 410,361
     - 404,667

Set-up
~~~~~~

The generator (``flow/tech/asap7.tcl``) keeps the kit's table as
``tech(layer_rc)`` and writes ``tech(estimate_rc,LEVEL)`` from it with the
factors above. ``set_parasitic_estimates`` first applies the kit's table
without a corner, which writes it to the database, where the drop analysis
reads layer resistance and the extraction reads cut resistance. It then
applies the level's values to every scene with ``-corner``, which changes
the estimates alone, and sets the placement wire values per scene from
them.

RC correlation
--------------

.. list-table:: ``make rc-correlation`` on runs "Sub-bank, channel blockages" and "Home slice, clean checkout"
   :header-rows: 1

   * - Level and set-up
     - Total capacitance
     - Endpoints over 15 ps
     - Largest (ps)
     - Estimated minus extracted, median (10th to 90th percentile, ps)
     - WNS estimated, extracted (ps)
   * - Partition, kit, check as it was
     - -0.55%
     - 129 of 241
     - 98.0
     - -15.4 (-29.8 to -11.6)
     - -63.2, -30.4
   * - Partition, kit, check fixed
     - -0.54%
     - 154 of 316
     - 81.8
     - +7.7 (-3.0 to +58.6)
     - -44.0, -38.4
   * - Partition, new set-up
     - -0.54%
     - 106 of 255
     - 43.2
     - +3.0 (-22.3 to +19.6)
     - -53.3, -38.4
   * - Top, kit, check as it was
     - -9.81%
     - 203 of 242
     - 324.6
     - -23.8 (-93.8 to +231.3)
     - -122.7, -225.9
   * - Top, kit, check fixed
     - -9.81%
     - 227 of 257
     - 289.3
     - +38.7 (-68.2 to +273.3)
     - -122.7, -279.5
   * - Top, new set-up
     - -0.24%
     - 191 of 236
     - 316.2
     - -3.9 (-61.0 to +120.4)
     - -202.5, -279.5

The extracted slack of the fixed check is that of the global route's cells,
so the top reads -279.5 ps, as the flow's ``eco_before`` report does, rather
than the -225.9 ps after the ECO's swaps.

Both levels now meet the capacitance target. The estimate's mean error over
the compared endpoints is -0.2 ps in the partition and -1.0 ps at the top
(+20.5 and +59.6 ps with the kit's values), and the partition's largest
difference halves. The endpoint target is still missed at both levels.

The first top run built with the new set-up from placement on (run "Home
slice, deciding registers together") reads -2.11% total capacitance and 227
of 272 endpoints over 15 ps, the largest 233.8 ps at
``u_subbank_3/rsp_in_data[59]`` (88.0 ps estimated, 321.9 ps extracted).
Worst setup is -21.2 ps estimated and -0.1 ps extracted, so on this run the
global-route estimate of the long top-level nets is slow rather than fast.

Remaining differences
~~~~~~~~~~~~~~~~~~~~~

We split each compared endpoint's difference into the launch clock, the data
path and the capture clock, from the same endpoints timed on both sides.

.. list-table:: Mean difference at the top, estimated minus extracted (ps)
   :header-rows: 1

   * - Set-up
     - Launch clock latency
     - Data path
     - Capture clock latency
     - Slack
   * - Kit, check fixed
     - -40.4
     - -78.3
     - -57.2
     - +59.6
   * - New set-up
     - +42.4
     - +5.0
     - +40.4
     - -1.0

The spread comes from three effects that a value per layer cannot follow.

- Neighbours. The extracted capacitance of single nets ranges from 0.10 to
  0.21 fF/um on the same layers. With the new set-up the per-net error over
  nets longer than 20 um runs from -20.8% to +45.2% at the top (5th to 95th
  percentile) and from -19.6% to +31.8% in the partition. The worst top
  endpoint (``_43712_/D``, 316 ps pessimistic) crosses three long nets that
  extract 9% to 36% below their estimate, among them ``net20082``, 287 um
  with 200 um on M6, at 0.12 fF/um.
- Segment length. The extraction's penalty grows with the square of each
  straight run, and a single factor on resistance can only match its
  average.
- The clock trunk. The top's trunk nets (``clock_centre_net8351`` is 624 um,
  with straight runs of up to about 190 um) carry both effects, and the
  estimate's error on one branch against another shows up as skew. At the
  registers behind the east clock stops (``_44265_`` to ``_44295_``) the
  capture clock is now 83 ps later in the estimate than in the extraction,
  which makes those endpoints 120 to 135 ps optimistic.

The partition's largest differences are the paths from ``unb_in_data`` to
their registers, up to 43 ps pessimistic, because those port nets run alone
and extract near 0.10 fF/um.

Hold, the FF corner and shift mode were not checked. The factors are fitted
on the same two runs on which they are judged, and the flow has not been
rerun with them, so their effect on placement, the clock tree and repair is
still open. We did not check whether the top's extraction sees the
partitions' own wires under M6.

Per-layer fits on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run "Home slice, deciding registers together" we timed all 272 compared
endpoints on both sides, computed the Elmore delay to every load of the
36,144 nets over 20 um from both parasitic networks, and tried seven other
estimate set-ups, each judged as the check judges. The global route puts
only 1.1% of that length on another layer than the detailed route.

- Long M2 and M3 nets (repeater chains of 150 to 250 um) are estimated
  slow. Their estimated resistance is 1.71 times the extracted one (median
  of 896 single-load nets over 100 um), and they carry the largest
  differences (``u_subbank_3/rsp_in_data[59]``, ``way_mask``).
- Long M6 and M7 nets are estimated fast. The extraction puts a long
  segment's coupling capacitance on the node away from the driver (99% of
  it on segments over 200 ohm), so its delay is about 0.7 R C against the
  estimate's 0.52 R C. Bus nets over the partitions also extract 1.24 to
  1.41 times the estimated capacitance.
- Short nets with many loads behind BUFx24 chains have 2.3 times the vias
  in the detailed route (133 against 57 on ``net10917``), and are
  estimated fast.

.. list-table:: Endpoint correlation at the top with other estimate set-ups
   :header-rows: 1

   * - Set-up
     - Total capacitance
     - Endpoints over 15 ps
   * - kit resistance x1.2, fitted capacitance (the flow's)
     - -2.11%
     - 227 of 272
   * - kit resistance x1.0, x1.4, x1.6
     - -2.11%
     - 201 of 270, 216 of 280, 261 of 298
   * - resistance fitted to the Elmore delays (M2 39.7, M3 37.5, M4 24.5,
       M5 23.5, M6 17.0, M7 13.7 ohm/um)
     - -2.11%
     - 236 of 271
   * - the same, vias scaled by the routed count
     - -2.11%
     - 217 of 270
   * - the same, M6 and M7 at 20.2 and 21.3 ohm/um
     - -2.11%
     - 186 of 265
   * - fitted resistance and capacitance (M7 0.199 fF/um)
     - -0.63%
     - 216 of 267

No per-layer value brings the endpoints within 15 ps. The groups pull in
opposite directions: a lower M2 and M3 resistance that fixes the repeater
chains makes the BUFx24 group worse (+77 to +180 ps), and raising the
M6 and M7 capacitance enough for the bus nets would add about 143 pF, 14.6%
of the total (arithmetic on the global-route lengths, not run). All fits
use the run on which they are judged. Hold, the FF corner, shift mode and
the partition were not examined in this way.

Placement estimate at the top
-----------------------------

Placement and the clock tree estimate every wire of the top with the mean of
M6 and M7. The table gives the routed nets of run "Home slice, clean
checkout" by length, with the new set-up's values.

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - M6 and M7 share of length
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - Extracted capacitance (fF/um)
   * - 20 to 50 um
     - 4,081
     - 6%
     - 39.7
     - 0.183
     - 0.183
   * - 50 to 100 um
     - 3,391
     - 22%
     - 31.4
     - 0.188
     - 0.195
   * - 100 to 200 um
     - 4,525
     - 38%
     - 29.9
     - 0.190
     - 0.185
   * - over 200 um
     - 10,506
     - 79%
     - 18.6
     - 0.195
     - 0.196

The top therefore estimates from M4 to M7. The mean of M6 and M7 gives
14.6 ohm/um and 0.187 fF/um, and the mean of M4 to M7 gives 19.2 ohm/um and
0.199 fF/um. Even the nets over 200 um run a fifth of their length on M2 to
M5, where the resistance per um is 1.6 to 3.9 times that of M6. On those
nets M6 and M7 alone estimate the resistance 22% low, and M4 to M7 estimate
it 3% high. Run "Home slice, deciding registers together" is the first
routed run with it: placement read +4.4 ps and the routed design -0.1 ps
before the ECO.

Note that ``set_wire_rc -layers`` averages the layers it is given and no
others. The partition passes the two ends of its range (``{M2 M5}``), so its
placement estimate uses M2 for every horizontal wire and M5 for every
vertical one. Over its routed nets, M2 and M4 together give 36.5 ohm/um
horizontally against 55.5 for M2 alone, and M3 and M5 give 39.0 vertically
against 23.2 for M5 alone.

Stage margins
-------------

Each stage's worst setup slack is held against the routed design as
extracted before the ECO (``make stage-margins``), because the ECO's repair
is no error of an earlier estimate. The written margins follow from the flow
settings:

- placement, 62 ps (the placed goal)
- the clock tree, 20 ps (the setup margin of its repair)
- global route, 15 ps (the endpoint limit of the correlation)

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - Global route
     - Routed, before the ECO
     - Moves (place, tree, global route)
   * - "Sub-bank, estimates from extraction"
     - +10.7
     - -0.9
     - -42.2
     - -57.2
     - -67.9, -56.3, -15.0
   * - "Home slice, deciding registers together"
     - +4.4
     - +19.2
     - -21.2
     - -0.1
     - -4.5, -19.3, +21.1
   * - "Home slice, hold across the divided clock"
     - +2.8
     - +13.0
     - -9.8
     - -5.9
     - -8.7, -18.9, +3.9
   * - "Home slice, lite_clk balanced"
     - +2.8
     - +16.1
     - -75.5
     - -20.1
     - -22.9, -36.2, +55.4
   * - "Release 1.0"
     - +7.0
     - +6.9
     - -68.4
     - -24.9
     - -31.9, -31.8, +43.5
   * - "Sub-bank, wait order"
     - -0.0
     - -5.0
     - -53.6
     - -90.5
     - -90.5, -85.5, -36.9
   * - "Home slice, wait order"
     - +0.5
     - +20.1
     - -57.7
     - -50.6
     - -51.1, -70.7, +7.1

The partition misses at placement and after the tree. Its routed worst path
is one AO21x1 that drives 27.8 fF of wire at 360 ps of slew into
``_42360_``, a net that global-route repair did not see as long. The ECO
repairs it on the extracted wires (sign-off +15.2 ps after the ECO). The
margins were not raised to make the check pass.

The top meets its placement and tree margins and misses at global route in
the other direction. There the worst path is the core reset from the
synchronizer in the north band to ``u_subbank_0/rst_n``, through 20 buffers,
whose estimate is 21.1 ps slower than its extraction. The same estimate
error on the long top-level nets fails the top's endpoint correlation
(227 of 272 endpoints over 15 ps, total capacitance -2.11%).

On run "Home slice, hold across the divided clock" the top meets all three
margins. Its global-route repair ended at -9.8 ps on a clock gate enable,
3.9 ps below the routed figure. The endpoint correlation still fails there,
with 103 of 246 endpoints over 15 ps and -1.96% total capacitance; the
largest difference is 171.9 ps at ``u_subbank_4/req_out_credit`` (28.1 ps
estimated, 200.0 ps extracted).

Run "Home slice, lite_clk balanced" starts from the same placement and misses
the tree and global-route margins. Its global-route repair ended at -75.5 ps
on the egress from ``u_subbank_0`` through four channel stages, one of which
the incremental route estimated at 330 ps. The routed worst path is a clock
gate enable at -20.1 ps, and the egress path's endpoint ``_63279_/D`` is
not among the five that sign-off fails. That path has read from -9.8 ps to -108.2 ps at global
route across runs with small changes before it, so the top's global-route
figure depends more on how the global router takes a few long nets than on
the estimate per um. The endpoint correlation reads 89 of 227 endpoints over
15 ps and -2.15% total capacitance, the largest difference 287.4 ps at
``u_subbank_3/rsp_in_data[79]`` (44.6 ps estimated, 332.0 ps extracted).

Run "Release 1.0" has a placement of its own, made in a fresh clone with the
same scripts. It meets the placement margin and misses the tree and
global-route margins, as run "Home slice, lite_clk balanced" did. Its
global-route repair ended at -68.4 ps on ``_63277_/D``, again on the egress
through the channel stages, and the routed worst path is ``_57005_/D`` at
-24.9 ps. The endpoint correlation reads 125 of 237 endpoints over 15 ps and
-2.06% total capacitance. The largest difference is 188.8 ps at
``u_subbank_7/way_mask[4]`` (62.8 ps estimated, 251.6 ps extracted).

Runs "Sub-bank, wait order" and "Home slice, wait order" are the two levels
of run "Release 1.1", laid out again on the RTL after release 1.0. The
partition misses all three margins. Its routed worst path is one AO21x1 that
drives 32.3 fF of wire, which global-route repair again saw short, and the
ECO repairs it on the extracted wires (sign-off +0.3 ps). The endpoint
correlation reads 38 of 235 endpoints over 15 ps and -1.03% total
capacitance, the largest difference 58.2 ps at ``_45094_/D``.

The top meets the placement and global-route margins and misses the tree
margin. Its tree stage ended at +20.1 ps and its global-route repair at
-57.7 ps, again on the egress from ``u_subbank_0`` through the channel
stages, so the move from the tree (-70.7 ps) is the global router's share
once more. The endpoint correlation reads 113 of 228 endpoints over 15 ps and
-1.82% total capacitance, the largest difference 217.8 ps at
``u_subbank_3/rsp_in_data[68]`` (35.1 ps estimated, 252.9 ps extracted).
