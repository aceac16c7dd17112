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
The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the reviews of the plan and the design are in
`doc/design_review.rst` and the chip owner's notes are in
`doc/integration.rst`.

![Routed rlb](doc/rlb_layout.png)

The picture is the released layout, drawn by `flow/picture.tcl` (`make
route`) and copied here. The log banks fill the west and east columns, the
process monitor's keep-out stands south of the die center between the two
corridors, the index row sits high in the north, and the logic fills the
strip between them.

## Status

Version 1.1. The sign-off command gives **SIGNOFF PASS** (30 checks
passed; frozen, levels and faults not applicable; record written) on the
layout that `make signoff` built in a clean checkout of commit 8f004ce
(run S8, `runs/r16_no_overflow.rst`). Global routing ends with no
overflow. Every project check of that run passed: scan shift, reset state
and memory BIST on the final netlist, the floorplan check, the
global-route gate's bad case, the virus IR report, the read-back of the
hand-off views, the abstract placement check and the timing model check,
each with its bad cases. S8 rebuilt the layout of S7 (commit e36383a)
exactly, and every figure below comes from S8.

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the outline at RTL freeze (53% at the
floorplan); the flow from synthesis to GDS with its wire RC fitted to
sign-off's extraction, the timing ECO on sign-off's parasitics as a stage
of its own and a global-route gate of no overflow; every check of the
sign-off command; the gate-level scan shift, reset-state and memory BIST
checks; the floorplan check; the virus IR report with its hot spots before
and after the grid fix; the hand-off views with the check of the timing
models against the block and the check of the abstract under the chip's
grid. `signoff/pending` is empty and has been removed.

Also to note:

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
- The flow's placement seed is 1. Of seeds 1 to 5, seed 4 leaves one
  gcell edge a track over at the mouth of the index gap, which the gate
  would stop (`runs/r16_no_overflow.rst`, section 3).
- The whole sign-off was also run with `--release` on the build of S8,
  at commit 4ac0023, whose files differ from 8f004ce only in documents.
  It gave SIGNOFF PASS (31 passed, the record check comparing 19 of 19
  figures with `runs/signoff.csv`).

## Targets and results

Each target of the specification is listed below with its measured figure
and the run that made it. S8 is the release run of `make signoff` in a
clean checkout at commit 8f004ce (`runs/r16_no_overflow.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | >= 0 ns | +0.552 ns (func, mbist) | S8 slack |
| Hold, slow and fast, 50 ps | >= 0 ns | +0.072 ns (fast, every mode) | S8 slack |
| pclk 40 MHz, scan shift 20 MHz | >= 0 ns | shift setup +2.888 ns | S8 slack |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met, port skew 0.093 ns | S8 sdc, slack, clocks |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S8 |
| Static IR per rail at 1.25 x virus power | 2% | VDD 0.551%, VSS 0.703% (fast corner, 112.7 mW) | `make ir-report` in S8 |
| Static IR at the workload's power | 1.6% | VDD 0.35%, VSS 0.45% (89.3 mW) | S8 ir |
| Virus hot spots recorded before and after | before and after | R22 0.774% with a starved VSS rail, R26 0.707% with none | `runs/r12_virus_ir.rst` |
| Store throughput, cycles x 100, rounded up | <= 200 | 200 (8,192 stores in 16,366 cycles) | S8 bench, workload run |
| Lookup throughput, cycles x 100, rounded up | <= 200 | 200 | S8 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S8 bench |
| Lookup latency, cycles | <= 7 | 7 | S8 bench |
| Standard cells | about 31,000 (62,000 at most) | 31,423 synthesized | S8 size |
| Outline at 53% starting utilization, about 1.3:1 | die 5.40 to 5.46 mm2 | 2664 x 2044.98 um, 5.448 mm2, 1.303:1, 52.88% at the floorplan | S8 goals, floorplan check |
| Keep-out, a tenth of the die, south of center | 10% | 9.99%, north edge on the center line | floorplan check in S8 |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains, 12 macros in 5,136 cycles) | `make gate-checks` in S8 |
| DRC, LVS, antennas, routing | clean | pass, pass, pass, pass | S8 |
| Global route overflow | none | 0 | S8 flow, `runs/r16_no_overflow.rst` |
| Coverage, lines and branches | 90% | 99.3%, 98.1% | S8 coverage |
| Mutants, all and control | 85%, 70% | 86.7%, 95% | S8 mutants |
| Timing models against the block | within 2% | 0.31% (slow), 0.63% (fast) | `make handoff` in S8 |
| Abstract under the chip's grid | every tap on its net | 10 taps at 24 placements | `make handoff` in S8 |
| Virus power | 160 mW (estimate) | 89.3 mW (sign-off), 89.15 mW typical and 112.72 mW fast (IR report) | S8 power, `make ir-report` |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It takes about
six and a half minutes on 15 cores.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | Every stage from a clean build to GDS at 8 threads, with the timing ECO stage on sign-off's parasitics of the routes, the hand-off views, the whole sign-off with `--record`, the gate-level checks, the floorplan check, the global-route gate's bad case, the virus IR report and the hand-off checks |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator |
| `make place`, `make route` | Synthesis through detailed placement, or through GDS (the ECO stage included) |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, and memory BIST, on the latest netlist, and their bad cases |
| `make ir-report`, `make ir-report-cases` | The virus IR report at three corners with its traffic table, maps, hot spots and tap currents, and its bad cases |
| `make handoff`, `make handoff-update` | The hand-off views in `build/rlb/handoff` with the IR report, the read-back of every view, the abstract placement check and the timing model check with their bad cases; the update copies the small views into `handoff/` |
| `make route-gate-cases` | The global-route stage on a bad case with most corridor tracks taken away, which must stop on overflow |
| `make congestion-map`, `make density-map` | The global routes' track use with any overflow, drawn over the floorplan, and a stage's cell density in a box (`DENSITY_BOX`) |
| `make model` | The two protocol models (outside CI) |

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions and steps in `tools/README.rst`.
`build/` holds every generated file and is never committed. The layout
runs are recorded in `runs/`, the committed hand-off views are in
`handoff/`.
