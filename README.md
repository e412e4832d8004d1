# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![placed top level](runs/img/dir_slice_placed.png)

The documents, in doc/: *Coherence directory slice specification* (the plan, with its floorplan and clocking),
*Directory slice interface* (ports, messages and registers), *Design review* (the review table) and *Model checking
of the directory protocol*. The run table and run records are in runs/.

## Status

Nothing is signed off yet: no level has been through the clock tree, routing or a full `signoff run`, so no
`SIGNOFF PASS` exists. What stands at this commit:

- Closed: the specification, interface and review table; both Murphi models (`make model`, all three runs pass);
  the full-size RTL of every level (four banks with 16 SRAMs, the engine at a table depth of 24, the top); the
  self-checking bench with twelve runs, all passing on the RTL; the four-state reset check in Icarus; constraints by
  mode for every level; the flow from synthesis through placement at every level, on the designed floorplan, with
  setup met at placement at the slow corner.
- Open, listed in `signoff/pending`: mutants of the bank and the engine (the top's meet both bars). Also open: the
  sustained-workload figure's dependence on an even spread over the banks (199 with a random spread), and every
  check after placement.
- Open, not started: clock trees (the first bank tree failed in hold repair, see runs/), routing, GDS, partition
  views from routed blocks, IR drop, flat timing, coverage, and `make signoff` to GDS (it stops at placement today).
- Known weaknesses: the bench's socket model answers a back-invalidate at once, which the interface's socket rule
  (found by the message model, DR19) forbids in one case; the slice assumes an exact home (DR20); the engine and the
  top have only about 5 ps of setup slack at placement, before the clock tree.
- The locked planned sizes (`cells` in the limits files: 42,000, 40,000 and 24,000) are twice the requirements'
  estimates (21,000, 20,000 and 12,000). This only widens the synthesis size bar, which every level meets either way,
  and it stays as locked.

## Targets

Placement figures come from commit 9fd0100 and bench figures from commit 0f222b2, in the runs named in the run table in runs/.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | +31.7 ps bank, +5.3 ps engine, +5.1 ps top, at placement with ideal clocks | runs P3 |
| hold at SS and FF, 8 ps | slack >= 0 | not judged: before hold repair, -6.2 ps on the bank | runs P3 |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0 | bench `test=latency` |
| sustained workload | >= 200 lookups per 100 cycles | 200 (199 with banks chosen at random) | bench `test=workload` |
| cells as placed | about 116,000 | 119,817 (4 x 15,685 + 34,662 + 22,415) | runs P3 |
| SRAM macros | 16 | 16 | RTL |
| starting utilization | bank 52%, engine 56% | 51.4% and 56.5% at floorplan (52.3% and 57.8% placed) | runs P3 |
| top outline | aspect <= 1.25, channels <= 12 um | 221.4 x 240.6 um (1.09), channels 10.15 to 10.26 um | runs P3 |
| SLVT share | <= 35% at each level | 13.5% bank, 26.1% engine, 8.6% top | runs P3 |
| routing layers | partitions M1 to M5, top M1 to M7 | set in the flow, not routed yet | flow |
| static IR drop | 1% per partition, 2% at the top | not run | |
| mutants | 26 of 30, 14 of 20 | top 27 and 18; bank 12 and 10, engine 13 and 11 (open) | runs, *Mutants* |
| sign-off | SIGNOFF PASS at every level | not run | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, and rumur (Debian package `rumur`) for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` with an empty HOME (about 10 minutes on 15 cores from an empty build) |
| `make ci` | bench, lock and design checks at every level, the bank through placement with its own checks, early sign-off runs on every level, the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | the two Murphi models (outside CI) |
| `make flow-place-LEVEL` | synthesis, floorplan, power grid, scan and placement of one level |
| `make flow-check-LEVEL` | the floorplan and scan targets on the placed database |
| `make signoff` | every level rebuilt and judged in full |

`build/` is a link to a folder under /var/cache, made by hand and never committed.
