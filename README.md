# crinoline-ha home slice

crinoline-ha is the directory-based MESI home for one core tile of a 32-core server
processor: 256 KB of last-level cache and its directory, in eight identical 32 KB
sub-bank partitions (`home_subbank`, each with eight 256x128 data SRAMs and two
64x256 tag SRAMs) under the top level `home_slice`, which queues the mesh's request,
response and unblock networks, steers requests, arbitrates egress, fans out
invalidations and holds the AXI4-Lite registers.
It is built on ASAP7 with Yosys and OpenROAD for 800 MHz at SS, 0.63 V, 100 C.

The design is **not signed off**. The partition has been routed once with no
router violation but is not yet extracted, streamed out or judged by
`signoff`, and it misses setup by 330 ps on global-route estimates. The top
level is placed only and misses timing by about 2 ns. Every miss is listed in
`signoff/pending`.

![Sub-bank partition after global placement](doc/images/home_subbank_place.png)

The sub-bank partition after global placement (194.4 um square): the eight data
SRAMs in facing pairs along the north edge, the tag SRAMs at the south edge, the
power grid over the logic band.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Placed slack, partition | no worse than -62 ps | +20.2 ps (SS, 5% OCV, before repair) | runs, "Sub-bank placement, gated synthesis" |
| Partition slack after the clock tree | met | +4.1 ps setup (SS), -30.9 ps hold (FF) | runs, "Sub-bank route, first run" |
| Partition slack at global route | met | -330.5 ps setup, -53.4 ps hold | same |
| Partition routing | no overflow, no violation | 34 overflows beside the west pins; 0 violations after detailed route | same |
| Placed slack, top | no worse than -62 ps | -5,182 ps (-2,240 ps without the scan pass-through) | runs, "Home slice placement, strips held" |
| Read-hit latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| Response throughput | at least 51.2 GB/s | 51.2 GB/s (also at 8 entries) | bench `+test=workload`, `make bench-workload-8` |
| Request rate | at least 800 per us | 800 per us (also at 8 entries) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 | `signoff run --only mutants` on commit 260dbb9 |
| Coverage | 90% of lines and branches | 100% (909 lines, 331 branches) | `signoff run --only coverage` on commit 260dbb9 |
| Scan chains | 4 a partition, 4 at the top, 36 port pairs | partition stitched, 4 chains of 1,658 or 1,659 flops, shift simulation passes | `make scan-shift LEVEL=home_subbank` |
| Partition cells | about 28,000 | 24,801 synthesized, 41,801 instances after the tree | runs, "Sub-bank route, first run" |
| Top cells (own logic) | about 17,000 | 23,419 synthesized | runs, "Home slice placement, first run" |
| Partition utilization | 53% at floorplan | 52.3% | runs, "Sub-bank placement, gated synthesis" |
| Top outline | about 1.9:1, channels at most 12 um | 889.9 x 466.6 um (1.91:1), 10.8 um channels | "Floorplan", Top level |
| SLVT share | at most 32% of cells | not measured on a routed level yet | |
| Static IR drop | 1% partition, 2% top | not run | |
| RC correlation, stage margins, flat timing | within 5% and 15 ps; written margins | not run: no extracted level yet | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, mutants and coverage pass; the rest not run | |

All twelve bench runs pass in `signoff run signoff/home_slice.toml --only
lock,design,bench`, which reports `bench_rsp_gbps=51.2 bench_req_mps=800
bench_hit_latency_cycles=9`. Slacks rest on the kit's typical-only SRAM views and
are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, KLayout (GDS stream-out), Verilator, Icarus Verilog, Rumur (Debian package
`rumur`, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts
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
| `make scan-shift LEVEL=home_subbank` | scan shift simulation through every chain of a stitched level |
| `make bumps` | the top's supply feed points for sign-off, from its power grid |
| `make vt-share`, `stage-margins`, `rc-correlation` (with `LEVEL=`), `flat-timing` | our own checks of what `signoff` does not measure; not yet run on an extracted level |
| `make signoff` | every level to GDS, then `signoff` on both and our own checks (hours, outside CI) |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |

The test command is `make ci`. A trial in a fresh clone took 14 min 47 s with `THREADS=4` on a loaded machine, all seven steps passing. `build/` may be a link to a cache folder. Every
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
| `doc/` | specification, interface, integration notes, floorplan, review, models |
| `runs/` | the run table and the records of decisive runs |
| `tests/cases/` | directed cases from the models |
