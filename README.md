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

Version 1.0. The sign-off command gives **SIGNOFF PASS** (30 checks
passed; frozen, levels and faults not applicable; record written) on the
layout that `make signoff` built in a clean checkout of commit 74bd219
(run S5, `runs/r15_release.rst`). Every project check of that run passed:
scan shift, reset state and memory BIST on the final netlist, the
floorplan check, the virus IR report, the read-back of the hand-off views,
the abstract placement check and the timing model check, each with its bad
cases. Every figure below comes from S5 unless the table says otherwise.
One target that the command does not measure is still open, so the run
was not made with `--release`.

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the outline at RTL freeze (53% at the
floorplan); the flow from synthesis to GDS with its wire RC fitted to
sign-off's extraction and the timing ECO on sign-off's parasitics as a
stage of its own; every check of the sign-off command; the gate-level scan
shift, reset-state and memory BIST checks; the floorplan check; the virus
IR report with its hot spots before and after the grid fix; the hand-off
views with the check of the timing models against the block and the check
of the abstract under the chip's grid.

Open, each row in `signoff/pending`:

- Global routing leaves one to a few gcell edges a track over (1 track in
  the released layout, from 253 at the first route at this outline), in
  the corridors at the foot of their density caps or between the index
  ways. The flow's gate lets 40 tracks through, and the router clears them
  with no violation. The target is none. The causes and the changes tried
  are in `runs/r13_outline.rst`.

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
  were widened instead.

## Targets and results

Each target of the specification is listed below with its measured figure
and the run that made it. S5 is the release run of `make signoff` in a
clean checkout at commit 74bd219 (`runs/r15_release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | >= 0 ns | +0.301 ns (func, mbist) | S5 slack |
| Hold, slow and fast, 50 ps | >= 0 ns | +0.074 ns (fast, every mode) | S5 slack |
| pclk 40 MHz, scan shift 20 MHz | >= 0 ns | shift setup +2.211 ns | S5 slack |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met, port skew 0.091 ns | S5 sdc, slack, clocks |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S5 |
| Static IR per rail at 1.25 x virus power | 2% | VDD 0.553%, VSS 0.707% (fast corner, 113.8 mW) | `make ir-report` in S5 |
| Static IR at the workload's power | 1.6% | VDD 0.35%, VSS 0.45% (90.1 mW) | S5 ir |
| Virus hot spots recorded before and after | before and after | R22 0.774% with a starved VSS rail, R26 0.707% with none | `runs/r12_virus_ir.rst` |
| Store throughput, cycles x 100, rounded up | <= 200 | 200 (8,192 stores in 16,366 cycles) | S5 bench, workload run |
| Lookup throughput, cycles x 100, rounded up | <= 200 | 200 | S5 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S5 bench |
| Lookup latency, cycles | <= 7 | 7 | S5 bench |
| Standard cells | about 31,000 (62,000 at most) | 31,423 synthesized | S5 size |
| Outline at 53% starting utilization, about 1.3:1 | die 5.40 to 5.46 mm2 | 2664 x 2044.98 um, 5.448 mm2, 1.303:1, 52.88% at the floorplan | S5 goals, floorplan check |
| Keep-out, a tenth of the die, south of center | 10% | 9.99%, north edge on the center line | floorplan check in S5 |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains, 12 macros in 5,136 cycles) | `make gate-checks` in S5 |
| DRC, LVS, antennas, routing | clean | pass, pass, pass, pass | S5 |
| Global route overflow | none | 1 track (open) | S5 flow, `runs/r13_outline.rst` |
| Coverage, lines and branches | 90% | 99.3%, 98.1% | S5 coverage |
| Mutants, all and control | 85%, 70% | 86.7%, 95% | S5 mutants |
| Timing models against the block | within 2% | 0.31% (slow), 0.65% (fast) | `make handoff` in S5 |
| Abstract under the chip's grid | every tap on its net | 10 taps at 24 placements | `make handoff` in S5 |
| Virus power | 160 mW (estimate) | 90.1 mW (sign-off), 89.99 mW typical and 113.83 mW fast (IR report) | S5 power, `make ir-report` |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It takes about
six and a half minutes on 15 cores.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | Every stage from a clean build to GDS at 8 threads, with the timing ECO stage on sign-off's parasitics of the routes, the hand-off views, the whole sign-off with `--record`, the gate-level checks, the floorplan check, the virus IR report and the hand-off checks |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator |
| `make place`, `make route` | Synthesis through detailed placement, or through GDS (the ECO stage included) |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, and memory BIST, on the latest netlist, and their bad cases |
| `make ir-report`, `make ir-report-cases` | The virus IR report at three corners with its traffic table, maps, hot spots and tap currents, and its bad cases |
| `make handoff`, `make handoff-update` | The hand-off views in `build/rlb/handoff` with the IR report, the read-back of every view, the abstract placement check and the timing model check with their bad cases; the update copies the small views into `handoff/` |
| `make model` | The two protocol models (outside CI) |

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions and steps in `tools/README.rst`.
`build/` holds every generated file and is never committed. The layout
runs are recorded in `runs/`, the committed hand-off views are in
`handoff/`.
