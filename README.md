# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![routed top level: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_routed.png)

The documents, in doc/: *Coherence directory slice specification* (the plan, with its floorplan, clocking and RTL
freeze), *Directory slice interface* (ports, messages and registers), *Integration notes* (placing the slice and
closing its boundary), *Design review* (the review table) and *Model checking of the directory protocol*. The run table and run records are in runs/.

## Status

Nothing is signed off: no level has `SIGNOFF PASS`. Every level has been through the whole flow once, to a routed
database and GDS, and through a full `signoff run`; every miss is listed in `signoff/pending` with its figure.

- Closed: the specification, interface and review table; both Murphi models; the full-size RTL of every level, frozen
  at commit bba3ddd (see the specification's *RTL freeze*); the self-checking bench with twelve runs; mutants at every
  level (bank 28 of 30 and 20 of 20, engine 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20) and coverage at every
  level, both in CI; the four-state reset check; constraints by mode; the flow from synthesis to GDS at every level;
  the scan flush through every chain (all pass on the routed bank, and on the placed and clock-tree databases of both
  partitions and a trial placement of the top).
- Bank (`SIGNOFF FAIL`, 23 checks pass, 4 fail): setup -4.7 ps on one endpoint; five clock pins at 123 ps of slew and
  one port register 91 ps from the mean, all on the clock leaf that carries the SRAM clock pins; 27 data pins over the
  slew limit; and a register-by-register comparison with the RTL that finds 406 registers different while all
  outputs are proved equal. Routing, DRC, LVS, IR (0.38%), power, bench on the netlist and mutants pass.
- Engine (`SIGNOFF FAIL`, 20 pass, 6 fail): its wiring does not fit M2 to M5 at the planned 56% utilization, so it
  stands at 35% in a 130.0 x 106.9 um outline, which misses the starting-utilization target, and its detailed route
  was stopped after the first iterations with 38,008 markers. Routing, DRC, LVS, setup (-54 ps), slew and the
  spare-bit lists fail; IR (0.22%) and the bench on the netlist pass.
- Top (`SIGNOFF FAIL`): built against the partitions' clock-tree views, with 8,563 overflowed M6 edges left to a
  detailed route stopped after its first iterations. Setup -175 ps, hold -161 ps (partition outputs into the response
  merge, with no repair after global route), clock slew, IR 7.9% against 2% (8.25% with the bank's, against 3%), and
  the view comparison fail; 53,282 of its cells are away from their database places in the merged GDS, which is not
  analysed yet and fails DRC and LVS. Eighteen checks pass, the bench on the netlist and the register comparison
  with the RTL among them. Flat
  timing across all levels (OpenSTA, signoff's netlists and parasitics) agrees: setup -175.3 ps, hold -180.0 ps at SS
  and -97.1 ps at FF in the functional mode.
- Known weaknesses: the timing ECO stage does no repair (a one-cell repair on the bank left 345 router markers that
  did not clear, see runs/); the top's clock gates are clocked about 200 ps ahead of their registers, which costs the
  enables; the slice assumes an exact home (DR20); a socket must not evict a line during its own upgrade of it, which
  the interface now states and no run checks; the SRAM has only a typical timing view, so every SRAM figure is an
  estimate; the bump field behind the top's IR figure is an assumption of the specification.
- The locked planned sizes (`cells` in the limits files: 42,000, 40,000 and 24,000) are twice the requirements'
  estimates (21,000, 20,000 and 12,000). This only widens the synthesis size bar, and it stays as locked.

## Targets

Routed figures come from the `signoff run` of each level at commit 5d3ca87 for the bank and at this commit's flow for
the engine and the top (`runs/signoff.csv`, runs B2, E1 and T1); placement figures from commit 9fd0100 (run P3).

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank -4.7 ps, engine -54.2 ps, top -175.3 ps; flat -175.3 ps | sign-off, flat timing |
| hold at SS and FF, 8 ps | slack >= 0 | bank +5.5 ps, engine +1.9 ps, top -161.5 ps; flat -180.0 ps | sign-off, flat timing |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0 | bench `test=latency` |
| sustained workload | >= 200 lookups per 100 cycles | 200 | bench `test=workload` |
| cells as placed | about 116,000 | 119,817 at placement (4 x 15,685 + 34,662 + 22,415); routed with hold buffers, bank 21,440 and engine 41,328 | runs P3, sign-off |
| SRAM macros | 16 | 16 | RTL |
| starting utilization | bank 52%, engine 56% | bank 51.4%, engine 35% (missed) | floorplan reports |
| top outline | aspect <= 1.25, channels <= 12 um | 221.4 x 275.4 um (1.24), channels 10.15 to 10.26 um | floorplan |
| SLVT share | <= 35% at each level | bank 11.2% routed; 26.1% engine, 8.6% top at placement | floorplan check, run P3 |
| routing layers | partitions M1 to M5, top M1 to M7 | as set; router markers 0 bank, 38,008 engine, top see its run | sign-off |
| static IR drop | 1% per partition, 2% at the top | bank 0.38%, engine 0.22%, top 7.87% (missed) | sign-off |
| mutants | 26 of 30, 14 of 20 | bank 28 and 20, engine 26 and 18, top 27 and 19 | runs, *Mutants* |
| coverage | 90% of lines and branches | passes at every level | CI |
| sign-off | SIGNOFF PASS at every level | FAIL at every level: bank 23 checks pass, engine 20, top 18 | sign-off |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog, and rumur (Debian package `rumur`) for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` with an empty HOME |
| `make ci` | lock, design, bench, mutants and coverage at every level, the bank through placement with its own checks, early sign-off runs on every level, the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | the two Murphi models (outside CI) |
| `make flow-STAGE-LEVEL` | one stage of one level: synth, floorplan, place, cts, grt, route, eco, gds, views |
| `make flow-check-LEVEL` | the floorplan and scan targets on the placed database |
| `make signoff` | every level rebuilt to GDS and judged in full, partitions first, then the own checks (scan flush, flat timing, port clocks, IR over the levels, floorplan targets, the four-state reset check and the bench figures on every level's netlists) |
| `make bench-figures` | the bench's latency and workload runs on the RTL and with each level's final netlists |
| `make reset-x-netlists` | the four-state reset check with each level's final netlists |
| `make handoff` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level into `build/handoff/` (see *Integration notes*) |

`make signoff` has not yet been run from a clean checkout in one go. The figures above come from the stages run one by
one, as recorded in runs/, and the top's database was built against the partitions' clock-tree views; a clean run
builds it against their routed views. `build/` is a link to a folder under /var/cache, made by hand and never committed.
