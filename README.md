# Pipewort-RLB

Pipewort-RLB is the redo-log store buffer of a dual-redundant flight-control
processor. Two cores run the same code, the checker a fixed slip behind the
lead. The block holds the lead core's cacheable stores in a log until the
CRC-32 signatures of both cores agree over an interval, answers the lead
core's loads from the held stores, and drains every confirmed interval to
memory over a 64-bit AXI4 write port. A mismatch discards the interval and
signals rollback. It is one flat block, `rlb`, in IHP SG13G2 at 120 MHz,
with about 31,000 standard cells, four two-port 512x32 index macros and
eight single-port 512x64 log macros, on a die of 2664 um by 2044.98 um.
For a fix after tape-out on metal masks alone, it carries 52 groups of
spare cells over its standard-cell area and takes the revision bits of
`ID` from tie cells whose outputs are chosen by metal. Release 2.0 is a
full-layer revision that keeps the abstract of release 1.3: a `CTRL`
request that meets a rollback or its sweep is taken, both resets reach
their registers through designed buffer trees, and `ID` reads
0x524C_4210. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the reviews of the plan and the
design are in `doc/design_review.rst` and the chip owner's notes are in
`doc/integration.rst`.

![Routed rlb](doc/rlb_layout.png)

The picture is the released layout of 2.0, drawn by `flow/picture.tcl`
(`make release-layout`) in run S14 and copied here. The log banks fill the west and
east columns, the process monitor's keep-out stands south of the die
center between the two corridors, the index row sits high in the north,
and the logic fills the strip between them. The spare groups are too
small to show in it; their places and use are listed in
`handoff/rlb_spares.txt` and drawn in `runs/r17_spares_s9.png` (`make
spare-map`).

## Status

Version 2.0. It is a full-layer revision built from its RTL through the
whole flow, and it keeps the abstract of release 1.3: a `CTRL` flush or
BIST request whose pulse meets a rollback, its wait or its index sweep
is taken and starts when the sweep ends, the cycles of a `CTRL` write
around an AXI error response are defined, both resets reach their
registers through buffer trees built by script, and `ID` reads
0x524C_4210 (specification, sections 5.3, 7.4, 9.4 and 15.5). The
sign-off command gives **SIGNOFF PASS** on the layout that `make
signoff` built in a clean checkout of commit e3586d8 (run S14,
`runs/r21_release_2_0.rst`), with `frozen` among its 31 passed checks,
checked against the finished layout of release 1.3 that the run rebuilt
from commit 27dec4e. Every project check and bad case of that run passed
(exit 0). The figures below come from S14 unless their row names another
run.

How to rebuild each release:

| Release | Command | What it builds |
|---|---|---|
| 1.2 | `make base` (or `make release-1.2`) | Commit a3a5fe4's files, extracted with `git archive` into `build/base/src`, built to GDS there at 8 threads on 8 CPUs, and checked against the digests of `flow/base_layers.txt` |
| 1.3 | `make release-1.3` | Commit 27dec4e's files, extracted into `build/release_1_3/src`, where that commit's own `make release-layout` rebuilds 1.2 from its commit and applies the metal change, checked against the digests of `flow/release_1_3.txt` (8 min 19 s at 8 threads) |
| 2.0 | `make release-layout` (or `make signoff`) | The current RTL through synthesis, scan, floorplan, grid, spares, placement with the reset trees, clock tree, routing, the timing ECO and GDS, in `build/rlb/15_finish` |

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the outline at RTL freeze; the flow
from synthesis to GDS with its timing ECO stage and global-route gate;
the metal-only change provision of specification section 15; the changes
of release 2.0 in the specification, the interface, the reference model,
the RTL and the testbench, with mutants of every new term, reviewed from
the documents alone (design review, section 9); the designed reset trees
with their report; zero global-route overflow at placement seeds 1 to 5;
sign-off's frozen check against the abstract of release 1.3; the rebuilds
of releases 1.2 and 1.3 with their digests; the floorplan check of the
released layout; the hand-off views and their comparison with 1.3's;
every check of the sign-off command; the gate-level scan shift,
reset-state, memory BIST and refusal checks; the virus IR report; the
hand-off checks. Nothing is pending for sign-off.

Also to note:

- The LEF of 2.0 equals that of 1.3 but for 3,679 lines of the pins'
  antenna figures, which follow the new netlist; the outline, every pin
  shape, the ten taps and the obstructions are unchanged, and the pin
  order file is equal byte for byte (`make handoff-compare`). The timing
  models, scan chains and spare list are new, and every mask is new.
- The reset tree of `rst_n` is 4 buffers deep over 728 loads and that of
  `presetn` 2 over 36 (`make reset-report`), where repair had built
  chains of up to 22 buffers in release 1.2. Shift recovery at the slow
  corner is +5.771 ns, against +2.167 ns in release 1.3 and +2.89 ns in
  run S8.
- The gap between the index columns is 100.8 um wide instead of 72 um.
  Global routes of the released RTL have no overflow at placement seeds 1
  to 5 with one settings file (run R35), against one track over at seed
  5 with the old gap (runs R33 and R34, `runs/r20_index_gap.rst`).
- The timing ECO now repairs setup up to 0.70 ns on sign-off's
  parasitics. The lookup paths to the log macros' address pins cross to
  the outer columns and lost 0.2 to 0.3 ns in detailed routing, which the
  ECO's earlier margin of 0.05 ns left in place.
- Five mutants of the sign-off command's draw survive, as in release 1.2,
  and the scores are 86.7% and 95% against bars of 85% and 70%. Mutants 0
  and 94 are argued equivalent (mutant 0 proved, mutant 94's proof by
  `make mutant-94-proof` undecided after 3,000 s), 29 is proved
  equivalent, and 7 and 17 are killed by checks on the macro pins that
  run in `make bench` only, since sign-off's bench may not reach inside
  the design (design review, section 5). The fifteen own mutants of the
  request changes are each killed (`make change-mutants`).
- A further rollback in the cycle that would start a held request
  (design review, RV-7) is checked by the unit bench `tb_held_rollback`
  with `WATCHDOG` from 1 to 3 (`make unit`), not by the testbench.
- The index's port B carries about 0.375 writes a cycle for each way
  while a half drains at full rate, and at most 0.25 on average over a
  long run (specification, sections 3.2 and 13). The virus of run S14
  gives 0.249 to 0.251 over its window, way 3's 0.251 being 0.001 above
  the average bound.
- If no `STATUS` read falls between a write set up just before a
  rollback and the lead's next store, the reference model accepts the
  request as held or as rolled back; the cases always read `STATUS`.
- Not done for 2.0: timed gate-level simulation, scan patterns (the block
  hands off none; those of 1.2 and 1.3 no longer fit), and seeds other
  than 1 past global routing.
- The spare flops are on no scan chain, the revision pairs have no Metal2
  blockage, the channel groups stand at the macros' pin edges and a group
  has one XOR (design review, section 7).
- The store and lookup figures are exactly at their limit of 200 (one
  every two cycles), rounded up. Four cycles at each interval start are
  inherent and are given in the specification (section 2.1).

## Targets and results

Each target of the specification is listed below with its measured figure
and the run that made it. S14 is the release run of `make signoff` in a
clean checkout at commit e3586d8 (`runs/r21_release_2_0.rst`); S13 is
that of release 1.3.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | >= 0 ns | +0.641 ns (func, mbist) | S14 slack |
| Hold, slow and fast, 50 ps | >= 0 ns | +0.071 ns (fast, every mode) | S14 slack |
| pclk 40 MHz, scan shift 20 MHz | >= 0 ns | shift recovery +5.771 ns, setup +7.224 ns (slow) | S14 slack |
| Every slack against release 1.3 | loss over 50 ps explained | 44 ps lost at func and mbist setup, slow corner; every other item gained | S14 against S13 |
| Shift recovery at the slow corner | at least +2.89 ns (run S8) | +5.771 ns | S14 slack |
| Reset trees | at most 12 buffers deep | `rst_n` 4 over 728 loads, `presetn` 2 over 36 | `make reset-report` in S14 |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met | S14 sdc, slack, clocks |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S14 |
| Abstract of release 1.3 | ports, pins, pin order, outline kept | frozen: 4 of 4 items; LEF equal but for the pins' antenna figures, pin order equal | S14 frozen, `make handoff-compare` in S14 |
| Global-route overflow, placement seeds 1 to 5 | 0 | 0 at every seed | R35 |
| Static IR per rail at 1.25 x virus power | 2% | VDD 0.558%, VSS 0.696% (fast corner, 114.4 mW) | `make ir-report` in S14 |
| Store throughput, cycles x 100, rounded up | <= 200 | 200 | S14 bench, workload run |
| Lookup throughput, cycles x 100, rounded up | <= 200 | 200 | S14 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S14 bench |
| Lookup latency, cycles | <= 7 | 7 | S14 bench |
| Outline at 53% starting utilization, about 1.3:1 | die 5.40 to 5.46 mm2 | 2664 x 2044.98 um, 5.448 mm2, 1.303:1, 52.99% at the floorplan | S14 goals, floorplan check |
| Spare groups, about 2% of the cells | 52 groups of 19 cells | 52 complete, 988 cells | floorplan check in S14 |
| Distance from a logic cell to a complete group | 340 um | 318.7 um at most | floorplan check in S14 |
| Revision of `ID` from tie cell pairs | the specification's 0x10 | 0x10 | floorplan check and memory BIST check in S14, bench |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains, 12 macros in 5,136 cycles) | `make gate-checks` in S14 |
| `CTRL` refused after a fatal stop, on the final netlist | `STATUS` unchanged | unchanged for `CTRL` 1, 2 and 3 after an AXI error stop | `make gate-checks` in S14 |
| DRC, LVS, antennas, routing | clean | pass, pass, pass, pass | S14 |
| Coverage, lines and branches | 90% | 99.3%, 98.2% | S14 coverage |
| Mutants, all and control | 85%, 70% | 86.7%, 95% | S14 mutants |
| Timing models against the block | within 2% | 0.35% (slow), 0.68% (fast) | `make handoff` in S14 |
| Abstract under the chip's grid | every tap on its net | 10 taps at 24 placements | `make handoff` in S14 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It took 14
minutes on 4 CPUs, with an empty HOME, in a fresh clone of commit
e3586d8, beside the release run on the other CPUs.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | From a clean build: release 1.2 rebuilt and checked with the digest's bad cases, release 1.3 rebuilt and checked, the current RTL through the whole flow to GDS at 8 threads on 8 CPUs, the hand-off views, the whole sign-off with `--record` (its frozen check against 1.3's finished layout), the testbench, unit benches and their cases, the mutants of the request changes, the gate-level checks, the floorplan check of the released layout, the global-route gate's bad case, the reset-tree report with its cases, the virus IR report, the hand-off checks and the comparison of the views with 1.3's with its bad case |
| `make base`, `make base-cases` | Release 1.2 rebuilt from commit a3a5fe4 in `build/base` and checked against `flow/base_layers.txt`, and the digest's bad cases |
| `make release-1.3` | Release 1.3 rebuilt from commit 27dec4e in `build/release_1_3` by its own `make release-layout`, and checked against `flow/release_1_3.txt` |
| `make release-layout` | The released layout of 2.0, its GDS and picture |
| `make change-mutants` | Every testbench run on each sed mutant of the changes of releases 1.3 and 2.0 in `tests/cases`; one run at least must fail |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator |
| `make unit-cases` | The drain stop unit testbench on each sed mutant of the drain in `tests/cases`, on which it must fail |
| `make place`, `make route` | Synthesis through detailed placement (the spare stage included), or through GDS (the ECO stage included); `PLACE_SEED=N` places with another seed than that of the settings |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, memory BIST with the specification's `ID`, and `CTRL` requests refused after a fatal stop, on the latest netlist, and their bad cases |
| `make check-floorplan`, `make check-floorplan-cases` | The floorplan check of the placed design with its bad cases; with `FLOORPLAN=release`, of the released layout |
| `make ir-report`, `make ir-report-cases` | The virus IR report at three corners with its traffic table, maps, hot spots and tap currents, and its bad cases |
| `make power-breakdown`, `make power-breakdown-cases` | The workload power of the layout at the typical corner by unit, kind, clock gate and net, the macro pins' energy per access, the oversized cells, and its bad cases (run R36) |
| `make power-access` | The macro accesses of the RTL workload run by kind and use, over the whole run and the sustained window |
| `make handoff`, `make handoff-update` | The hand-off views of the released layout in `build/rlb/handoff`, the spare list among them, with the IR report, the read-back of every view, the abstract placement check and the timing model check with their bad cases; the update copies the small views into `handoff/` |
| `make handoff-compare`, `make handoff-compare-cases` | Each built view against release 1.3's: the abstract but for its antenna figures and the pin order must be equal, the others are listed; and its bad case |
| `make reset-report`, `make reset-report-cases` | Depth, insertion delay and loads of the two reset trees on the finished stage at the slow and fast corners (specification, section 9.4), failing on a tree deeper than 12 buffers or a load reached past it, and its bad cases |
| `make route-gate-cases` | The global-route stage on a bad case with most corridor tracks taken away, which must stop on overflow |
| `make congestion-map`, `make density-map` | The global routes' track use with any overflow, drawn over the floorplan, and a stage's cell density in a box (`DENSITY_BOX`) |
| `make spare-map` | The spare groups and revision cells of the released layout, drawn over the floorplan and the spare lattice |
| `make model` | The two protocol models (outside CI) |

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions and steps in `tools/README.rst`.
`build/` holds every generated file and is never committed. The layout
runs are recorded in `runs/`, the committed hand-off views are in
`handoff/`.
