Flow library
============

Both levels are built by one Tcl flow library under ``flow/``, driven by make.
The partition ``home_subbank`` is built first, and the top ``home_slice`` reads it
as a macro through its abstract (LEF and one Liberty view a corner) from synthesis
on. Every stage is one tool session started by ``flow/stage.tcl``. It reads the
previous stage's database from ``build/LEVEL/`` and writes its own beside it, with
its log in ``logs/`` and its reports in ``reports/``. Steps shared by both levels
are in the stage scripts and ``flow/common.tcl``, and what belongs to one level is
in ``flow/LEVEL/``. The technology set-up is generated from the installed ASAP7 kit
at build time, and nothing of the kit is copied into the repository.

Stages
------

``make LEVEL-STAGE`` brings a level up to one stage, and every stage target depends
on the one before it. ``home_slice-synth`` also depends on ``home_subbank-abstract``,
so the top always starts from current partition views. A stage marked "level" also
sources the level's file of the same name where there is one.

=========  ========  =========================  ===================================================
Stage      Tool      Scripts in ``flow/``       Writes in ``build/LEVEL/``
=========  ========  =========================  ===================================================
synth      Yosys     ``synth.tcl``              ``synth.v``, LVT cells, clock gates on enables of eight or more flops
scan       OpenROAD  ``scan.tcl``               ``scan.odb``, every flop on its scan twin, clock-gate test enables on ``test_mode``
floorplan  OpenROAD  ``floorplan.tcl``, level   ``floorplan.odb`` with outline, tracks, macros, pins, rows and tap cells
grid       OpenROAD  ``grid.tcl``, level        ``grid.odb`` with the power grid, every macro's supply vias checked
place      OpenROAD  ``place.tcl``, level       ``place.odb``, globally placed, tie cells, repaired and legalized
stitch     OpenROAD  ``stitch.tcl``             ``stitch.odb``, four scan chains a level, ordered by location
cts        OpenROAD  ``cts.tcl``, level         ``cts.odb`` with the clock tree, setup and hold repair, hold into generated clocks (``divided_hold.tcl``)
groute     OpenROAD  ``groute.tcl``             ``groute.odb`` and ``route.guide``, repaired on global-route estimates
route      OpenROAD  ``route.tcl``              ``route.odb`` with fill, ``route_unfilled.odb``
eco        OpenROAD  ``eco.tcl``, level         ``eco.odb``, and ``eco_before.spef`` of ``route.odb`` (``extract.tcl``)
final      OpenROAD  ``finish.tcl``             ``final.odb``, ``final.v``, ``final.def``, ``final.spef``
gds        KLayout   ``gds.py``                 ``final.gds``, the kit's cell layouts (and the partition's) merged
abstract   OpenROAD  ``abstract.tcl``           ``abstract/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``, and ``abstract/LEVEL.lef`` at SS
handoff    OpenROAD  ``handoff.tcl``            ``build/handoff/LEVEL/``, the views for the level above
=========  ========  =========================  ===================================================

The ECO stage swaps cells on paths within its margin to SLVT, repairs on the
extracted wires and routes again only the nets that changed, with the level's bound
on global-route congestion iterations. It then extracts its own route once more and
upsizes the driver of any pin still over a slew or capacitance limit, routing those
nets again, in two rounds at most. At the top the ECO inserts no slew buffers and
leaves every driver at its size, because the pins over the limit are on channel
stages that cross a whole partition: a buffer cannot stand there, and a stronger
driver barely changes a slew that the wire sets. At the top any changed cell makes
the detailed router take up the whole design again: it assigns tracks to every net
from the guides, and its first iteration took 31 minutes at 7 threads, about as
long as on the unrouted top (run "Home slice, hold across the divided clock"). The final stage writes
netlist and DEF before extracting, because extraction drops the router's patches.
The top routes with a copy of the partition abstract that has no M5 obstruction, so
its final stage reads ``final.odb`` back from the DEF with the hand-off abstract.
The abstract runs once a corner (``abstract_ss``, ``_tt``, ``_ff``) on the stage
named by ``ABSTRACT_SOURCE``, ``final`` in make and ``place`` in CI. The hand-off
sessions have no stamp and run on every ``make handoff``. Their files are listed in
"Home slice integration", Hand-off views.

When a stage runs
-----------------

Every stage target is phony. After a good run ``flow/stage.tcl`` writes
``build/LEVEL/STAGE.stamp`` with the tool's version line, the thread count, and the
SHA-256 of ``flow/stage.tcl``, the level's ``setup.tcl``, the generated
``build/tech/asap7.tcl``, the stage's scripts and its inputs. The inputs are the
previous stage's netlist or database, the RTL for synthesis and the functional SDC
from placement on. At the top every stage also takes the partition's LEF and SS
Liberty, and the GDS stage its GDS.

The stamp is built again before each run and compared as text. The stage is
skipped when the two are equal and its output exists. Otherwise the old stamp is
deleted first, so a stage that fails or is stopped always runs again. A stage fails
when its tool exits with an error, when it writes no output, or when its log holds
``[ERROR``, ``ERROR:``, ``FLOW-ERROR`` or an STA warning that an object is not
found or matches nothing.

File times play no part. The generated set-up holds the absolute paths of the kit
and of ``build/tech/lib/``, so another ``FLOW_HOME`` or a moved build folder changes
every stamp. The kit's files are stamped only by those paths, so after a kit update
under the same names the stamps must be deleted.

Thread count
------------

``THREADS`` sets the thread count (8 unless given), and make passes it to every
stage as ``FLOW_THREADS`` over any value in the environment. OpenROAD runs with
``-threads N``. Yosys and KLayout do not use the count, but their stamps hold it too.

We rely on exact repeats only at a fixed thread count. Three partition builds from
the same inputs at 14 threads gave the same figures up to the detailed route (run
"Sub-bank, channel blockages"), and two ECO runs at 5 threads gave the same database (run
"Sub-bank, estimates from extraction"). One set of partition inputs also gave the
same databases at two counts: global route, detailed route and ECO at 5 threads (run
"Sub-bank, ECO slew check") and at 8 threads from a clean checkout (run "Sub-bank,
release candidate") are equal byte for byte. We have not made that comparison at
the top.

A build at another count therefore finds every stamp of the level changed, synthesis
included, and make rebuilds the level from synthesis. A top target rebuilds the
partition first, since the top's synthesis depends on the partition's views. This
holds for ``make handoff`` too, which must run with the ``THREADS`` of the build. A
stage run by hand at another count runs again at the next make. The own checks run
at ``CHECK_THREADS`` (4) and have no stamp.

Level files
-----------

.. list-table::
   :header-rows: 1

   * - File
     - ``home_subbank``
     - ``home_slice``
   * - ``setup.tcl``
     - RTL, SDC, 4 scan chains from bit 0, core side 187.92 um, pin groups, density
       0.62, placed goal -62 ps, tree margins 20 ps setup and 10 ps hold, tracks
       kept free per layer
     - RTL, SDC, partition views, 4 chains from bit 32, strip, band and channel
       widths, pin groups, M8 and M9 straps, density 0.60, goal and tree margins
       as the partition, M4 to M7 for placement estimates, 60 um tree repeaters,
       5 global-route iterations, HB delay cells for hold behind the input port
       buffers, hold from the scan inputs repaired too, leaf span 30 um
   * - ``floorplan.tcl``
     - data SRAMs in four facing pairs on the north edge, tag SRAMs facing at the
       south edge, soft blockages over the SRAM pin channels, pins by group
     - outline, eight partitions in R0 in two rows of four under placement
       blockages, pins by group, east outputs spread evenly
   * - ``grid.tcl``
     - M1 and M2 rails, M3 straps, M5 straps as supply pins, an M5 pair in every
       SRAM pin channel
     - M5 blocked over the partitions, M1 and M2 rails, M5 straps outside them,
       M8 and M9 mesh, M5 to M8 stacks of four cut rows
   * - ``place.tcl``
     - none
     - strip registers by their ports and partition pins, channel repeaters, select
       trees for the egress mux, 320 ps slew limit
   * - ``cts.tcl``
     - none (the tree builder, each SRAM clock pin on a buffer of its own, with a
       tap buffer beside the leaf for an SRAM over 40 um away)
     - designed tree, a trunk along the channels, partition clock pins driven
       their insertion delay early, leaf nets split to 30 um and 32 registers,
       long tree nets repeated, then register groups balanced to each pass's
       latest group
   * - ``eco.tcl``
     - margins 10 ps and 10% slew, HB delay cells, 23 ps hold uncertainty at the
       SRAM clock pins
     - margins 10 ps and 10% slew, HB delay cells, no slew buffering, no
       upsizing
   * - ``margins.tcl``
     - placement 62 ps, tree 20 ps, global route 15 ps (``make stage-margins``)
     - the same as the partition

Technology set-up
-----------------

``make tech`` runs ``flow/tech/asap7.tcl`` ahead of every stage target. It reads
the kit at ``$FLOW_HOME/platforms/asap7`` (``FLOW_HOME`` is ``/opt/orfs/flow``
unless given) and writes ``build/tech/asap7.tcl``, with the Liberty unpacked into
``build/tech/lib/``. From the kit it takes the technology LEF, the LVT and SLVT cell
LEF, GDS and NLDM Liberty at SS, TT and FF, the two SRAM models, ``setRC.tcl``, the
OpenRCX rules, the track definitions and the KLayout files.

The generator only narrows the kit. It fails when a listed cell is not in the kit,
when one of the kit's don't-use patterns is dropped, when a clock or delay cell is
don't-use, when a level routes outside the kit's M2 to M7, or when an estimate
factor lies outside 0.5 to 2. Cell names below leave out ``_ASAP7_75t_L``, and the
don't-use patterns hold in every flavor.

============  ==============================================================================
Use           Cells
============  ==============================================================================
Vt flavors    LVT free, SLVT (``_SL``) at most the specification's 32% of cells, RVT not loaded
Don't-use     the kit's ``*x1p*`` and ``*xp*``, and ``DFFHQx4``, ``DFFLQx4`` (no scan twin)
Synthesis     also ``SDF*``, ``ICG*``, ``DFFL*``, ``DHL*``, ``DLL*`` and every SLVT cell
Scan          ``DFFHQNx1``, ``x2``, ``x3`` swapped to ``SDFHx1``, ``x2``, ``x3``
Clock         ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` (root)
Delay         ``BUFx2`` for the top's tree balance, ``HB1xp67`` to ``HB4xp67`` in hold repair (see below)
Tie           ``TIEHIx1`` (pin H), ``TIELOx1`` (pin L), one for each constant load
Tap           ``TAPCELL``, every 25 um and as end cap
Fill          ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to ``DECAPx10``, SLVT twins beside SLVT cells
============  ==============================================================================

SLVT enters only through repair and the ECO's Vt swaps. Hold repair at the tree and
at global route takes the resizer's own choice of allowed cells. The HB cells fall
under the kit's ``*xp*``. They are allowed for the ECO's hold repair at both levels,
and at the top also for hold repair at the tree and at global route, where chains of
``BUFx2`` on the west inputs crowded the strip past what the router could clear (run
"Home slice, split leaves"). At the top the nets from the input ports to their port
buffers are held during that repair, so that hold delay goes behind the port buffer to
the input register alone and not into the hash logic that shares the port bit.

Repair before routing loads SS and FF in one session, where OpenSTA takes the wrong
corner's latency for ``lite_clk`` up to its gate. Hold from ``clk`` to ``lite_clk``
reads a miss at FF that does not exist, so that session leaves it out. The tree stage
then repairs it in three sessions of one corner each (SS, TT, FF), in which only the
paths from a master to its generated clocks keep their hold check. Hold from
``lite_clk`` to ``clk`` reads too short at SS but is real, about 100 ps on the scan
hops between the two clocks, so the two-corner repair keeps it and gives those paths
more delay than they need.

Where a level sets ``scan_in_hold``, as the top does, hold repair at every stage
also times the scan inputs up to the level's own registers. The functional SDC drops
every path from them, while sign-off times their hold in shift mode.

============  ==========  ==========  =============  =================================
Level         Signal      Clock       Supply up to   Tracks kept free
============  ==========  ==========  =============  =================================
home_subbank  M2 to M5    M4 to M5    M5             M2 30%, M3 to M5 10%
home_slice    M2 to M7    M4 to M7    M9             M2 30%, M3 to M7 10%
============  ==========  ==========  =============  =================================

The kit's ``setRC.tcl`` table goes to the database as it is, where the drop
analysis reads layer resistance and the extraction reads via resistance (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3). M8 and M9 have no resistance
there, which stops the drop analysis, so they take the OpenRCX rules' values (8.4
and 8.9 ohm/um). The wire estimates take a copy for each level, set per timing
scene. Resistance is the kit's times 1.2 on M1 to M7 at both levels. Capacitance is
the kit's in the partition and the kit's times a factor per layer at the top. The
derivation is in "Correlation and margin record", RC derivation.

=====  =========  ==========  ==========  ===================
Layer  R, kit     R, levels   C, kit      C, top (factor)
       (ohm/um)   (ohm/um)    (fF/um)     (fF/um)
=====  =========  ==========  ==========  ===================
M1     70.42      84.50       about 0     about 0
M2     46.23      55.48       0.1845      0.1772 (0.96)
M3     36.33      43.59       0.1540      0.1724 (1.12)
M4     20.31      24.37       0.1894      0.2141 (1.13)
M5     19.30      23.16       0.1716      0.2042 (1.19)
M6     11.86      14.23       0.1761      0.1955 (1.11)
M7     12.53      15.04       0.1470      0.1750 (1.19)
=====  =========  ==========  ==========  ===================

Placement and the tree estimate every wire with the mean of a few layers. The
partition names the ends of its ranges (M2 and M5, and M4 and M5 for clocks), the
top M4 to M7.

Make targets
------------

Each own check ends its log with ``NAME: PASS`` or ``NAME: FAIL`` and the cause,
and a check that cannot run fails. The checks write to ``build/checks/``.

==================================  ============================================================
Target                              Produces
==================================  ============================================================
``make signoff``                    both levels to GDS with their views, ``signoff run`` on each,
                                    the own checks, a log and status a step in ``build/checks/signoff/``
``make handoff``                    ``build/handoff/LEVEL/``, GDS, LEF, Liberty at SS, TT and FF,
                                    netlist, SPEF a corner and SDC a mode
``make rc-correlation LEVEL=...``   capacitance of nets over 20 um and the 200 worst endpoints,
                                    global route against extraction
``make stage-margins LEVEL=...``    worst setup slack moves from placement, tree and global route
                                    to the routed extraction, against ``margins.tcl``
``make flat-timing``                both final netlists with every SPEF, each mode at SS and FF
``make scan-shift LEVEL=...``       shift through every chain of the stitched netlist, or of the
                                    final one with ``SCAN_STAGE=final``
``make vt-share LEVEL=...``         SLVT share of ``final.odb``
``make ir-partitions``              static drop of the top's grid with each partition's current
                                    over its supply pins (ngspice), from sign-off's power figures
``make reset-reach``                no asynchronously asserted reset reaches the data, enable or
                                    clock-gate enable of a flop that it does not reset (RTL)
``make bench``                      every testbench run under Verilator
``make ci``                         the eight landing steps, a log each in ``build/ci/``
==================================  ============================================================

Reset reach
~~~~~~~~~~~

A reset that is asserted asynchronously can fall inside the setup window of a clock
edge. A flop that it does not reset, but whose data or enable depends on it, can
then take a mix of old and new bits, which a two-state simulation never shows.
``make reset-reach`` looks for such flops in the RTL of the whole slice, partitions
included, with the kit cells and SRAM models as black boxes. It takes about 15 s.

The sources are the reset inputs, the output of every kit flop whose clear or preset
is driven (the synchronizers and the output gate), and every net computed from them
without a register. The check follows each source to the data and enable of every
flop, after synthesis has separated synchronous resets and enables, to the enable
of every clock gate and to every SRAM pin. A flop passes only when the source resets
it, that is when its next state is a constant with the source asserted and every
other input unknown. A synchronizer flop is judged in the same way. An SRAM pin
reached by a source fails, and so does every cell that the check does not know, a
latch or a flop with an asynchronous reset of its own among them. Each failure is
one line with the register, the pins and the source.

``RESET_REACH_CASE=tests/cases/NAME.sv`` checks module NAME in place of the slice.
``reset_reach_bad`` fails on its mask register and its gated register, and
``reset_reach_good`` passes.

Stage times
-----------

The times are from the ``make signoff THREADS=8`` of run "Release 1.0", a
clone of main whose build was stopped twice and resumed. They are the stage
runner's "done in N s" lines. The top's grid, placement and tree ran beside
other jobs, and its ECO beside the partition's ``signoff run --release``.

===========  =============  =============
Stage        Partition (s)  Top (s)
===========  =============  =============
synth        29             23
scan         7              10
floorplan    6              12
grid         70             784
place        209            1,119
stitch       6              9
cts          140            635
groute       218            2,003
route        2,433          6,011
eco          841            4,953
final        95             228
gds          11             29
abstract     40, 32, 34     92, 82, 79
Sum          4,171          16,069
===========  =============  =============

The abstract figures are SS, TT and FF. Both ECOs route again over the whole
level, and at the top that takes about as long as the first route (1 h 6 min
of detailed route in run "Release 1.0"). The partition's sign-off run took
13 to 17 minutes and the top's about an hour. Two top sign-off runs must not
share the machine, because each holds about 15 GB in its routing check.
Run times do not repeat as results do.

At 10 threads the layouts of run "Release 1.1" took these times for the
stages that ran in one go (runs "Sub-bank, wait order" and "Home slice,
wait order"): the partition's placement 160 s, tree 148 s, global route
190 s, detailed route 1,190 s, ECO 484 s and final 48 s, and the top's grid
250 s, placement 534 s, tree 368 s, global route 1,583 s, detailed route
3,969 s, ECO 2,273 s (31 min of it the whole-top detailed route) and final
128 s. The top's sign-off in that run took 37 minutes, beside its own checks.

Not measured: the set-up generation alone (it prints no time) and memory,
except for the ECO's detailed route.
