R31: release 2.1 from a clean checkout, and CI
==============================================

CI
--

``.ci/run`` on a clean clone of commit 4e4524c, with an empty home folder,
alone on the machine. From this commit CI runs the sign-off command's source
checks of ``pic_lane_v2`` and ``pic_top_dump`` on cores 0 to 7 while the
layouts and their checks run on cores 8 to 14, at four threads as always.
It passed in 1,156 s (19 minutes), and again on commit 7af1de0, after the
change of ``make dump-top`` below, in 1,074 s (18 minutes)::

   ci: make ci ended with status 0 after 1156 s      4e4524c
   ci: make ci ended with status 0 after 1074 s      7af1de0

The layouts came out byte for byte as those of runs R25 and R29 (release 2.1's
final DEF and GDS have the same hashes as the working build's). The source
checks passed at both levels (lock, design, bench, coverage, mutants), and so
did the early checks of release 2.0's placed levels, the floorplan and
layout checks of releases 1.0, 2.0 and 2.1, the frozen floorplan, the spare
tables, the clock checks, flat timing of release 2.1, the equivalence proofs
and the 19 testbench runs of ``make fix-bench``. A first CI run on commit
d7c1821, with the source checks ahead of the layouts as before, was stopped
after 8 minutes: the lane's source checks alone had taken that long, which
put the whole run at about 45 minutes, although the history's source checks
had already moved to ``make signoff-history``.

make signoff
------------

``make signoff`` on a fresh clone of commit 42f41f0, with empty build and
home folders, on 12 cores (``CPUS=0-11 SIGNOFF_CORES=12``) failed after
3,829 s::

   SIGNOFF PASS pic_lane_v2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF FAIL pic_top_dump (not signed off): 29 passed; failed: gatesim, size, equiv, record

The sign-off command reads the synthesis of the changed RTL
(``build/dump/pic_top/synth.v``), which ``make signoff`` did not build
before the command ran: only ``make dump-equivalence`` asked for it, and CI
runs that. ``make dump-top`` now builds it with the layout (commit 336667f).
The rest of that run passed: the layouts came out byte for byte as before,
and the project's own checks of releases 2.0 and 2.1, which built the
synthesis on their way, passed (scan shift 890 cycles, reset simulation with
one signature, flat timing, both equivalence proofs, six masks changed and
the base layers identical, 45 instances changed, the abstract kept, 19
testbench runs).

``make signoff`` on a fresh clone of commit 336667f, the same way, then
passed in 3,791 s, every step with status 0::

   SIGNOFF PASS pic_lane_v2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_dump: 33 passed; not applicable: rebuilt

``record`` passed at both levels against the figures of runs R27 and R30, and
the final DEF and GDS of every level came out byte for byte as those of runs
R25 and R29. The own checks passed as in run R29: flat timing with release
2.0's lane in all four placements (setup +0.322 ns at ss, hold +0.105 ns at
ff), the clock checks, the floorplan and layout checks (two open rows at the
top), the spare tables, the SRAM margins, both equivalence proofs, scan shift
through all 24 chains (890 cycles), the reset simulation (12 runs,
signature a92765598a700856), the base layers and masks against release 2.0
(six masks changed), the changed-instance count (45), the abstract against
release 2.0's, and the 19 testbench runs beyond the bench list. The commits
after 336667f change documents and records only.
