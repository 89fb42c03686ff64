# crinoline-ha home slice

crinoline-ha is the directory-based MESI home for one core tile of a 32-core server
processor: 256 KB of last-level cache and its directory, in eight identical 32 KB
sub-bank partitions (`home_subbank`, each with eight 256x128 data SRAMs and two
64x256 tag SRAMs) under the top level `home_slice`, which queues the mesh's request,
response and unblock networks, steers requests, arbitrates egress, fans out
invalidations and holds the AXI4-Lite registers.
It is built on ASAP7 with Yosys and OpenROAD for 800 MHz at SS, 0.63 V, 100 C.

The design is **not signed off**. Both levels are at the trial-netlist stage: the
partition meets setup after global placement, the top level is placed but misses
timing by 2.7 ns, nothing is routed yet, and the bench catches too few mutants.
Every miss is listed in `signoff/pending`.

![Sub-bank partition after global placement](doc/images/home_subbank_place.png)

The sub-bank partition after global placement (194.4 um square): the eight data
SRAMs in facing pairs along the north edge, the tag SRAMs at the south edge, the
power grid over the logic band.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Placed slack, partition | no worse than -62 ps | +20.2 ps (SS, 5% OCV, before repair) | runs, "Sub-bank placement, gated synthesis" |
| Placed slack, top | no worse than -62 ps | -2,708 ps | runs, "Home slice placement, first run" |
| Read-hit latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| Response throughput | at least 51.2 GB/s | 51.2 GB/s (also at 8 entries) | bench `+test=workload`, `make bench-workload-8` |
| Request rate | at least 800 per us | 800 per us (also at 8 entries) | same |
| Partition cells | about 28,000 | 24,801 synthesized, 32,217 placed instances | runs, "Sub-bank placement, gated synthesis" |
| Top cells (own logic) | about 17,000 | 23,419 synthesized | runs, "Home slice placement, first run" |
| Partition utilization | 53% at floorplan | 52.3% | same partition run |
| Top outline | about 1.9:1, channels at most 12 um | 889.9 x 466.6 um (1.91:1), 10.8 um channels | "Floorplan", Top level |
| SLVT share | at most 32% of cells | 0% (LVT only so far) | `make check-floorplan` |
| Mutants caught | 85% of 30, 70% of 20 in control | 63% of 30 | `signoff run --only mutants` |
| Static IR drop | 1% partition, 2% top | not run | |
| RC correlation, stage margins | within 5% and 15 ps; written margins | not run | |
| Sign-off | SIGNOFF PASS at both levels | lock, design and bench pass; the rest not run | |

All twelve bench runs pass in `signoff run signoff/home_slice.toml --only
lock,design,bench`, which reports `bench_rsp_gbps=51.2 bench_req_mps=800
bench_hit_latency_cycles=9`. Slacks rest on the kit's typical-only SRAM views and
are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Rumur (Debian package
`rumur`, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into this
repository. The technology set-up is generated into `build/tech/` at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design and bench checks, the partition through global placement with the floorplan check, `signoff run --early` on both levels, the four-state check and the reference model's self-test |
| `make bench` | every testbench run under Verilator |
| `make bench-workload-8` | the workload at eight transaction entries |
| `make xcheck` | four-state Icarus simulation, no unknown control output after reset |
| `make model` | the Murphi models (outside CI) |
| `make home_subbank-place`, `make home_slice-place` | a level through global placement |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |

The test command is `make ci`. `build/` may be a link to a cache folder. Every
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
