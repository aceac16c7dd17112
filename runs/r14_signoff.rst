.. ======================================================================
.. r14_signoff.rst   Whole sign-off runs at the frozen outline
.. ======================================================================

====================================
S3 to S5: sign-off at the outline
====================================

1 Runs
======

Three whole runs of ``signoff run signoff/rlb.toml`` were made at the
frozen outline. S3 took the first routed layout (R22), S4 the layout with
the grid fix, the fitted wire RC and the ECO stage (R26), and S5 is the
release run of ``make signoff`` in a clean checkout, which rebuilt R26
exactly (the hand-off views came out byte for byte equal) and ran with the
busy virus. S4 ran on the files of 20e6d63 with the hand-off views that c45b88b
committed. S3 and S4 ran without ``--record``, so their only failure is
the record check, whose figures still held those of S2 at the old
outline.

===  ======================  =======  =========================================
Run  Layout                  Commit   Verdict
===  ======================  =======  =========================================
S3   R22                     a466c14  29 passed, record failed (not recorded)
S4   R26                     20e6d63  30 passed, record failed (not recorded)
S5   R26, clean checkout     74bd219  SIGNOFF PASS, 30 passed, record written
===  ======================  =======  =========================================

The record check of S4 listed the figures that moved from S2, which are
those of the new outline and the ECO:

.. code-block:: text

   FAIL  record       13 of 19 items passed, 0 s
           fail die_area_um2: 5.4478e+06, recorded as 5.2e+06 (within 1.04e+05)
           fail setup_slack_ns: 0.3013, recorded as 0.090602 (within 0.167)

2 Timing in every mode
======================

Sign-off's worst slack of each mode and corner is listed below, in ns. The
layout with the grid fix (R26) gives back no timing against the layout
before it (R22) in any mode.

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  S3 setup     S4 setup     S3 hold      S4 hold
=====  ======  ===========  ===========  ===========  ===========
func   slow    +0.056       +0.301       +0.241       +0.292
func   fast    +2.475       +2.674       +0.062       +0.074
shift  slow    +2.134       +2.211       +0.241       +0.292
shift  fast    +5.831       +5.884       +0.062       +0.074
mbist  slow    +0.056       +0.301       +0.241       +0.292
mbist  fast    +2.475       +2.674       +0.062       +0.074
=====  ======  ===========  ===========  ===========  ===========

3 Worst paths of func at the slow corner
========================================

The ten worst setup paths of ``clk`` in the func mode at the slow corner of
R26 are listed below, timed on sign-off's slow-corner parasitics with the
func constraints (one path per endpoint). The worst equals sign-off's own
figure of S4 (+0.301 ns).

======  ===============================  ===============================  ======  ================================
Slack   From                             To                               Stages  What limits it
======  ===============================  ===============================  ======  ================================
+0.302  u_log.g_bank[0].decoded_q[70]    u_lookup.core_lkup_rsp_data[24]  17      two long wires: 177 fF on a
                                                                                  buf_1 (1.07 ns), 123 fF on an
                                                                                  a22oi_1 (1.25 ns)
+0.358  u_log.g_bank[1].captured_q[54]   u_log.g_bank[1].decoded_q[72]    13      ECC decode; the register drives
                                                                                  216 fF (1.25 ns)
+0.365  u_log.g_bank[0].decoded_q[70]    u_lookup.core_lkup_rsp_data[27]  17      as the first
+0.392  bank 3 high macro                u_log.g_bank[3].captured_q[76]   2       macro read, 6.85 ns
+0.409  bank 1 high macro                u_log.g_bank[1].captured_high_q  2       macro read, 6.82 ns
+0.413  bank 3 low macro                 u_log.g_bank[3].captured_q[11]   2       macro read, 6.84 ns
+0.429  bank 3 low macro                 u_log.g_bank[3].captured_q[12]   2       macro read, 6.84 ns
+0.434  u_log.g_bank[0].decoded_q[70]    u_lookup.core_lkup_rsp_data[29]  17      as the first
+0.445  u_lookup.block_next              u_log.g_queue[4].queue_q[68]     11      long wires on a buf_1 (1.07 ns)
                                                                                  and an inv_1 (1.05 ns)
+0.447  u_log.g_bank[0].decoded_q[70]    u_lookup.core_lkup_rsp_data[26]  17      as the first
======  ===============================  ===============================  ======  ================================

Two kinds of path bind. The lookup merge reads the west banks' read
registers across the corridor and drives the lookup response registers at
the west edge, and the repair leaves small drivers on its long wires. The
read of each log macro takes 6.8 ns of the 8.33 ns period, and its capture
register stands beside the macro, 0.25 ns behind its clock (the macros'
clock lead). None of these paths is within 0.3 ns of the limit.

4 Release run
=============

S5 rebuilt R26 from a clean checkout, with the timing of every mode equal
to S4's to the picosecond, and took the busy virus of the testbench, which
raised sign-off's power figure from 81.1 mW (S4) to 90.1 mW. Its record
is ``r15_release.rst``.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  drc          3 of 3 items passed, 2334 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rlb: 30 passed; not applicable: frozen, levels, faults, record
