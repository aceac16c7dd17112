.. ======================================================================
.. r15_release.rst   Release 1.0 of rlb
.. ======================================================================

=====================
Release 1.0 of rlb
=====================

1 Verdict
=========

``make signoff`` was run in a clean checkout of commit 74bd219, with an
empty build folder, on 7 CPUs at the fixed 8 threads of the target. It
rebuilt every stage from synthesis to GDS, the timing ECO stage on
sign-off's parasitics of the routes included, built the hand-off views,
ran the whole sign-off with ``--record`` and then the project's own checks,
and ended with exit status 0. The sign-off command's verdict was:

.. code-block:: text

   SIGNOFF PASS rlb: 30 passed; not applicable: frozen, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The hand-off views that it built equal the committed ones byte for byte
(``PASS rebuilt 5 of 5``), which a second build of the same commit in
another clean folder had also shown. ``runs/signoff.csv`` holds the
recorded figures.

2 Main figures
==============

The figures of the release run S5 are listed below.

====================================================  ==============================
Figure                                                S5
====================================================  ==============================
Die                                                   2664 x 2044.98 um, 5.448 mm2
Utilization at the floorplan                          52.88%
Standard cells, synthesized                           31,423
Setup, func and mbist, slow corner                    +0.301 ns
Setup, shift, slow corner                             +2.211 ns
Hold, every mode, fast corner                         +0.074 ns
Port skew, clock skew                                 0.091 ns, 0.268 ns
DRC, LVS, antenna, routing                            pass, pass, pass, pass
Sign-off's IR at its workload power (90.1 mW)         0.35% VDD, 0.45% VSS
Virus IR at 1.25 times, fast corner                   0.553% VDD, 0.707% VSS
Virus power, typical and fast corners                 89.99 mW, 113.83 mW
Store, lookup, drain (cycles x 100), lookup latency   200, 200, 100, 7
Coverage, lines and branches                          99.27%, 98.15%
Mutants, all and control                              86.7%, 95%
Global route overflow                                 1 track
====================================================  ==============================

3 Own checks
============

The project's own checks that ``make signoff`` ran on the released layout
all passed, and every bad case failed with its expected line:

.. code-block:: text

   PASS scan shift: 8 chains, every bit out after exactly its chain length
   PASS reset state: 13 control outputs 0 or 1 at all 1099 samples
   PASS memory BIST: 12 macros passed in 5136 clk cycles
   PASS outline (2664.00 x 2044.98 um, 1.303:1, keep-out 9.99%, 52.88% ...)
   PASS ir: both rails within 1.60 % at 1x and 2.00 % at 1.25x, fast corner
   PASS abstract placement: 10 taps each under a strap of its own net ...
        at 24 placements (6 x positions, 4 strap pitches)
   PASS liberty slow: 2014 figures of 549 ports within 2% (largest 0.31%, ...)
   PASS liberty fast: 2014 figures of 549 ports within 2% (largest 0.65%, ...)

4 What was not run
==================

- The run did not use ``--release``. It would fail on the open item in
  ``signoff/pending`` (the global route overflow).
- The protocol models (``make model``) run outside ``make signoff``. They
  were run at commit 2b2d190, the last change of the RTL, and passed.
- The stricter antenna deck of the closing notes was not run. Sign-off's
  own antenna and DRC checks passed.
- Sign-off's DRC reports that density was not checked.
- CI (``make ci``) was run in a fresh clone with an empty HOME at commit
  c6ac6de and passed in about 6.5 minutes.

5 Open
======

The one open item stands in ``signoff/pending``. Global routing leaves one
gcell edge a track over (1 track in S5), which the flow's gate of 40 tracks
lets through and the router clears with no violation, against the target
of none.
