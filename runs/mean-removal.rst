==================
Tile mean removal
==================

Finding
=======

Runs of the reference model on a compact spot over a bright background showed
that a lane cannot track it. A sigma-2 spot of 1000 counts on a 1000-count
background, drawn at each position so that the background enters at the tile
edges, read (in 1/256 pixel, along x and along y)::

    move (pixels)   0.25    0.5    1      2      3
    along x         0       0      0      692    896
    along y         0       0      0      512    999

The background's DC term sets ``mF`` and with it the product exponent and the
inverse passes' block exponents, and the rounding removes the spot. On a
200-count background a quarter-pixel move read 55/256 along x and 32/256
along y. This is finding 17 of the design review, and the failing model test
was the reason to open the frozen RTL.

Change
======

- The lane sums the pixels of its tile as they are written to the tile buffer,
  starting again at address 0, and latches the rounded mean
  ``m = (sum + 512) >> 10`` at the commit. The first pass takes
  ``8 * (p - m)``.
- Contrast alone gives lane peaks about 100 times lower, so weak tiles
  truncated to 0 and dropped out of the centroid. The lane peak's scale moved
  from ``E - 18`` to ``E - 12``.
- Flat tiles now give a zero result, the ``blend`` case keeps a faint copy of
  the scene in its dark lane, and a new ``exponents`` case reaches ``E = -11``
  (the peak scale's zero branch) and ``E = 16``, the largest exponent found.

The same spot now reads 62, 126, 256, 512 and 768 along x and 62, 127, 256,
512 and 768 along y (``test_spot_on_background``, which fails under
``--fault no-mean``). The sigma-2 spot's lane peak is 182 and the workload's
confidence about 1,500.

Layout
======

The lane grew by 478 synthesized cells (18,643 to 19,121) and its outline,
fixed from the counted cell area at 52.9%, to 1752.00 x 1096.20 um. Two flow
faults showed on the rebuild:

- The tile buffer's clock chain, sized at the clock tree stage on global
  routes, came out at 0.487 ns of lead after extraction, under the 0.5 ns
  floor. The route stage now sizes every chain again on the repaired global
  routes and once more on extracted wires after detailed routing, repairs hold
  on those wires (102 buffers) and routes the touched nets again.
- The top's tree ended its trunk on an inverter, and the clock tree stage
  stopped. The lanes now branch off the last upright trunk net.

=========================  ===================  ===================
SRAM lead, slow corner     before the change    after
=========================  ===================  ===================
u_w0                       0.572 ns             0.549 ns
u_w1                       0.552 ns             0.566 ns
u_w2                       0.595 ns             0.602 ns
u_t                        0.610 ns             0.589 ns
u_p                        0.487 ns             0.605 ns
=========================  ===================  ===================

The first column is the rebuilt lane before the chains were sized on routed
wires, the second the final lane.

Sign-off
========

The first whole run of the rebuilt top failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

Repair at the clock tree stage had taken out the first buffer of trst_n's
reset tree and hung four TAP flip-flops on the port's own net. The stage now
gives an input port its buffer again, beside its pin, wherever repair left a
load on the port's net (trst_n and scan_en on this build).

The recorded whole runs of both levels then gave SIGNOFF PASS.

===========================  =====================  =====================
figure                       lane                   top
===========================  =====================  =====================
setup, slow corner           +0.577 ns (+0.670)     +1.042 ns (+0.978)
hold, fast corner            +0.092 ns (+0.055)     +0.085 ns (+0.078)
IR drop                      0.270% (0.250%)        0.306% (0.299%)
power, BIST window           43.1 mW (43.3)         179.5 mW (180.8)
synthesized cells            19,121 (18,643)        6,169 (6,156)
coverage, lines/branches     97.5% / 97.1%          98.5% / 98.3%
DRC, LVS, router markers     0, clean, 0            0, clean, 0
===========================  =====================  =====================

Figures in parentheses are those of the runs before the change.

The exponents case gained a third frame afterwards, in which lane 3 takes a
step of 8 counts (``mF`` = 21), aimed at a surviving top mutant that holds bit
4 of lane 3's exponent bits at 0. The mutant still survives: in the model it
takes that ``mF`` from 21 to 7, but the inverse passes' block exponents give
the scale back and every result stays the same (test note, mutants). The final
runs, whose figures are above, were made with the new frame.

Own checks on the final build (``make own-checks``, commit 75c84a4):
the floorplan and chain checks pass (16 chains of 765 to 777 flip-flops,
+0.44% over the mean), the shift simulation passes on the final netlists of
both levels (19 passed), every testbench run passes in both simulators (28
passed) and on the final netlists of the top and its four lanes together (12
passed, ``make gate-sim``), and flat
timing passes in all five modes:

=========  ===============  ===============  ===============  ===============
mode       setup, slow      hold, slow       setup, fast      hold, fast
=========  ===============  ===============  ===============  ===============
func       +0.474 ns        +0.056 ns        +2.132 ns        +0.045 ns
shift      +2.408 ns        +0.056 ns        +6.012 ns        +0.045 ns
capture    +0.474 ns        +0.056 ns        +2.132 ns        +0.045 ns
mbist      +0.474 ns        +0.056 ns        +2.132 ns        +0.045 ns
tap        +0.474 ns        +0.056 ns        +2.132 ns        +0.045 ns
=========  ===============  ===============  ===============  ===============

Flat setup (+0.474 ns) is below the top's own +1.042 ns and the lane's
+0.577 ns, since flat timing sees the lanes' registers against the spine's
with real wires where sign-off reads the lanes' timing views. The flat
figures that the README gave before this change came from older run folders
that ``make own-checks`` read by default; that default now names the whole
runs.

Clean rebuild
=============

``make signoff`` from a fresh clone of commit be2ecd2 (39 minutes on eleven
cores) rebuilt both levels to GDS byte for byte as above, gave SIGNOFF PASS at
both levels (lock not applicable outside the project's home) and passed every
own check with the same figures, the full-chip gate-level runs (12 passed) and
their failure demonstration among them. An earlier clean run of commit 6c26ad4
gave the same. ``.ci/run`` on a fresh clone of be2ecd2 passed 16 steps of 16
in 1,241 s.
