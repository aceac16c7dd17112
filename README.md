# Pipewort-RLB

Pipewort-RLB is the redo-log store buffer of a dual-redundant flight-control
processor. Two cores run the same code, the checker a fixed slip behind the
lead. The block holds the lead core's cacheable stores in a log until the
CRC-32 signatures of both cores agree over an interval, answers the lead
core's loads from the held stores, and drains every confirmed interval to
memory over a 64-bit AXI4 write port. A mismatch discards the interval and
signals rollback. It is one flat block, `rlb`, in IHP SG13G2 at 120 MHz,
with about 31,000 standard cells, four two-port 512x32 index macros and
eight single-port 512x64 log macros. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review of the plan is `doc/design_review.rst` and the chip owner's notes
are `doc/integration.rst`.

![Routed rlb](doc/rlb_layout.png)

The picture is the routed layout, drawn by `flow/picture.tcl` (`make
route`) and copied here. The log banks fill the west and east columns, the
process monitor's keep-out stands south of the die center, the index row
sits high in the north, and the logic fills the strip between them.

## Status

The sign-off command gives **SIGNOFF PASS** at commit 93471f1 (29 checks
passed; frozen, rebuilt, levels and faults not applicable, and record
written by that run), on the RTL frozen at b80a90d. The layout was built by `make signoff`
in a clean checkout at b12e931, and its finish stage was run again at
93471f1 (runs S1 and S2 in `runs/r10_signoff.rst`). The
project's own checks of that layout pass as well. Two targets that the
command does not measure are still open, so the block is not yet handed
over as signed off: they stand in `signoff/pending` with their figures.
Every figure below comes from run S2 unless the table says otherwise.

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the flow from synthesis to GDS with
the timing ECO; every check of the sign-off command; the gate-level scan
shift, reset-state and memory BIST checks; the virus IR report; the
hand-off views (`make handoff`); RTL freeze.

Open:

- The outline. The scan-inserted netlist at freeze fills 55.4% of the
  2600 um by 2000 um core less the keep-out, against the 53% start. 53%
  needs a die of 2657 um by 2044 um, which the limits do not yet hold.
- The IR hot spots are recorded, but no strap or via has been added, so
  there is no map after a fix.
- Review findings FR-2 (the corridors beside the keep-out are 70% to 84%
  full) and FR-3 in `doc/design_review.rst`.
- Four mutants survive: the slot count on rollback, an extra drain read,
  a BIST compare bit (caught only with a faulty macro, which the unit and
  gate-level BIST checks use) and a busy term of the log. Each was shown
  to leave every output unchanged on the runs, or needs a faulty macro.

## Targets and results

Each target of the specification is listed below with its measured figure
and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | >= 0 ns | +0.091 ns (func, mbist) | S2 slack |
| Hold, slow and fast, 50 ps | >= 0 ns | +0.073 ns (fast) | S2 slack |
| pclk 40 MHz, scan shift 20 MHz | >= 0 ns | shift setup +2.243 ns | S2 slack |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met, port skew 0.126 ns | S2 sdc, slack, clocks |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S2 |
| Static IR per rail at 1.25 x virus power | 2% | VDD 0.54%, VSS 1.10% | `make ir-report` on S2's layout |
| Static IR at the workload's power | 1.6% | 0.57% (6.8 mV) | S2 ir |
| Store throughput, cycles x 100 | <= 200 | 200 (8,192 stores in 16,401 cycles, 200.2 before the bench rounds it; 200.4 in the DR-5 window) | S2 bench, workload run |
| Lookup throughput, cycles x 100 | <= 200 | 200 (8,201 lookups in 16,400 cycles) | S2 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S2 bench |
| Lookup latency, cycles | <= 7 | 7 | S2 bench |
| Standard cells | about 31,000 (62,000 at most) | 31,165 synthesized | S2 size |
| Utilization at start | 53% | 55.4% at the floorplan, 52.0% of the core placed | spec section 1, S2 placement |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains, 12 macros) | `make gate-checks` on S2's layout |
| DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | S2 |
| Coverage, lines and branches | 90% | 99.3%, 98.1% | S2 coverage |
| Mutants, all and control | 85%, 70% | 90%, 95% | S2 mutants |
| Virus power | 160 mW (estimate) | 79.9 mW (sign-off), 60.2 mW (IR report, typical) | S2 power |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It takes about six
minutes on 15 cores.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | Every stage from a clean build to GDS, with the timing ECO on sign-off's parasitics of the routes, the whole sign-off, the gate-level checks, the floorplan check, the virus IR report and the hand-off views |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator |
| `make place`, `make route` | Synthesis through detailed placement, or through GDS (sign-off's parasitics of the routes and the timing ECO included) |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, and memory BIST, on the latest netlist, and their bad cases |
| `make ir-report`, `make handoff` | The virus IR report, and the hand-off views in `build/rlb/handoff` |
| `make model` | The two protocol models (outside CI) |

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions and steps in `tools/README.rst`.
`build/` holds every generated file and is never committed. The layout
runs are recorded in `runs/`.
