==============
Top placement
==============

The top was floorplanned around the lane's abstract, swapped to scan
flip-flops (except the 19 TAP flip-flops in ``u_tap.u_control``), given its
TopMetal2 grid and placed, before the lane had timing views.

- The die is 3531.36 um square. The channel between the lanes is 39.84 um
  rather than 40, so that the mirrored lanes' pins stay on the top's routing
  tracks. The arm is 1346.52 um tall.
- The grid has 46 straps a net, 20 um wide, each centred on a lane TopMetal1
  pin of its net, 17.8 um apart. The grid stage checks TM2.bR on every pair of
  lines (94 lines, no violation).
- The five taps a rail sit on the bars at x = 353, 1059, 1766, 2472 and
  3178 um, VDD at y = 3516.36 um and VSS at y = 15.0 um.

========================  ===========
figure                    value
========================  ===========
setup WNS, slow corner    +1.144 ns
setup TNS                 0
hold WNS, slow / fast     +0.251 / +0.073 ns
top flip-flops on chains  1,510
========================  ===========

These figures leave out every path into and out of the lanes, because no lane
Liberty view existed yet; the unconstrained-endpoint check reported them as
not judged.
