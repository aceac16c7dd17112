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
`ID` from tie cells whose outputs are chosen by metal. Release 3.0 is a
full-layer revision for power that keeps the function, the testbench and
the abstract of release 2.0: more registers sit behind clock gates, the
store data reaches the staging entries in groups, and the clock tree is
built for a slower edge, which takes the workload power from 90.66 mW to
79.28 mW. Release 3.1 is a change on metal alone over the base layers of
3.0. No store or lookup port is ready in the cycle in which
`core_rollback` pulses, and the lookup port takes no lookup through a
BIST request. Release 3.2 is a change on metal alone over the base layers
of 3.1. An `INTERVAL` write takes effect at the next interval that opens,
and a new `WATCHDOG` value never meets a due flag formed from the old one.
Release 3.3 is the change of 3.2, made again on the base layers of 3.1,
with the 18 spare flops that it takes on the scan chains, so that the
block is full scan, and `ID` reads 0x524C_4223. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the reviews of the plan and the
design are in `doc/design_review.rst` and the chip owner's notes are in
`doc/integration.rst`.

![Routed rlb](doc/rlb_layout.png)

The picture is the released layout of 3.3, drawn by `flow/picture.tcl`
(`make release-layout`) in run S26 and copied here. The log banks fill the west and
east columns, the process monitor's keep-out stands south of the die
center between the two corridors, the index row sits high in the north,
and the logic fills the strip between them. The spare groups are too
small to show in it; their places and use are listed in
`handoff/rlb_spares.txt` and drawn in `runs/r17_spares_s9.png` (`make
spare-map`).

## Status

Version 3.3. It is release 3.1's layout with a change on metal alone:
the change of 3.2, 66 spare cells wired in (18 flops, 16 muxes, 13
strong buffers and their gates and tie cells), with its 18 spare flops
put on the scan chains of `clk`, 158 nets routed again on Metal1 to
Metal5 and one revision net moved, with no cell added, removed, moved or
resized. Every flop of the block but the open spare flops is on a chain:
8,115 flops in 8 chains. The sign-off command gives **SIGNOFF PASS** on
the layout that `make signoff` built in a clean checkout of commit
2ae4a06 (run S26, `runs/r29_release_3_3.rst`), with `frozen` among its
passed checks, checked against the finished layout of release 3.1 that
the run rebuilt from commit 122d339 and matched to its digests.
The run exited 0 after 70 minutes, with every project check passing, 44
bad cases failing as they must and 61 mutants and unit cases killed, the
timed gate-level runs among them. Run S25 at commit 4f015d2 gave the same sign-off verdict
(SIGNOFF PASS rlb: 31 passed) on the same layout, but the hand-off
read-back still left every spare flop out of its count of scan flops and
failed, which 2ae4a06 mends. `signoff run --release` on S26's build gave
**SIGNOFF PASS rlb: 32 passed** with the release bars, its record check
among them (exit 0). The figures below come from S25 unless their row
names another run. S26's sign-off figures and `runs/signoff.csv` equal
S25's.

Release 3.2 left the 18 spare flops of its change (the held `INTERVAL`,
its flag and the delayed watchdog enable) on no chain, and the floorplan
check exempted every spare flop, so the block was no longer full scan.
The check now fails on a taken spare flop off the chains (run R69 on
3.2's layout: 18 found), and the hand-off comparison asks that each
chain of 3.3 hold 3.1's flops in their order. The commits after 2ae4a06
change only documents and run records.

How to rebuild each release:

| Release | Command | What it builds |
|---|---|---|
| 1.2 | `make base` (or `make release-1.2`) | Commit a3a5fe4's files, extracted with `git archive` into `build/base/src`, built to GDS there at 8 threads, and checked against the digests of `flow/base_layers.txt` (392 s, run R50) |
| 1.3 | `make release-1.3` | Commit 27dec4e's files, extracted into `build/release_1_3/src`, where that commit's own `make release-layout` rebuilds 1.2 and applies the metal change, checked against `flow/release_1_3.txt` (445 s, run R51) |
| 2.0 | `make release-2.0` | Commit e3586d8's files, extracted into `build/release_2_0/src`, where that commit's own `make release-layout` builds the full flow, checked against `flow/release_2_0.txt` (421 s, run R52) |
| 3.0 | `make release-3.0` | Commit 4de223c's files, extracted into `build/release_3_0/src`, where that commit's own `make release-layout` builds the full flow, checked against `flow/release_3_0.txt` (165 s, in S17) |
| 3.1 | `make release-3.1` | Commit 122d339's files, extracted into `build/release_3_1/src`, where that commit's own `make release-layout` rebuilds 3.0 and applies the metal change of its `flow/eco_metal.tcl`, checked against `flow/release_3_1.txt` (digests first recorded by run R56, equal again in S21 and S23) |
| 3.2 | `make release-layout` at commit 71d4854 | That commit's `flow/metal_change.tcl`, which the current one extends, on 3.1's finished database (run S24; the build of the current tree makes 3.3) |
| 3.3 | `make release-layout` (or `make signoff`) | Release 3.1 as above, the current RTL through synthesis, and the metal change of `flow/metal_change.tcl` on 3.1's finished database, in `build/rlb/17_metal_change` |

`flow/eco_metal.tcl`, the metal change of 3.1, stays in the tree for
reference. The build no longer runs it from the tree: `make release-3.1`
runs it at commit 122d339, with that commit's settings. The metal change
of 3.2 alone runs at commit 71d4854; `flow/metal_change.tcl` now makes
that change and puts its spare flops on the scan chains. The full-flow
scripts of `flow/` still run in the tree for `make place`, `make route`
and CI, and the released base layers come from them as they stood at
commit 4de223c.

Closed: the full-size RTL with its testbench, reference model and protocol
models; the three modes' constraints; the outline at RTL freeze; the flow
from synthesis to GDS with its timing ECO stage and global-route gate;
the metal-only change provision of specification section 15; the power
changes of 3.0 (workload power 12.5% below that of 2.0); the two faults
of 3.0 at the ports, mended in 3.1 on metal; the two faults of 3.1 at
the ports, each shown failing on the 3.1 RTL first (directed and
rollback runs) and mended in 3.2 on metal, with eight mutants of the new
terms, each killed; full scan again in 3.3, with the 18 spare flops of
3.2's change on the chains of `clk` and a floorplan check that fails on
a taken spare flop off the chains; `ID` 0x524C_4223 at gate level; sign-off's frozen
check against the base and Metal1 to Metal5 of release 3.1; the list of
changed masks (`handoff/rlb_mask_changes.txt`, Metal2 to Metal5 and Via1
to Via4 against 3.1); the rebuilds of releases 1.2, 1.3, 2.0, 3.0 and
3.1 with their digests; timed gate-level runs of the final netlist at
the slow and fast corners; the traces of 3.0's removal and way 3 setup
losses (`runs/r26_timing_trace.rst`); the floorplan check of the released
layout; the hand-off views and their comparison with 3.1's, each scan
chain holding 3.1's flops in order; every check
of the sign-off command; the gate-level scan shift, reset-state, memory
BIST and refusal checks; the reset-tree report; the virus IR report; the
hand-off checks; the documents' statements of the watchdog's refused
stores, the drain rate, `test_mode`, `INJECT` and the port behaviours
that were left to guessing. Nothing is pending for sign-off.

Open and to note:

- The timed gate-level runs compare the port trace with the RTL run's
  only up to a cycle near each change of a synchronizer's output, since
  the two can resolve a crossing a cycle apart. They drive the inputs at
  the mean arrival of their clock's pins, and the macros' own timing
  checks are reported, not failed on (specification, section 14).
- The flow's settings ask the clock tree for a macro clock lead of
  0.25 ns. The tree of 3.0, which 3.1 to 3.3 keep, gives 0.119 to 0.287 ns over
  the index ways and 0.180 to 0.263 ns over the log macros at sign-off
  (specification, section 11.3, run R55). The east index ways get 0.12 ns,
  and the way 3 read, the worst setup path in 3.1 at +0.537 ns, has a
  lead of -0.056 ns as timed. A full-layer revision is to design this lead, as
  section 11.3 describes.
- Half of the log's lookup reads in the workload's sustained window
  (7,592 of 15,776) give no byte to the response, because the younger
  half's entry holds every byte. That is about 6.5 mW. They stay: which
  entry is younger and full is known only once both are read, and a later
  read of the older entry would miss the lookup bound of 7 cycles (run
  R36, `runs/r23_power_recovery.rst`).
- Sign-off's power estimate multiplies the duty cycles of a macro's
  enables as if they were independent, so it reads the index macros,
  whose chip and read enables are one signal, about 7 mW low, in 2.0, 3.0,
  3.1, 3.2 and 3.3 alike (run R36). For the same reason the log's functional read
  enable was not changed (specification, section 3.3).
- A write data register for each log bank, and gates that hold the log's
  data pins at 0 outside their bank's writes, would save about 1.6 mW,
  but both crowded the bank channels and overflowed global routing (runs
  R42, R43, R47).
- Five mutants of the sign-off command's draw survive, as in 3.0 and 3.1,
  and the scores are 86.7% and 95% against bars of 85% and 70%. Mutant 0 is proved
  equivalent, 29 proved, 94 argued (its proof on the whole block, `make
  mutant-94-proof`, was undecided after 3,000 s and was not run again),
  and 7 and 17 are killed by checks on the macro pins that run in `make
  bench` only (design review, sections 5.3 and 5.4). The 49 own mutants
  of the changes of 1.3, 2.0, 3.0, 3.1 and 3.2 are each killed (`make
  change-mutants`). The checks of `bist_lookup` that bind a lookup's
  reads to the macros' BIST enables read a probe inside the design, so
  they run in `make bench` only, not in sign-off's bench or at gate
  level, where the port checks of the test still run.
- A further rollback in the cycle that would start a held request
  (design review, RV-7) is checked by the unit bench `tb_held_rollback`
  with `WATCHDOG` from 1 to 3 (`make unit`), not by the testbench. With
  `WATCHDOG` at 1 and a checker that keeps offering, the request is held
  again after every sweep and never starts. Each unit bench stops at a
  limit of about twice its own length in simulated cycles, and `make
  unit` also bounds each bench's wall-clock time, so such a bench fails
  instead of stopping the run (bad cases `unit_*_never_ends` for every
  bench, and `unit_held_rollback_never_ready`).
- The index's port B carries about 0.375 writes a cycle for each way
  while a half drains at full rate, and at most 0.25 on average over a
  long run (specification, sections 3.2 and 13). The virus gives 0.249 to
  0.251 over its window.
- If no `STATUS` read falls between a write set up just before a
  rollback and the lead's next store, the reference model accepts the
  request as held or as rolled back; the cases always read `STATUS`.
- Not done: scan patterns (the block hands off none, and patterns made
  on an earlier netlist must be made again), seeds 2 to 5 past global
  routing, and glitch power (sign-off's activity comes from a run without
  cell delays).
- The open spare flops are on no scan chain; a change that takes one
  puts it on a chain (specification, section 10.2), as 3.3 does for its
  18. The chains of `clk` now hold 1,149 to 1,153 flops. The revision
  pairs have no Metal2 blockage, the channel groups stand at the macros'
  pin edges and a group has one XOR (design review, section 7).
- In 3.3 the router lays three nets of 3.2's change beside the clock
  root net `clknet_0_clk`, which adds 24 fF of coupling to it; the way 3
  read's clock comes 34 ps later and its setup slack is 22 ps below
  3.2's (`runs/r29_release_3_3.rst`, section 4). It was traced and left.
- The change of 3.3 takes the 66 cells of 3.2's, of 20 groups. After it 32 groups are
  complete, and the farthest logic cell lies 1443.1 um from a complete
  group (482.3 um after 3.1), so a further change near the interval unit
  or the APB registers has no complete group close by (specification,
  section 15.3). 30 pins of open spare cells lie under fixed wires of 3.1
  that the router cannot reach them through (`make spare-access`), and
  the change leaves those cells out.
- The metal stage names 3.1's nets and pins (`flow/settings.tcl`). They
  are checked when the stage runs, and the equivalence checks prove the
  result, but a full-layer revision must drop the table.
- The testbench's trial that changes `WATCHDOG` from 2 to 7777 passes on
  3.1 as well, since a count that runs under 2 expires within two cycles.
  Going from 1 to a larger value, the due flag of the old value still
  decides one cycle, as the specification's three-cycle rule gives. The
  watchdog count is 16 bits and wraps at 65,536, so after a long run at
  `WATCHDOG` 0 a newly written value meets the count modulo 65,536.
- At the reset `WATCHDOG` of 4096, an `INTERVAL` longer than `WATCHDOG`
  with a lead that places a store in every cycle can time out on cores
  that have not diverged, because the checker is owed stores while a
  comparison waits (specification, sections 2.5 and 6.2, which give the
  rule for setting `WATCHDOG`).
- A statement of the documents was found loose and left: a half is said
  to be free once its entries have had their responses, where it also
  waits for their index invalidations (specification, section 2.6).
- The store and lookup figures are exactly at their limit of 200 (one
  every two cycles), rounded up. Four cycles at each interval start are
  inherent and are given in the specification (section 2.1).

## Targets and results

Each target of the specification and of release 3.3 is listed below with
its measured figure and the run that made it. S25 is `make signoff` in a
clean checkout at commit 4f015d2 (`runs/r29_release_3_3.rst`); S24 is
the release run of 3.2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full scan (requirement 5) | every flop of the block on a chain | every flop but the open spare flops: 8,115 in 8 chains, the 18 taken spare flops among them (3.2: 18 off the chains) | floorplan check and hand-off read-back in S25 and S26, R69 |
| Workload power, typical corner | at most 81.6 mW | 79.36 mW (S24 79.35): macros 42.86, registers 16.84, clock tree 9.55, other logic 10.12, by sign-off's split | S25 power |
| clk setup, slow corner, 5% OCV, 250 ps | at least +0.30 ns in func and mbist | +0.531 ns (S24 +0.553), the way 3 read | S25 slack |
| Hold, fast corner, 50 ps | at least +0.05 ns | +0.076 ns, every mode (S24 +0.077) | S25 slack |
| Shift recovery at the slow corner | at least +2.89 ns | +5.734 ns (S24 +5.735) | S25 slack |
| Recovery and removal, every mode and corner | >= 0 ns | removal +0.332 ns at the fast corner (S24 +0.332), recovery +5.180 ns in func and mbist at the slow corner (S24 +5.189) | S25 slack |
| Port budgets (core 3.3/3.7 ns, AXI 4.2 ns, APB 10 ns) | as specified | met; output hold +0.472 ns slow (S24 +0.472) | S25 sdc, slack, clocks |
| Clock slew at the registers, typical corner | 150 ps | 95.6 ps | S25 clocks |
| Fanout and capacitance | at most 8 loads and 300 fF | within both at every corner | S25 electrical |
| Modes func, shift, mbist | all timed | 60 of 60 slack items | S25 |
| Base layers and Metal1 to Metal5 of release 3.1 | kept but for the listed nets | frozen: 14 of 14 items; no cell removed, moved or resized, 158 nets rerouted (its cells_added of 17 counts the tie-high cells whose outputs the change connected, which have no connection in 3.1's netlist; both DEFs hold 199,916 instances in the same places) | S25 frozen |
| Masks that differ from 3.1 | metal and via up to Metal5 only | Metal2 to Metal5, Via1 to Via4 | `make handoff` in S25 (`handoff/rlb_mask_changes.txt`) |
| Abstract and pin order of 3.1, its chains kept | equal; each chain holds 3.1's flops in order | LEF and pin order equal; 18 spare flops added to chains 0 to 6, no other change | `make handoff-compare` in S26 |
| Global-route overflow, placement seeds 1 to 5 | 0 | 0 at every seed | R48 (3.0's placement, kept in 3.1 to 3.3) |
| Static IR per rail at 1.25 x virus power | within 0.01 point of S17's 0.506% and 0.605% | VDD 0.507%, VSS 0.606% (fast corner, 100.33 mW virus power) | `make ir-report` in S25 |
| Timed gate-level runs, slow and fast corners | each timing-check violation and unknown output traced to its cause, port trace equal to the RTL's | 16 of 16 runs pass, scan shift through the grown chains among them; every violation classed as power-up, synchronizer or reset; workload trace equal over 27,187 cycles, slow `reset_clk` over 4,206 | `make gate-timed` in S25 |
| Store throughput, cycles x 100, rounded up | <= 200 | 200 | S25 bench, workload run |
| Lookup throughput, cycles x 100, rounded up | <= 200 | 200 | S25 bench |
| Drain, cycles x 100 per entry | <= 100 | 100 | S25 bench |
| Lookup latency, cycles | <= 7 | 7 | S25 bench |
| Outline at 53% starting utilization, about 1.3:1 | die 5.40 to 5.46 mm2 | 2664 x 2044.98 um, 5.448 mm2, 1.303:1 | S25 goals, floorplan check |
| Spare groups after the change | the taken cells named, every other group complete | 8 cells of 3.1 and 66 of 3.2 taken, 32 groups complete | floorplan check in S25 |
| Revision of `ID` from tie cell pairs | 0x23 by section 15.5 | 0x23 | floorplan check, memory BIST check in S25, bench |
| Memory BIST and scan shift on the final netlist | pass | pass (8 chains of 1,149 to 1,153 and 60 flops, 12 macros) | `make gate-checks` in S25 |
| DRC, LVS, antennas, routing | clean | pass, pass, pass, pass | S25 and S26 |
| Release bars (`signoff run --release`) | nothing open | SIGNOFF PASS, 32 passed | S26's build |
| Coverage, lines and branches | at least 99.3% and 98.2%, or each loss named | 99.3%, 98.2% (99.30, 98.21), none lost | S25 coverage |
| Mutants, all and control | at least 86.7% and 95% | 86.7% and 95% | S25 mutants |
| Timing models against the block | within 2% | 0.24% (slow), 0.68% (fast) | `make handoff` in S25 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It passed in 584 s
on 4 CPUs, with an empty HOME, in a fresh clone of commit 2ae4a06, and
at 4f015d2 (460 s) before it, beside runs S25 and S26 on other CPUs.

| Target | What it does |
|---|---|
| `make ci` | The expected `ID` check, sign-off's lock, design, bench, coverage and mutant checks on the RTL, the unit testbenches with their bad cases, the bad cases of the expected `ID`, the flow through global placement with its checks, equivalence of that netlist with the RTL, sign-off's early checks on the stitched layout, and the floorplan check with its bad cases |
| `make signoff` | From a clean build: release 3.1 rebuilt from commit 122d339 (which rebuilds 3.0 from 4de223c) and checked with the digest's bad cases, synthesis of the current RTL and the metal change on 3.1's finished database at 8 threads on 8 CPUs, the hand-off views, the whole sign-off with `--record` (its frozen check against 3.1's finished layout), the testbench, unit benches and their cases, the mutants of the changes, the gate-level checks, the timed gate-level runs with their cases, the floorplan check of the released layout, the global-route gate's bad case, the reset-tree report with its cases, the mask comparison's cases, the virus IR report, the hand-off checks and the comparison of the views with 3.1's with its bad case |
| `make base` | Release 1.2 rebuilt from commit a3a5fe4 in `build/base` and checked against `flow/base_layers.txt` |
| `make release-1.3` | Release 1.3 rebuilt from commit 27dec4e in `build/release_1_3` by its own `make release-layout`, and checked against `flow/release_1_3.txt` |
| `make release-2.0` | Release 2.0 rebuilt from commit e3586d8 in `build/release_2_0` by its own `make release-layout`, and checked against `flow/release_2_0.txt` |
| `make release-3.0` | Release 3.0 rebuilt from commit 4de223c in `build/release_3_0` by its own `make release-layout`, and checked against `flow/release_3_0.txt` |
| `make release-3.1`, `make digest-cases` | Release 3.1 rebuilt from commit 122d339 in `build/release_3_1` by its own `make release-layout`, and checked against `flow/release_3_1.txt`; the digest's bad cases on that layout |
| `make release-layout` | The released layout of 3.3, the metal change of `flow/metal_change.tcl` on 3.1's finished database, its GDS and picture |
| `make spare-access` | The pins of open spare cells that the router cannot reach under 3.1's fixed wires, which the metal change leaves out (`SPARE_MEMBERS` names the cells probed) |
| `make change-mutants` | Every testbench run on each sed mutant of the changes of releases 1.3, 2.0, 3.0, 3.1 and 3.2 in `tests/cases`; one run at least must fail |
| `make bench`, `make unit` | The testbench runs and the unit testbenches in the simulator, each run given the expected `ID` of `tests/expected_id.txt` as `+id=`; each unit bench fails at its cycle limit, and after `UNIT_SECONDS` (300 s) of wall-clock time |
| `make unit-cases` | The unit testbenches on each sed case in `tests/cases` (on the RTL or on the bench), on which they must fail: six faults of the drain stop and the held rollback, and eight benches that never end, at least one for each bench, which must fail on the cycle limit |
| `make id-check`, `make id-cases` | The expected `ID` of `tests/expected_id.txt` against every run of `design.json` and section 15.5 of the specification; and its bad cases: runs with a wrong, missing or unreadable value, and damaged copies of `design.json`, the specification and the file |
| `make place`, `make route` | Synthesis through detailed placement (the spare stage included), or through GDS (the ECO stage included); `PLACE_SEED=N` places with another seed than that of the settings |
| `make gate-checks`, `make gate-cases` | Scan shift through every chain, no unknown control output after reset, memory BIST with the expected `ID`, and `CTRL` requests refused after a fatal stop, on the latest netlist, and their bad cases |
| `make gate-timed`, `make gate-timed-cases` | The final netlist in the simulator with an SDF of the slow and of the fast corner written from the released layout and sign-off's parasitics, timing checks on: scan shift, reset state, memory BIST, each reset in mid-traffic, `rollback_ready`, `bist_lookup` and the workload, each port trace compared with the RTL run's; and the damaged SDF files of the bad cases |
| `make check-floorplan`, `make check-floorplan-cases` | The floorplan check of the placed design with its bad cases, every scan flop but the open spare flops in one chain among its parts; with `FLOORPLAN=release`, of the released layout |
| `make ir-report`, `make ir-report-cases` | The virus IR report at three corners with its traffic table, maps, hot spots and tap currents, and its bad cases |
| `make power-breakdown`, `make power-breakdown-cases` | The workload power of the layout at the typical corner by unit, kind, clock gate and net, the macro pins' energy per access, the oversized cells, and its bad cases (run R36) |
| `make power-access` | The macro accesses of the RTL workload run by kind and use, over the whole run and the sustained window |
| `make mutant-94-proof` | The equivalence proof of sign-off's mutant 94 on the whole block (outside CI and sign-off; undecided after 3,000 s) |
| `make handoff`, `make handoff-update` | The hand-off views of the released layout in `build/rlb/handoff`, the spare list among them, with the IR report, the read-back of every view, the abstract placement check and the timing model check with their bad cases; the update copies the small views into `handoff/` |
| `make handoff-compare`, `make handoff-compare-cases` | Each built view against release 3.1's: the abstract but for its antenna figures and the pin order must be equal, each scan chain must hold 3.1's flops in their order with only spare flops added, the others are listed; and its bad cases |
| `make mask-diff-cases` | The per-layer comparison of the 3.3 GDS with 3.1's on a copy with one cell moved, which must list a base layer (the comparison itself runs in `make handoff`) |
| `make reset-report`, `make reset-report-cases` | Depth, insertion delay and loads of the two reset trees on the finished stage at the slow and fast corners (specification, section 9.4), failing on a tree deeper than 12 buffers, a load reached past it or a load other than a spare flop that the tree was not built for, and its bad cases |
| `make route-gate-cases` | The global-route stage on a bad case with most corridor tracks taken away, which must stop on overflow |
| `make congestion-map`, `make density-map` | The global routes' track use with any overflow, drawn over the floorplan, and a stage's cell density in a box (`DENSITY_BOX`) |
| `make spare-map` | The spare groups and revision cells of the released layout, drawn over the floorplan and the spare lattice |
| `make lead-trace`, `make removal-trace` | The clock lead of each index way and log macro over its capture registers at the slow corner, or the reset removal trace at the fast corner, on the released layout with sign-off's parasitics and effective func constraints (after `make handoff-views` or `make signoff`) |
| `make model` | The two protocol models (outside CI) |

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed with their versions and steps in `tools/README.rst`.
`build/` holds every generated file and is never committed. The layout
runs are recorded in `runs/`, the committed hand-off views are in
`handoff/`.
