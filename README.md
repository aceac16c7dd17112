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
`ID` from tie cells whose outputs are chosen by metal. The specification
is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`,
the reviews of the plan and the design are in
`doc/design_review.rst` and the chip owner's notes are in
`doc/integration.rst`.

![Routed rlb](doc/rlb_layout.png)

The picture is the released layout, drawn by `flow/picture.tcl` (`make
route`) and copied here. The log banks fill the west and east columns, the
process monitor's keep-out stands south of the die center between the two
corridors, the index row sits high in the north, and the logic fills the
strip between them. The spare groups are too small to show in it; their
places are listed in `handoff/rlb_spares.txt` and drawn in
`runs/r17_spares_s9.png` (`make spare-map`).

## Status

Version 1.2. The sign-off command gives **SIGNOFF PASS** (30 checks
passed; frozen, levels and faults not applicable; record written) on the
layout that `make signoff` built in a clean checkout of commit a3a5fe4
(run S10, `runs/r17_spares.rst`). Every project check of that run passed:
scan shift, reset state and memory BIST on the final netlist with the
spares in it, the floorplan check with its new spare and revision items,
the global-route gate's bad case, the virus IR report, the read-back of
the hand-off views with the spare list, the abstract placement check and
the timing model check, each with its bad cases. S10 rebuilt the layout
of S9 (commit 67cdad1) exactly, and every figure below comes from S10.

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the outline at RTL freeze; the flow
from synthesis to GDS with its wire RC fitted to sign-off's extraction,
the timing ECO on sign-off's parasitics as a stage of its own and a
global-route gate of no overflow; the metal-only change provision of
specification section 15 (52 spare groups of 19 cells placed by their own
stage, eight revision pairs of `ID` behind the wrapper `rlb_revision`, the
spare list under `handoff/`, the review of the section in design review
section 7); every check of the sign-off command; the gate-level scan
shift, reset-state and memory BIST checks; the floorplan check; the virus
IR report; the hand-off views with the check of the timing models
against the block and the check of the abstract under the chip's grid.
Nothing is pending for sign-off.

Also to note:

- The spares cost the shift mode 0.72 ns of setup slack at the slow
  corner, on the recovery path of the asynchronous reset, whose buffer
  tree repair built anew (2.17 ns remain), and 94 ps of hold slack at the
  slow corner on the west input ports (the fast corner, which binds, lost
  24 ps). Setup in func and mbist gained 133 ps (`runs/r17_spares.rst`,
  section 3).
- The spare flops are held in reset and are on no scan chain, so a fix
  that uses one is not observed by the scan test. Three other findings of
  the review were not acted on or only in part: no Metal2 blockage over
  the revision pairs, channel groups left at the macros' pin edges, and
  no second XOR in a group (design review, section 7).
- Five mutants survive: the slot count on rollback and a busy term of the
  log (each proved to change no output, design review section 4), bit 1
  of the rollback wait's count (proved by induction, section 5), an extra
  drain read, and a BIST compare bit that shows only with a faulty macro
  (which the unit and gate-level BIST checks use). The score of all
  mutants is 86.7% against its bar of 85%, so one more survivor would
  fail it.
- The store and lookup figures are exactly at their limit of 200 (one
  every two cycles), rounded up. Four cycles at each interval start are
  inherent and are given in the specification (section 2.1).
- The shared read bus per log column of review finding FR-2 was not made,
  since the drain reads both banks of a half in one cycle. The corridors
  were widened, and their tops are held to a tenth of their area in cells.
- The flow's placement seed is 1. With the spares, seeds 1 to 5 end
  global routing with 0, 1, 0, 0 and 0 tracks over. Seed 2's one edge
  lies beside the gap between the index columns, and the gate would stop
  it (`runs/r17_spares.rst`, section 5).
- The whole sign-off was also run with `--release` on the build of S10,
  at commit 9302f0a, whose files differ from a3a5fe4 only in documents,
  and before on the build of S9 at bc7fb18. Both gave SIGNOFF PASS (31
  passed, the record check comparing 19 of 19 figures with
  `runs/signoff.csv`). The stricter antenna deck of the closing notes,
  run by hand on S9's GDS, which equals S10's, reported no item.

## Targets and results

Each target of the specification is listed below with its measured figure
and the run that made it. S10 is the release run of `make signoff` in a
clean checkout at commit a3a5fe4 (`runs/r17_spares.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | >= 0 ns | +0.685 ns (func, mbist) | S10 slack |
| Hold, slow and fast, 50 ps | >= 0 ns | +0.048 ns (fast, every mode) | S10 slack |
| pclk 40 MHz, scan shift 20 MHz | >= 0 ns | shift setup +2.167 ns | S10 slack |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met, port skew 0.066 ns | S10 sdc, slack, clocks |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S10 |
| Static IR per rail at 1.25 x virus power | 2% | VDD 0.554%, VSS 0.693% (fast corner, 114.0 mW) | `make ir-report` in S10 |
| Static IR at the workload's power | 1.6% | VDD 0.34%, VSS 0.46% (90.4 mW) | S10 ir |
| Virus hot spots recorded before and after | before and after | R22 0.774% with a starved VSS rail, R26 0.707% with none | `runs/r12_virus_ir.rst` |
| Store throughput, cycles x 100, rounded up | <= 200 | 200 | S10 bench, workload run |
| Lookup throughput, cycles x 100, rounded up | <= 200 | 200 | S10 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S10 bench |
| Lookup latency, cycles | <= 7 | 7 | S10 bench |
| Standard cells | about 31,000 (62,000 at most) | 32,199 synthesized, 30,553 logic cells | S10 size |
| Outline at 53% starting utilization, about 1.3:1 | die 5.40 to 5.46 mm2 | 2664 x 2044.98 um, 5.448 mm2, 1.303:1, 52.99% at the floorplan | S10 goals, floorplan check |
| Keep-out, a tenth of the die, south of center | 10% | 9.99%, north edge on the center line | floorplan check in S10 |
| Spare groups, about 2% of the cells | 52 groups of 19 cells | 52 complete, 988 cells (2.2% of 45,871), 13,775 um2 | floorplan check in S10 |
| Distance from a logic cell to a complete group | 340 um | 318.4 um at most | floorplan check in S10 |
| Revision of `ID` from tie cell pairs | 0x01, 8 pairs | 0x01, 8 abutting pairs | floorplan check in S10, bench |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains, 12 macros in 5,136 cycles) | `make gate-checks` in S10 |
| DRC, LVS, antennas, routing | clean | pass, pass, pass, pass | S10 |
| Global route overflow | none | 0 | S10 flow |
| Coverage, lines and branches | 90% | 99.3%, 98.2% | S10 coverage |
| Mutants, all and control | 85%, 70% | 86.7%, 95% | S10 mutants |
| Timing models against the block | within 2% | 0.28% (slow), 0.54% (fast) | `make handoff` in S10 |
| Abstract under the chip's grid | every tap on its net | 10 taps at 24 placements | `make handoff` in S10 |
| Virus power | 160 mW (estimate) | 90.4 mW (sign-off), 90.26 mW typical and 114.03 mW fast (IR report) | S10 power, `make ir-report` |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It took seven
minutes on 15 cores in a fresh clone of commit 67cdad1.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | Every stage from a clean build to GDS at 8 threads on 8 CPUs, with the timing ECO stage on sign-off's parasitics of the routes, the hand-off views, the whole sign-off with `--record`, the gate-level checks, the floorplan check, the global-route gate's bad case, the virus IR report and the hand-off checks |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator |
| `make place`, `make route` | Synthesis through detailed placement (the spare stage included), or through GDS (the ECO stage included) |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, and memory BIST, on the latest netlist, and their bad cases |
| `make ir-report`, `make ir-report-cases` | The virus IR report at three corners with its traffic table, maps, hot spots and tap currents, and its bad cases |
| `make handoff`, `make handoff-update` | The hand-off views in `build/rlb/handoff`, the spare list among them, with the IR report, the read-back of every view, the abstract placement check and the timing model check with their bad cases; the update copies the small views into `handoff/` |
| `make route-gate-cases` | The global-route stage on a bad case with most corridor tracks taken away, which must stop on overflow |
| `make congestion-map`, `make density-map` | The global routes' track use with any overflow, drawn over the floorplan, and a stage's cell density in a box (`DENSITY_BOX`) |
| `make spare-map` | The spare groups and revision cells of the finished layout, drawn over the floorplan and the spare lattice |
| `make model` | The two protocol models (outside CI) |

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions and steps in `tools/README.rst`.
`build/` holds every generated file and is never committed. The layout
runs are recorded in `runs/`, the committed hand-off views are in
`handoff/`.
