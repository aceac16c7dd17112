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
`ID` from tie cells whose outputs are chosen by metal. Release 1.3 is such
a fix: a `CTRL` write while `FATAL` is set takes no request, and `ID`
reads 0x524C_4202. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the reviews of the plan and the
design are in `doc/design_review.rst` and the chip owner's notes are in
`doc/integration.rst`.

![Routed rlb](doc/rlb_layout.png)

The picture is the released layout of 1.3, drawn by `flow/picture.tcl`
(`make release-layout`) and copied here. The log banks fill the west and
east columns, the process monitor's keep-out stands south of the die
center between the two corridors, the index row sits high in the north,
and the logic fills the strip between them. The spare groups are too
small to show in it; their places and use are listed in
`handoff/rlb_spares.txt` and drawn in `runs/r17_spares_s9.png` (`make
spare-map`).

## Status

Version 1.3. It is a metal-only change of release 1.2: a `CTRL` write
while `FATAL` is not 0 takes neither request, and `ID` reads 0x524C_4202
(specification, sections 5.3 and 15.6). The sign-off command gives
**SIGNOFF PASS** on the layout that `make signoff` built in a clean
checkout of commit 27dec4e (run S13, `runs/r18_metal_change.rst`), with
`frozen` among the passed checks, and every project check of that run
passed. The run rebuilt release 1.2 from commit a3a5fe4, checked its DEF
and GDS against the digests in `flow/base_layers.txt`, rewired six spare
cells and two revision bits on the base's finished database and routed
only the 18 nets that it touched. `signoff run --release` on S13's build
at commit 8002364, whose files differ only in documents, also gave
SIGNOFF PASS, with its record check comparing 19 of 19 figures. The
figures below come from S13 unless their row names another run.

How to rebuild each release:

| Release | Command | What it builds |
|---|---|---|
| 1.2 | `make base` | Commit a3a5fe4's files, extracted with `git archive` into `build/base/src`, built to GDS there at 8 threads on 8 CPUs, and checked against the digests of `flow/base_layers.txt` |
| 1.3 | `make release-layout` (or `make signoff`) | The base, then the metal change `flow/eco_metal.tcl` on its finished database, in `build/rlb/16_eco_metal` |

`make place` and `make route` still build a full layout from the RTL of
1.3 (runs R31 and R34); that layout is not a release.

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the outline at RTL freeze; the flow
from synthesis to GDS with its timing ECO stage and global-route gate;
the metal-only change provision of specification section 15; the change
of release 1.3 in the specification, the interface, the reference model,
the RTL and the testbench, reviewed with its patch plan (design review
section 8); the base rebuild with its digests; the metal change stage and
sign-off's frozen check against the base; the floorplan check of the
patched layout; the hand-off views with the mask list; every check of the
sign-off command; the gate-level scan shift, reset-state, memory BIST and
refusal checks; the virus IR report; the hand-off checks. Nothing is
pending for sign-off.

Also to note:

- The patch takes a NOR2 and a buf_8 from group g41 beside the `FATAL`
  registers and two NAND2 and inverter pairs from group g46 beside the
  request registers. A first patch on g46 alone loaded `FATAL` bit 0's
  register with 0.33 pF against its limit of 0.30 pF (run R29, review
  finding FC-4). No slack of S13 is more than 1.1 ps worse than S10's.
- Only Metal2 to Metal5 and Via1 to Via4 differ from release 1.2
  (`handoff/rlb_mask_changes.txt`); Metal1 is unchanged. The LEF, pin
  order and scan chains equal 1.2's.
- With g41 and g46 partly taken, every logic cell lies within 318.4 um of
  a group as placed and within 424.4 um of a complete one.
- The sign-off command's mutant draw has no mutant on the new term. Two
  own mutants of it, each request register ungated, fail `+test=ecc`
  (`make change-mutants`). The five survivors of release 1.2 remain, and
  the score of all mutants is 86.7% against its bar of 85%.
- The testbench cases of the change found three older differences between
  the documents and the RTL (design review, section 8). Two were
  documentation and are now described as the RTL has them. One is open: a
  `CTRL` flush written during an index sweep is not taken, and the
  specification allows a write to be ignored only while a request is busy
  or `FATAL` is set.
- The gate-level refusal check answers its AXI writes only once all are
  outstanding, so a write issued on the edge of the error response is
  not exercised, and the specification does not say whether one counts
  as issued after the stop.
- Not done for 1.3: timed gate-level simulation, a comparison of the 1.2
  and 1.3 netlists beyond sign-off's frozen and equivalence checks, a case
  that forces both causes of a fatal stop on one edge, and scan patterns
  (the block hands off none; those of 1.2 no longer fit).
- The full flow of the 1.3 RTL first stopped at the global-route gate with
  one track over in the gap between the index columns, where seed 2 of
  release 1.2 had left one too. The gap was full where it opens into the
  index channel, and it is now 14 gcells (100.8 um) wide instead of 72 um.
  The full flow's global routes have no overflow at placement seeds 1 to
  5 (runs R33 and R34, `runs/r20_index_gap.rst`). The released layout keeps the
  floorplan of release 1.2, so the wider gap comes with the next full
  layout.
- The spare flops are on no scan chain, the revision pairs have no Metal2
  blockage, the channel groups stand at the macros' pin edges and a group
  has one XOR (design review, section 7).
- The store and lookup figures are exactly at their limit of 200 (one
  every two cycles), rounded up. Four cycles at each interval start are
  inherent and are given in the specification (section 2.1).

## Targets and results

Each target of the specification is listed below with its measured figure
and the run that made it. S13 is the release run of `make signoff` in a
clean checkout at commit 27dec4e (`runs/r18_metal_change.rst`); S10 is
that of release 1.2, whose layout S13 rebuilt as its base.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | >= 0 ns | +0.685 ns (func, mbist) | S13 slack |
| Hold, slow and fast, 50 ps | >= 0 ns | +0.048 ns (fast, every mode) | S13 slack |
| pclk 40 MHz, scan shift 20 MHz | >= 0 ns | shift recovery +2.167 ns, setup +7.146 ns | S13 slack |
| Every slack against release 1.2 | loss over 20 ps explained | none lost over 1.1 ps | S13 against S10's layout rebuilt |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met | S13 sdc, slack, clocks |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S13 |
| Metal-only change on the base of 1.2 | base layers, pins, pin order, outline kept | frozen: 16 of 16 items, 18 nets rewired, 0 cells added, moved or resized | S13 frozen |
| Masks that differ from 1.2 | Metal1 to Metal5, Via1 to Via4 only | Metal2 to Metal5, Via1 to Via4 | S13 mask list |
| Static IR per rail at 1.25 x virus power | 2% | VDD 0.554%, VSS 0.693% (fast corner, 114.0 mW) | `make ir-report` in S13 |
| Store throughput, cycles x 100, rounded up | <= 200 | 200 | S13 bench, workload run |
| Lookup throughput, cycles x 100, rounded up | <= 200 | 200 | S13 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S13 bench |
| Lookup latency, cycles | <= 7 | 7 | S13 bench |
| Outline at 53% starting utilization, about 1.3:1 | die 5.40 to 5.46 mm2 | 2664 x 2044.98 um, 5.448 mm2, 1.303:1, 52.99% at the floorplan | S13 goals, floorplan check |
| Spare groups, about 2% of the cells | 52 groups of 19 cells | 50 complete, 6 cells of g41 and g46 taken | floorplan check in S13 |
| Distance from a logic cell to a group as placed | 340 um | 318.4 um at most | floorplan check in S13 |
| Revision of `ID` from tie cell pairs | the specification's 0x02 | 0x02 | floorplan check and memory BIST check in S13, bench |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains, 12 macros in 5,136 cycles) | `make gate-checks` in S13 |
| `CTRL` refused after a fatal stop, on the final netlist | `STATUS` unchanged | unchanged for `CTRL` 1, 2 and 3 after an AXI error stop | `make gate-checks` in S13 |
| DRC, LVS, antennas, routing | clean | pass, pass, pass, pass | S13 |
| Coverage, lines and branches | 90% | 99.3%, 98.2% | S13 coverage |
| Mutants, all and control | 85%, 70% | 86.7%, 95% | S13 mutants |
| Timing models against the block | within 2% | 0.27% (slow), 0.52% (fast) | `make handoff` in S13 |
| Abstract under the chip's grid | every tap on its net | 10 taps at 24 placements | `make handoff` in S13 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It took ten
minutes on 15 CPUs, with an empty HOME, in a fresh clone of commit
970dde7.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | From a clean build: the base of release 1.2 rebuilt and checked with its bad cases, synthesis of the current RTL, the metal change and its GDS at 8 threads on 8 CPUs, the hand-off views with the mask list, the whole sign-off with `--record`, the testbench and unit benches, the mutants of the change, the gate-level checks, the floorplan check of the released layout, the global-route gate's bad case on the base, the mask list's bad case, the virus IR report and the hand-off checks |
| `make base`, `make base-cases` | Release 1.2 rebuilt from commit a3a5fe4 in `build/base` and checked against `flow/base_layers.txt`, and the digest's bad cases |
| `make eco-metal`, `make release-layout` | The metal change of release 1.3 on the base's finished database, and its GDS and picture |
| `make change-mutants` | Every testbench run on each sed mutant of the changes of releases 1.3 and 2.0 in `tests/cases`; one run at least must fail |
| `make mask-diff-cases` | The mask list on a copy of the released GDS with one cell moved, which must list a base layer |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator |
| `make unit-cases` | The drain stop unit testbench on each sed mutant of the drain in `tests/cases`, on which it must fail |
| `make place`, `make route` | Synthesis through detailed placement (the spare stage included), or through GDS (the ECO stage included); `PLACE_SEED=N` places with another seed than that of the settings |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, memory BIST with the specification's `ID`, and `CTRL` requests refused after a fatal stop, on the latest netlist, and their bad cases |
| `make check-floorplan`, `make check-floorplan-cases` | The floorplan check of the placed design with its bad cases; with `FLOORPLAN=release`, of the released layout with the base's outline |
| `make ir-report`, `make ir-report-cases` | The virus IR report at three corners with its traffic table, maps, hot spots and tap currents, and its bad cases |
| `make handoff`, `make handoff-update` | The hand-off views of the released layout in `build/rlb/handoff`, the spare list and the mask list among them, with the IR report, the read-back of every view, the abstract placement check and the timing model check with their bad cases; the update copies the small views into `handoff/` |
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
