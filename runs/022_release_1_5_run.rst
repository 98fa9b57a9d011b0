..
   ----------------------------------------------------------------------
   022_release_1_5_run.rst
   Release run of commit 8d2e0f0, stopped
   ----------------------------------------------------------------------

======================================
Run 022: release run of 8d2e0f0
======================================

1. Run
======

``make release`` ran in a fresh clone of commit 8d2e0f0 with an empty build
folder and the locked limits beside it, on the 15 cores of the machine, to sign
off the three products one at a time and then write and check their hand-off
views. Two CI runs and the derivative's layout and its power and IR checks ran
in the working build beside it. The steps that ran are listed below.

.. code-block:: text

   release: PASS signoff-level      zcr                          3318 s
   release: PASS signoff-level      zcr_compact                  3242 s

Both layouts came out with the DEF digests of release 1.4 (``b31fb2ad`` for the
main line, ``7b9d832d`` for the compact derivative), and both were signed off with
``--release``, nothing open, ``record`` passing against the figures of run 019:

.. code-block:: text

   SIGNOFF PASS zcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their own checks passed as in release 1.4: SLVT 12.35% and 11.41%, grid 20.67%
and 24.42% or 24.55%, no shape above M7, outlines 3.988:1 at 51.04% and 55.74%
and 3.174:1 at 64.14% and 69.99%, the four-state run, scan shift through 16
chains of 17,344 flops, and the power sources.

2. Why the run was stopped
==========================

A CI run of the same commit failed one step, the derivative's pin check: its
layout at 8d2e0f0 (run 021, layout 3) had wider M7 and M6 straps at another M7
pitch, so its VDD and VSS strap-end pins no longer matched the main line's.
The release run would have failed the same check in the derivative's step, and
so the run was stopped after the compact derivative's step, and the derivative's
layout of record (layout 4, commit 122a643) was signed off in the working build
instead (run 021). No hand-off views were written in this run, and no release
run of 122a643 was made.
