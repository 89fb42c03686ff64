# crinoline-ha home slice

crinoline-ha is the directory-based MESI home for one core tile of a 32-core server
processor: 256 KB of last-level cache and its directory, in eight identical 32 KB
sub-bank partitions (`home_subbank`, each with eight 256x128 data SRAMs and two
64x256 tag SRAMs) under the top level `home_slice`, which queues the mesh's request,
response and unblock networks, steers requests, arbitrates egress, fans out
invalidations and holds the AXI4-Lite registers.
It is built on ASAP7 with Yosys and OpenROAD for 800 MHz at SS, 0.63 V, 100 C.

The partition `home_subbank` is signed off: sign-off reads SIGNOFF PASS
with +15.7 ps setup and +6.4 ps hold (run "Sub-bank, ECO slew check",
routed at commit 890c5bd, ECO at commit 5d95150). A clean checkout of commit
10ea723 at 8 threads rebuilt the same databases byte for byte and read SIGNOFF
PASS again (run "Sub-bank, release candidate"). The slice as a whole is
**not signed off**: the top level `home_slice` has not yet passed, and our
own RC-correlation and stage-margin checks fail at both levels. The top's
newest build is run "Home slice, lite_clk balanced". Its detailed router
ended clean, and sign-off of the routed top without an ECO (run with
`--only`, without drc) passes routing, lvs, clocks, macros, IR drop and
crossings, and hold at SS and TT. It fails setup by 20.1 ps at SS and hold
by 11.8 ps at FF on partition inputs, both of which the ECO repairs on the
flow's extraction, and 2,248 pins read over the 320 ps slew limit. That
run's ECO was stopped before its detailed route, which takes up the whole
top. The slew misses sit on channel stages that cross a whole partition,
where no repeater can stand, and three attempts have not met them ("Home
slice, split leaves", Channel-stage slew). Every miss is listed in
`signoff/pending`, and the RTL changes made after freeze are listed with
their reasons in the specification, "RTL freeze".

![Routed home slice](doc/images/home_slice_final.png)

The routed home slice (881.28 x 462.24 um, run "Home slice, lite_clk
balanced", before its ECO), without its M8 and M9 supply straps: eight
partitions in two rows of four, the ingress strip on the west, the egress strip
on the east, M6 (east to west) and M7 (north to south) over the partitions.

## Targets and results

Slacks rest on the kit's typical-only SRAM views and are estimates. Each
figure names its run; runs/runs.rst gives their commits and records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup and hold, extracted | met at SS and FF | +15.7 ps setup, +6.4 ps hold | "Sub-bank, ECO slew check" (route of commit 890c5bd, ECO of 5d95150) |
| Partition routing, DRC, LVS | clean | 0 overflows, 0 router violations; routing, drc and lvs pass | same |
| Partition slew | 320 ps | no pin over | same |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, again from a clean checkout at 8 threads with equal databases | same; "Sub-bank, release candidate" (commit 10ea723) |
| Top setup and hold, extracted | met at SS and FF | after the ECO's first route: +11.2 ps setup at SS; hold -41.6 ps at SS (14 endpoints), -12.2 ps at TT, -6.0 ps at FF (1 endpoint) in func and shift; shift hold from `scan_in` met | "Home slice, split leaves" (RTL of commit 85170b4, flow of 10ea723, ECO of 2018b4e) |
| Top setup and hold, routed without an ECO | met at SS and FF | -20.1 ps setup at SS (5 endpoints, four of them clock-gate enables); hold met at SS and TT in both modes, -11.8 ps at FF (13 endpoints, partition inputs judged on their views); the ECO's Vt swaps read +13.2 ps setup on the flow's extraction, not routed | "Home slice, lite_clk balanced" (RTL of commit 85170b4, flow of 1cb55f5, ECO of 58bfc64) |
| Top setup and hold, routed clean | met at SS and FF | without the ECO: -0.1 ps setup at SS (1 endpoint); hold -33.9 ps at SS, -21.3 ps at FF (42 endpoints) in func, -75.3 ps at SS in shift from `scan_in[35]` | "Home slice, deciding registers together" (RTL and placement of commits 48d3dab and a7ef26b, final at 3e304ea) |
| Top at global route | met, no overflow | -75.5 ps setup (the egress from `u_subbank_0` through four channel stages), +1.8 ps hold; 791 overflows | "Home slice, lite_clk balanced" |
| Top routing, DRC, LVS | clean | 0 router violations after 7 iterations; routing and lvs pass; drc not judged on this run (stopped after 194 of 837 windows) | "Home slice, deciding registers together" |
| | | 0 router violations after 10 iterations; routing and lvs pass; drc not run | "Home slice, lite_clk balanced" |
| Top slew | 320 ps | 2,248 pins over at SS without an ECO (worst 1.07 ns at `channel_repeater_2917/A`), one pin over its capacitance limit at TT and FF by 0.9 fF; 2,193 slew pins after an ECO's first route | "Home slice, lite_clk balanced"; "Home slice, split leaves" |
| Top clock slew | 60 ps at TT | no pin over; 6 in run "Home slice, split leaves" and 175 before the leaf split | "Home slice, lite_clk balanced"; "Home slice, hold across the divided clock" |
| Top static IR drop | 2% | sign-off: 1.26% (VDD), 1.33% (VSS) on a final database that carries the hand-off partition abstract; `make ir-partitions`: 1.47% (VDD), 1.76% (VSS) at the top's cells and 1.33% along the partitions' pins | "Home slice, lite_clk balanced"; "Home slice, deciding registers together" |
| Read-hit latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| Response throughput | at least 51.2 GB/s | 51.2 GB/s (also at 8 entries) | bench `+test=workload`, `make bench-workload-8` |
| Request rate | at least 800 per us | 800 per us (also at 8 entries) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 in control at both levels, each level's one survivor equivalent at the ports; a second draw (`--seed 2`) gives 30 of 30 and 19 of 20 at the top, 29 of 30 and 18 of 20 in the partition, every survivor equivalent; the top's default draw again 29 of 30 and 20 of 20 on the RTL of commit 85170b4 | "Mutants, a second draw", commit b174d2c |
| Coverage | 90% of lines and branches | 100% at both levels | same |
| Scan chains | 4 a partition, 4 at the top, 36 port pairs | shift simulation passes through all 36 chains of both levels' final netlists | "Home slice, lite_clk balanced"; the partition's 4 on "Sub-bank, ECO slew check" |
| Cells as placed | about 241,000 for the slice | partition 27,122 placed and 38,375 in its signed-off final, besides 4,996 tap cells; top 61,640 placed (13,709 channel repeaters) and 76,118 after global-route repair, besides 20,809 tap cells; the slice 278,616 placed and 383,118 in the final databases | "Sub-bank, estimates from extraction", "Sub-bank, ECO slew check", "Home slice, deciding registers together" |
| Top outline | about 1.9:1, channels at most 12 um | 881.28 x 462.24 um (1.91:1), 10.8 um channels | "Floorplan", Top level |
| SLVT share | at most 32% of cells | 3.95% in the partition, 0.43% at the top | `make vt-share`, "Sub-bank, ECO slew check", "Home slice, lite_clk balanced" |
| RC correlation | total capacitance within 5%, 200 worst endpoints within 15 ps | partition -0.20%, 50 of 272 endpoints over 15 ps (largest 34.7 ps); top -2.15%, 89 of 227 over (largest 287.4 ps); no per-layer value found that passes | `make rc-correlation`; "Sub-bank, estimates from extraction", "Home slice, lite_clk balanced"; "Correlation and margin record" |
| Stage margins | place 62, tree 20, global route 15 ps | partition: placement -67.9 ps, tree -56.3 ps, global route -15.0 ps to the routed result; top: placement -22.9 ps, tree -36.2 ps, global route +55.4 ps (met at every stage on the same placement in run "Home slice, hold across the divided clock") | `make stage-margins`; "Sub-bank, estimates from extraction", "Home slice, lite_clk balanced" |
| Flat timing | met | func: -20.4 ps setup at SS and -18.0 ps hold at FF, both behind partition inputs; shift hold -46.0 ps at SS and -26.9 ps at FF on one scan hop into `lite_clk`, which sign-off reads at +46.4 ps (the check's own weakness, see `signoff/pending`) | `make flat-timing`, "Home slice, lite_clk balanced" without an ECO, with "Sub-bank, ECO slew check" |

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
| `make ci` | the landing checks: sign-off's lock, design, bench, mutants and coverage checks, the partition through global placement with the floorplan check, `signoff run --early` on both levels, the partition's scan shift simulation, the four-state check and the reference model's self-test |
| `make bench` | every testbench run under Verilator |
| `make bench-workload-8` | the workload at eight transaction entries |
| `make xcheck` | four-state Icarus simulation, no unknown control output after reset |
| `make model` | the Murphi models (outside CI) |
| `make LEVEL-STAGE` | one level through one stage (`synth`, `scan`, `floorplan`, `grid`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds`) for `home_subbank` or `home_slice` |
| `make scan-shift LEVEL=home_subbank` | scan shift simulation through every chain of a stitched level; with `SCAN_STAGE=final`, of its routed netlist (as `make signoff` runs it) |
| `make bumps` | the top's supply feed points for sign-off, from its power grid |
| `make vt-share`, `stage-margins`, `rc-correlation` (with `LEVEL=`), `flat-timing` | our own checks of what `signoff` does not measure |
| `make ir-partitions` | our own static drop check of the top's grid with each partition's current spread over its supply pins, with the partition's own drop added to it |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/home_slice/` and `build/handoff/home_subbank/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and SDC for each mode (at the `THREADS` of the routed build, since at another count make rebuilds both levels first); `make signoff` writes them too |
| `make signoff` | every level to GDS, then `signoff` on both and our own checks (3 h 56 min at `THREADS=14`, outside CI); it fails until every step passes, and each step leaves its log and status in `build/checks/signoff/` |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |

The test command is `make ci`. A trial of `.ci/run` (`make ci THREADS=8`) in a fresh clone with an empty HOME passed all seven steps at commit 41967ed in about 22 minutes, beside a detailed route of the top at 8 threads (15 min 52 s alone at commit 9d88a18). `build/` may be a link to a cache folder. Every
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
