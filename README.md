# crinoline-ha home slice

crinoline-ha is the directory-based MESI home for one core tile of a 32-core server
processor: 256 KB of last-level cache and its directory, in eight identical 32 KB
sub-bank partitions (`home_subbank`, each with eight 256x128 data SRAMs and two
64x256 tag SRAMs) under the top level `home_slice`, which queues the mesh's request,
response and unblock networks, steers requests, arbitrates egress, fans out
invalidations and holds the AXI4-Lite registers.
It is built on ASAP7 with Yosys and OpenROAD for 800 MHz at SS, 0.63 V, 100 C.

Release 1.0 is commit 710ef53. A `make signoff THREADS=8` in a clone of it,
with a build folder of its own, built both levels to GDS with their hand-off
views and judged them (run "Release 1.0"). In that release the partition
`home_subbank` reads SIGNOFF PASS (also with `signoff run --release`), and the
top level `home_slice` reads SIGNOFF FAIL with 26 groups passing. The slice
as a whole is **not signed off**.

Main has since changed the RTL, which is therefore newer than every top
layout (see the specification, "RTL freeze"):

- a sub-bank's wait buffer replays the oldest waiting request and keeps
  places for cores that it has refused, so waiting requests are no longer
  passed over for good (bench run `waitorder`);
- the AXI4-Lite registers take no enable from an asserted reset, so a core
  reset during a `WAY_MASK` write leaves the old or the written value
  (`make reset-reach`).

The partition's scan and test inputs now have the zero minimum input delay
that the top gives them, and the clock tree drives a far SRAM's clock
through a tap buffer. The partition was built again with all of this at
10 threads (run "Sub-bank, wait order"), and sign-off reads SIGNOFF PASS
with +0.3 ps setup and +4.7 ps hold. A top on that partition has been routed
with no router violation (-50.6 ps setup and -11.6 ps hold before its ECO,
run "Home slice, wait order, to detailed route") but has not been through
its ECO or judged, so the top's figures below are those of release 1.0.

The release's top misses are:

- hold in shift mode at FF, 8.3 ps on one scan input into a partition, which
  the partition's old 30 ps minimum input delay on `scan_in` hid;
- slew on 2,186 pins at SS, at the ends of channel stages that cross a whole
  partition, where no repeater can stand (three attempts, "Home slice, split
  leaves", Channel-stage slew);
- clock slew on 14 pins at TT, one leaf net of the west strip that the tree
  stage did not split;
- static IR drop as the command draws it, with each partition's current at
  one node (a fault of the command); our own `make ir-partitions` stands in
  and passes (1.41% on VDD and 1.68% on VSS against the top's 2% share).

Our own RC-correlation and stage-margin checks fail at both levels. Every
miss is listed with its figure and cause in `signoff/pending`, and the RTL
changes made after freeze are listed with their reasons in the
specification, "RTL freeze".

![Routed home slice](doc/images/home_slice_final.png)

The routed home slice (881.28 x 462.24 um, run "Release 1.0"), without its
M8 and M9 supply straps: eight partitions in two rows of four, the ingress
strip on the west, the egress strip on the east, M6 (east to west) and M7
(north to south) over the partitions.

## Targets and results

Slacks rest on the kit's typical-only SRAM views and are estimates. Each
figure names its run; runs/runs.rst gives their commits and records. Run
"Release 1.0" is that clone's `make signoff` at commit 710ef53, with the RTL
before the changes above. Run "Sub-bank, wait order" is the partition on
the RTL of main.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed (in release 1.0 also with `--release`, which was not run on the new partition) | "Sub-bank, wait order" |
| Partition setup and hold, extracted | met at SS and FF | +0.3 ps setup, +4.7 ps hold | same |
| Partition routing, DRC, LVS | clean | 0 overflows, 0 router violations after the ECO; routing, drc and lvs pass | same |
| Partition slew | 320 ps | no pin over (worst 0.3196 ns) | same |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 groups passed; failed: ir, clocks; open: slack, electrical; `--release`: SIGNOFF FAIL, 26 passed, failed: ir, slack, clocks, electrical | "Release 1.0" |
| Top setup, extracted | met at SS and FF | +17.1 ps at SS, met at every corner in func and shift | same |
| Top hold, extracted | met at SS and FF | met at every corner in func; shift -8.3 ps at FF on one endpoint (`scan_in[18]` to `u_subbank_4/scan_in[2]`) | same |
| Top at global route | met, no overflow | -68.4 ps setup after repair (the egress from `u_subbank_0` through four channel stages), -14.4 ps hold; 552 overflows | same |
| Top routing, DRC, LVS | clean | 0 router violations after 9 iterations, and after the ECO's 6; routing, lvs and drc pass (drc on 837 of the 4,183 windows, as the command samples them) | same |
| Top slew | 320 ps | 2,186 pins over at SS (worst 0.944 ns at `channel_repeater_2901/A`), 1,721 at TT, 1,514 at FF; no capacitance pin over | same |
| Top clock slew | 60 ps at TT | 14 of 10,902 pins over, worst 105.8 ps at `_64626_/CLK` | same |
| Top static IR drop | 2% | sign-off 11.99% (VDD), 10.02% (VSS), the command's fault; `make ir-partitions`: 1.41% (VDD), 1.68% (VSS) at the top's cells, 1.33% along the partitions' pins (pass) | same |
| Read-hit latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| Response throughput, read hits to distinct lines that visit the sub-banks in turn | at least 51.2 GB/s | 51.2 GB/s (also at 8 entries) | bench `+test=workload`, `make bench-workload-8` |
| Request rate | at least 800 per us | 800 per us (also at 8 entries) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 at the top (one more proved equivalent) and 20 of 20 in control on the RTL of main; the survivor (`entry_write` with `lookup_valid` stuck at 1) is equivalent at the ports, because a registered response lookup implies a valid lookup stage | `signoff run --only lock,design,bench,mutants,coverage` at commit cf1347c |
| Coverage | 90% of lines and branches | 100% of 985 lines and 363 branches | same |
| Scan chains | 4 a partition, 4 at the top, 36 port pairs | shift simulation passes through all 36 chains of both levels' final netlists; through the 4 of the new partition's | "Release 1.0", "Sub-bank, wait order" |
| Cells as placed | about 241,000 for the slice | partition 33,587 placed and 44,344 after global-route repair, tap cells included ("Sub-bank, wait order"); top 82,363 placed and 92,792 after global-route repair, tap cells included (release 1.0) | "Sub-bank, wait order", "Release 1.0" |
| Top outline | about 1.9:1, channels at most 12 um | 881.28 x 462.24 um (1.91:1), 10.8 um channels | "Floorplan", Top level |
| SLVT share | at most 32% of cells | 3.49% in the partition, 0.60% at the top | `make vt-share`, "Sub-bank, wait order", "Release 1.0" |
| RC correlation | total capacitance within 5%, 200 worst endpoints within 15 ps | partition -1.03%, 38 of 235 endpoints over 15 ps (largest 58.2 ps); top -2.06%, 125 of 237 over (largest 188.8 ps); no per-layer value found that passes | `make rc-correlation`, "Sub-bank, wait order", "Release 1.0"; "Correlation and margin record" |
| Stage margins | place 62, tree 20, global route 15 ps | partition: placement -90.5 ps, tree -85.5 ps, global route -36.9 ps to the routed result ("Sub-bank, wait order"); top: placement -31.9 ps, tree -31.8 ps, global route +43.5 ps (met at every stage in run "Home slice, hold across the divided clock") | `make stage-margins`, "Release 1.0" |
| Flat timing | met | met in both modes at SS and FF: func +15.6 ps setup at SS, +2.0 ps hold at FF; shift hold +2.0 ps at FF | `make flat-timing`, "Release 1.0" |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, KLayout (GDS stream-out), Verilator, Icarus Verilog, Rumur (Debian package
`rumur`, for `make model` only), ngspice (Debian package `ngspice`, for `make ir-partitions`
only) and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into this
repository. The technology set-up is generated into `build/tech/` at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, mutants and coverage checks, the partition through global placement with the floorplan check, `signoff run --early` on both levels, the partition's scan shift simulation, the four-state check, the reset reach check and the reference model's self-test |
| `make bench` | every testbench run under Verilator |
| `make bench-workload-8` | the workload at eight transaction entries |
| `make bench-wait-8` | the `waitorder` run at eight transaction entries |
| `make xcheck` | four-state Icarus simulation, no unknown control output after reset |
| `make reset-reach` | no asynchronously asserted reset reaches the data or enable of a flop that it does not reset, on the RTL |
| `make model` | the Murphi models (outside CI) |
| `make LEVEL-STAGE` | one level through one stage (`synth`, `scan`, `floorplan`, `grid`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds`) for `home_subbank` or `home_slice` |
| `make scan-shift LEVEL=home_subbank` | scan shift simulation through every chain of a stitched level; with `SCAN_STAGE=final`, of its routed netlist (as `make signoff` runs it) |
| `make bumps` | the top's supply feed points for sign-off, from its power grid |
| `make vt-share`, `stage-margins`, `rc-correlation` (with `LEVEL=`), `flat-timing` | our own checks of what `signoff` does not measure |
| `make ir-partitions` | our own static drop check of the top's grid with each partition's current spread over its supply pins, with the partition's own drop added to it |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/home_slice/` and `build/handoff/home_subbank/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and SDC for each mode (at the `THREADS` of the routed build, since at another count make rebuilds both levels first); `make signoff` writes them too |
| `make signoff` | every level to GDS with its hand-off views, then `signoff` on both and our own checks (about 7 hours at `THREADS=8` from an empty `build/`, outside CI; stage times in the flow document); it fails until every step passes, and each step leaves its log and status in `build/checks/signoff/` |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |

The test command is `make ci`. A trial of `.ci/run` (`make ci THREADS=8`) in a fresh clone with an empty HOME passed all eight steps at commit c3bf7e8 in 13 min 5 s, beside a partition sign-off run and the top's detailed route. `build/` may be a link to a cache folder. Every
stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and our SRAM models |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level set-up and the technology generator |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan, flow library, review, models |
| `runs/` | the run table and the records of decisive runs |
| `tests/cases/` | directed cases from the models |
