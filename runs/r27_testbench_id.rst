.. ======================================================================
.. r27_testbench_id.rst   Expected ID, unit bench limits, macro lead
.. ======================================================================

==========================================================
S18 to S20: expected ID, unit bench limits and macro lead
==========================================================

1 Changes
=========

The next full-layer revision moves ``ID`` by specification section 15.5,
and its testbench must stay that of release 3.1. Up to commit 122d339 the
expected ``ID`` was a constant in ``tb/rlb_tb.sv``, ``tb/rlb_ref.sv`` and
``tests/unit/tb_apb_regs.sv``. It now stands once, in
``tests/expected_id.txt`` (524C4221), and every run takes it from there as
``+id=``. No RTL, constraint, flow or layout file changed, and release
3.1 stays as run S17 built it. The commits after 122d339 are listed
below.

=======  ==============================================================
Commit   Change
=======  ==============================================================
fb40bda  Release 3.1 recorded (README, run records, sign-off figures)
ca56ab8  README and record: the CI run at fb40bda
f01a39d  Expected ``ID`` from ``tests/expected_id.txt``; ``make id-check``
         and ``make id-cases``
c38f95d  Cycle limit on every unit bench; two bad cases that never end
f51e410  ``make lead-trace``: the lead trace of all twelve read macros
39a7b9f  Specification, section 11.3: the macro clock lead
=======  ==============================================================

The Makefile passes ``+id=`` to the testbench runs of ``make bench``,
``make change-mutants``, ``make power-access``, the virus run of the IR
report, the unit benches, ``make gate-checks`` (which read the
specification before) and ``make gate-timed`` (the memory BIST run, each
testbench run and the RTL run beside it). ``design.json`` cannot read a
file, so each of its twelve runs carries ``+id=524C4221``, and sign-off's
bench, gate-level, coverage and mutant runs take it from there. Sign-off
names a run after its plusargs (``test=directed,id=524C4221``), so the
``[power]`` key ``workload = "test=workload"`` of ``signoff/rlb.toml``
was taken out. Sign-off's default, the run named after the workload,
is the same run, and S18's power figure equals S17's.

``make id-check`` (``scripts/id_check.py``) reads the file, every run of
``design.json`` and the first statement of what ``ID`` reads in the
specification, and fails unless all give one value. ``make ci`` runs it
first. The changed lines of ``tb/`` against 122d339 are these:

=========================  ==========================================================
Lines                      Reason
=========================  ==========================================================
``rlb_tb.sv``, line 36     The constant ``ID_VALUE`` (``32'h524C_4221``) replaced by
                           19 lines: a comment, the variable ``ID_VALUE`` and its
                           read from ``+id=``, which ends the run at cycle 0 with
                           ``CHECK FAIL`` and ``BENCH FAIL`` unless it gives eight
                           hexadecimal digits. The bench then holds no value.
``rlb_ref.sv``, line 74    The same constant taken out of the reference model
``rlb_ref.sv``, 19 lines   The model's own read of ``+id=`` with the same failure
after line 85              at cycle 0
=========================  ==========================================================

No other line of ``tb/`` differs from 122d339. ``tests/unit/tb_apb_regs.sv``
reads ``+id=`` the same way and fails with ``FAIL tb_apb_regs: no
expected ID``. The expect line of the gate-level case
``memory_bist_revision_flipped`` no longer names the value.

Each unit bench instantiates ``tests/unit/unit_limit.sv`` with its name,
its clock period and a limit in cycles of that clock, about twice its own
length. At the limit it prints ``FAIL <bench>: not ended within its limit
of N cycles of P ns`` and stops. ``make unit`` also stops a bench after
``UNIT_SECONDS`` (300 s) of wall-clock time, for a hang in which no time
passes, and shows the bench's FAIL line. The lengths were read from the
benches' own end lines.

==================  ==========  ==============  ===========
Bench               Period, ns  Length, cycles  Limit
==================  ==========  ==============  ===========
tb_sync_cells       8.0         41              100
tb_ecc              1.0 (step)  9,177           20,000
tb_store_port       8.0         3,466           8,000
tb_apb_regs         8.334       69,377          140,000
tb_bist             8.0         30,794          64,000
tb_drain_stop       8.334       758             2,000
tb_held_rollback    8.334       49,348          100,000
==================  ==========  ==============  ===========

2 Bad cases
===========

Each bad case below was run and failed as it must (``make id-cases`` and
``make unit-cases`` at c38f95d, and again in the CI run of section 4).

===================================  ==============================================================
Case                                 Failure
===================================  ==============================================================
id_run_wrong_value                   ``CHECK FAIL  cycle 545  ID reads 524c4221, expected 524c4220``
id_run_missing                       ``CHECK FAIL  cycle 0  no expected ID: +id= must give eight
                                     hexadecimal digits``
id_run_unreadable (``+id=0x...``)    the same line at cycle 0
id_run_unit_missing                  ``FAIL tb_apb_regs: no expected ID``
id_check_design_json_value           ``run '+test=bist +id=0BAD0BAD' gives +id=0BAD0BAD, the
                                     expected ID is 524C4221``
id_check_design_json_missing         ``run '+test=ecc' gives +id= 0 times, expected once``
id_check_spec_value                  ``ID reads 0x0BAD_0BAD, the expected ID is 524C4221``
id_check_file_two_values             ``2 value lines, expected one``
unit_held_rollback_never_ends        ``FAIL tb_held_rollback: not ended within its limit of
                                     100000 cycles of 8.334 ns``
unit_held_rollback_never_ready       the same line
unit_<bench>_never_ends, for the     the same line, naming that bench and its own limit
other six benches
===================================  ==============================================================

In ``unit_held_rollback_never_ends`` the last flush case with
``WATCHDOG`` at 1 keeps the checker offering until a million releases
have met a further rollback, so 24 of the 25 cases end and the last
holds the request for ever. In ``unit_held_rollback_never_ready`` the
interval unit never sets ``ready``, so the bench's first reset waits. The
six other ``never_ends`` cases, added at the last commit of this record,
make each of the other benches wait for ever before its verdict (for
``tb_ecc``, which has no clock, its 1 ns steps count). The wall-clock bound was seen to fail once by hand, with ``UNIT_SECONDS=0.05``
(``FAIL tb_bist: no end within 0.05 s of wall-clock time``).

3 Macro clock lead
==================

Specification section 11.3 now gives the lead that the settings ask
(0.25 ns) and the leads of 3.1's tree for each index way and log macro,
with the causes of the east ways' shortfall. The tree-stage leads come
from ``macro_lead.rpt`` of 3.0's tree stage, which S18 built again from
4de223c. The sign-off leads come from run R55, ``make lead-trace`` at
f51e410 on S18's layout and sign-off parasitics. R55's way figures equal
those of ``runs/r26_timing_trace.rst`` for S17's layout, and its timed
way 3 path has S17's slack::

   macro                                  macro capture    lead  flops   worst
   u_index.g_way[0].u_sram.u_macro/A_CLK   1.909   2.197   0.287     32   0.844
   u_index.g_way[1].u_sram.u_macro/A_CLK   2.082   2.205   0.123     32   0.582
   u_index.g_way[3].u_sram.u_macro/A_CLK   2.078   2.197   0.119     32   0.537
   u_log.g_bank[0].u_low.u_macro/A_CLK    1.940   2.119   0.180     64   0.856
   u_log.g_bank[3].u_low.u_macro/A_CLK    1.908   2.172   0.263     64   1.027

A first run of the same script in the layout tool's timer gave 0.526 ns
on the way 3 path (A_DOUT slew 0.121 against 0.095 ns), 11 ps below
sign-off's. The target now runs it in OpenROAD, as the trace of r26 was
run. The cause of the difference was not traced.

4 Runs
======

The runs on these commits are listed below.

=====  ========  ==========================================  ==============================================
Run    Commit    What                                        Result
=====  ========  ==========================================  ==============================================
S18    c38f95d   ``make signoff`` in a clean checkout, 8     SIGNOFF PASS rlb: 31 passed, exit 0, 3,272 s
                 threads on 8 CPUs, empty build folder
S19    c38f95d   ``signoff run --only lock,bench,coverage,   PASS 4 of 4 in about 350 s
                 mutants``, own output folder, 4 CPUs
R55    f51e410   ``make lead-trace`` on S18's build          Section 3
S20    5de3a8b   as S19, in a fresh clone, 8 CPUs            PASS 4 of 4, exit 0, 203 s
CI     5de3a8b   ``.ci/run``, empty HOME, fresh clone, 4     exit 0, 402 s
                 CPUs
=====  ========  ==========================================  ==============================================

S18 rebuilt 3.0 from 4de223c with equal digests (both digest cases
failing), made the metal change and ran the whole sign-off and every
project check. It gave the figures of S17: power 79.29 mW, setup +0.537
ns, hold +0.077 ns, coverage 99.29% and 98.20%, mutants 86.7% and 95%,
virus IR 0.506% (VDD) and 0.605% (VSS) at 1.25 times 100.26 mW, and a
``runs/signoff.csv`` equal to the committed one. Its bench, gate-level
and mutant runs of sign-off passed with ``+id=`` from ``design.json``.
Inside it ``make bench`` passed 12 of 12 runs, ``make unit`` 7 of 7
benches, ``make unit-cases`` killed 6 of 6 cases (the two that never end
on their limit), ``make change-mutants`` killed 41 of 41 mutants, ``make
gate-checks`` passed 4 of 4 with ``ID`` 0x524C4221 read by the memory
BIST check, ``make gate-cases`` failed every case as it must, and ``make
gate-timed`` passed 16 of 16 runs in 92 s, with the workload trace equal
to the RTL's over 27,187 cycles and the slow ``reset_clk`` trace cut at
4,129 of 4,206 cycles, as in S17. All 40 bad cases that print "fails as
it must" did so.

S19 gave the figures of S17 for the checks that run the testbench:
lock 2 of 2, bench 16 of 16, coverage 99.29% of lines and 98.20% of
branches, mutants 86.7% and 95% with the same five survivors (0, 7, 17,
29, 94). ``make id-check``, ``make id-cases`` (8 of 8), ``make unit`` and
``make unit-cases`` passed by hand at c38f95d. S20 gave the same at
5de3a8b, the commit that recorded S18, with ``tb/`` and the tests as at
c38f95d. CI at 5de3a8b ran ``make id-check``, sign-off's lock, design,
bench, coverage and mutant checks, the unit benches with their six cases,
the eight ``ID`` cases, the flow through global placement, equivalence,
the early checks and the floorplan check with its cases, and exited 0.

The six further ``never_ends`` cases came after 5de3a8b. With them
``make unit-cases`` killed 12 of 12 cases by hand, the eight that never
end each on its bench's limit. CI in a fresh clone of that commit,
9cb4c7e, killed the 12 cases and exited 0 in 415 s.

5 Not run
=========

``make signoff`` was not run again after c38f95d. The commits after it
change the specification's text, a report script and its make target,
the README and this record. Since ``doc/spec.rst`` is among the inputs of
the metal stage's stamp, a build at a later commit redoes that stage; its
script does not read the specification. ``make gate-timed`` ran inside S18
only.
