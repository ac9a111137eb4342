=====================================
Whole runs with the faint_load case
=====================================

Lane 3's exponent bit mutant (``cycle_bits[4]`` held at 0) survived the top's
earlier whole runs. The ``faint_load`` case, added to ``+test=corners``,
changes every result after its first frame under that mutant (test note,
Mutants the bench does not catch), and the planted fault
``tests/faults/lane3_exponent_bit4.patch`` joins the top's sign-off
configuration. Only the bench and the configuration changed, so both levels
were run again whole, at commit 69a0286, on the same layouts.

::

    trk_lane  mutants  all 93.333 % (at least 85), 28 of 30 caught
    trk_top   mutants  all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    trk_top   faults   lane3_exponent_bit4 caught by bench:run/test=corners: BENCH FAIL:
              result 1: got 00047fffd30004b3 (dx 71 dy -45 confidence 1203),
              expected 00049fffd40004c1 (dx 73 dy -44 confidence 1217)
    SIGNOFF PASS trk_lane: 30 passed; not applicable: frozen, rebuilt, levels, goals
    SIGNOFF PASS trk_top: 32 passed; not applicable: frozen, rebuilt

=========================  ================  ================
figure                     before            after
=========================  ================  ================
top mutants, all           86.7%             90.0%
top mutants, control       95%               95%
lane mutants, all/control  93.3%/90%         93.3%/90%
top setup, hold            +1.042/+0.085 ns  +1.042/+0.085 ns
=========================  ================  ================

Every recorded figure stayed within the sign-off's 2% of ``runs/signoff.csv``.
The own checks on the same build passed, the full-chip gate-level corners
run with ``faint_load`` among them.

A first attempt ran the two levels side by side. The top's LVS then found
no sign-off of the lane, whose run had emptied its folder, and stopped with
an error. That run was ended, and the top was run again after the lane.

Clean rebuild
=============

``make signoff`` from a fresh clone of commit 49a83e0 (46 minutes on eleven
cores) rebuilt both levels to GDS byte for byte as the runs above, gave
SIGNOFF PASS at both levels (lock not applicable outside the project's home)
and passed every own check, the strict antenna check (0 markers, 550 s) and
the stuck-at coverage estimate (94.10% lane, 94.12% top) among them.
``.ci/run`` on fresh clones passed 18 steps of 18, in 1,063 s at commit
49a83e0 and in 1,054 s at commit d9fb0c6, whose only change is the bench task
shared by ``exponents`` and ``faint_load``.
