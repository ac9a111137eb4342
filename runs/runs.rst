====
Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.255 ns of setup uncertainty (0.225 ns
at the 7.5 ns of the 1.2 grade), hold at the fast corner unless noted; before
the clock tree the clocks are ideal. Area is
standard-cell area without fill. The record of each run is the file named in
the last column.

=====  ===============================  ==============  ========  =======  ===============  ==========  =========  ===========  ===========================
level  run                              stage reached   WNS ns    TNS ns   hold WNS ns      overflow    DRC        area um2     record
=====  ===============================  ==============  ========  =======  ===============  ==========  =========  ===========  ===========================
lane   first synthesis                  synthesis       -         -        -                -           -          277,744      synthesis-first.rst
top    first synthesis                  synthesis       -0.42     -        -                -           -          118,582      synthesis-first.rst
lane   capture strip of four rows       placement       -1.18     -        -                -           -          -            lane-place.rst
lane   first placement                  placement       +0.125    0        -0.286 (ideal)   0.092       -          -            lane-place.rst
lane   placement with stitched chains   placement       +0.245    0        -0.288 (ideal)   -           -          -            lane-place.rst
top    placement without lane views     placement       +1.144    0        +0.073           -           -          -            top-place.rst
lane   route, first sign-off            sign-off        +0.320    0        +0.087           39 reserve  0          375,207      lane-route.rst
lane   route, third sign-off            sign-off        +0.670    0        +0.055           36 reserve  0          376,314      lane-route.rst
lane   whole run, recorded              sign-off PASS   +0.670    0        +0.055           36 reserve  0          376,314      lane-route.rst
top    route, first whole run           sign-off        +1.060    0        +0.086           0           1,321      162,621      top-route.rst
top    route, edge-detail abstract      final           +0.689    0        +0.074           0           0          -            top-route.rst
top    whole run, one n-well marker     sign-off        +0.978    0        +0.078           0           1          164,996      top-signoff.rst
top    whole run, recorded              sign-off PASS   +0.978    0        +0.078           0           0          164,996      top-signoff.rst
lane   tile mean, chains sized at CTS   final, failed   +0.371    0        +0.039           14 reserve  0          384,248      mean-removal.rst
lane   tile mean, chains sized routed   sign-off PASS   +0.577    0        +0.092           10 reserve  0          376,869      mean-removal.rst
top    tile mean, trst_n unbuffered     sign-off        -         -        -                0           -          -            mean-removal.rst
top    tile mean, port buffer restored  sign-off PASS   +1.042    0        +0.085           0           0          167,596      mean-removal.rst
lane   whole run, faint_load case       sign-off PASS   +0.577    0        +0.092           10 reserve  0          376,869      faint-load.rst
top    whole run, faint_load case       sign-off PASS   +1.042    0        +0.085           0           0          167,596      faint-load.rst
top    lane antenna areas, 34 diodes    sign-off part   +0.938    0        +0.084           0           0          -            lane-antenna-abstract.rst
top    channel resets isolated, filled  sign-off part   +1.042    0        +0.088           4 reserve   0          -            top-channel.rst
lane   closure, kit Liberty 0.1.4       sign-off PASS   +0.474    0        +0.071           10 reserve  0          376,869      release-1.0.rst
top    closure, lanes inset, filled     sign-off        +0.620    0        +0.041           0           0          162,759      release-1.0.rst
lane   release run, clean clone         sign-off PASS   +0.474    0        +0.071           10 reserve  0          376,869      release-1.0.rst
top    release run, clean clone         sign-off PASS   +0.620    0        +0.041           0           0          162,759      release-1.0.rst
both   hand-off read, per-corner SDC    hand-off        -         -        -                -           -          -            handoff.rst
lane   observe ECO, first               final           +0.379    0        +0.086           -           0          383,419      eco-observe.rst
top    1.1 run on the first ECO         sign-off, cut   +0.620    0        +0.041           0           1 routing  162,759      eco-observe.rst
lane   ECO off chain ends, ties fixed   final           +0.380    0        +0.092           -           0          383,403      eco-observe.rst
lane   ECO with top and edge keep-outs  sign-off part   +0.474    0        +0.086           -           0          383,403      eco-observe.rst
top    routing check, new abstract      sign-off part   -         -        -                0           0          -            eco-observe.rst
lane   1.0, release run of 1.1          sign-off PASS   +0.474    0        +0.071           10 reserve  0          376,869      eco-observe.rst
top    1.0, release run of 1.1          sign-off PASS   +0.620    0        +0.041           0           0          162,759      eco-observe.rst
lane   1.1 release run, recorded        sign-off PASS   +0.474    0        +0.086           -           0          383,403      eco-observe.rst
top    1.1 release run, recorded        sign-off OPEN   +0.620    0        +0.041           0           0          162,759      eco-observe.rst
both   hand-off read of 1.1             hand-off        -         -        -                -           -          -            eco-observe.rst
lane   ECO, held nets                   route, failed   -         -        -                -           13 access  -            eco-observe.rst
lane   ECO, held, cells keep off        final           +0.380    0        +0.092           -           0          383,403      eco-observe.rst
lane   ECO, clock neighbours held       final           +0.380    0        +0.093           -           0          383,403      eco-observe.rst
lane   ECO, free track by clock wires   sign-off part   +0.474    0        +0.088           -           0          383,403      eco-observe.rst
lane   ECO, port nets held              sign-off part   +0.474    0        +0.088           -           0          383,403      eco-observe.rst
top    held ECO's abstract, routing     sign-off part   +0.620    0        +0.041           0           0          -            eco-observe.rst
lane   route repairs run again on ECO   measurement     +0.380    0        +0.091 (flow)    -           -          -            eco-observe.rst
lane   1.0, release run of held ECO     sign-off PASS   +0.474    0        +0.071           10 reserve  0          376,869      eco-observe.rst
top    1.0, release run of held ECO     sign-off PASS   +0.620    0        +0.041           0           0          162,759      eco-observe.rst
lane   1.1 held ECO, release run        sign-off PASS   +0.474    0        +0.088           -           0          383,403      eco-observe.rst
top    1.1 held ECO, release run        sign-off OPEN   +0.620    0        +0.041           0           0          162,759      eco-observe.rst
both   hand-off of both, held ECO       hand-off        -         -        -                -           -          -            eco-observe.rst
lane   1.2 grade, first at 7.5 ns       placement       -0.728    -25.550  -0.278 (ideal)   -           -          -            grade-133.rst
lane   1.2 grade, first route           final           +0.263    0        +0.086           -           0          386,126      grade-133.rst
lane   1.2, rst_n chain, 1.0 budgets    final           -0.472    -21.734  +0.102           -           0          387,269      grade-133.rst
lane   1.2, balanced reset tree         final           -0.006    -0.006   +0.095           -           0          393,159      grade-133.rst
lane   1.2, setup repair extracted      final           +0.071    0        +0.105           -           0          393,454      grade-133.rst
top    1.2, pins of 1.0, resets first   final           -0.044    -0.066   +0.066           -           0          -            grade-133.rst
top    1.2, setup repair extracted      final           +0.048    0        +0.066           -           0          -            grade-133.rst
top    1.2, router fault at lane pin    route, failed   -         -        -                -           1          -            grade-133.rst
lane   1.2, lane pin vias, outputs 5.0  final           +0.465    0        +0.109           -           0          -            grade-133.rst
top    1.2, lane pin vias               final           +0.302    0        +0.085           -           0          -            grade-133.rst
lane   1.2, observe taps on pin nets    sign-off part   +0.409    0        +0.111           -           0          -            grade-133.rst
lane   1.2, observe taps, tap buffers   final           +0.330    0        +0.110           -           0          390,486      grade-133.rst
top    1.2, over the final grade lane   final           +0.298    0        +0.078           -           0          161,728      grade-133.rst
lane   1.2, partial sign-off (29)       sign-off part   +0.311    0        +0.107           -           -          390,486      grade-133.rst
top    1.2, partial sign-off (28)       sign-off part   +0.318    0        +0.072           0           -          161,728      grade-133.rst
lane   1.2, release run                 sign-off PASS   +0.418    0        +0.107           -           0          390,678      grade-133.rst
top    1.2, release run                 sign-off PASS   +0.328    0        +0.073           0           0          164,651      grade-133.rst
lane   1.2.1, taps paired from flops    final           +0.310    0        +0.109 (flow)    -           0          390,807      grade-133-taps.rst
top    1.2.1, over the tapped lane      final           +0.346    0        +0.073 (flow)    -           0          162,881      grade-133-taps.rst
lane   1.2.1, clean clone of a9bf705    sign-off PASS   +0.335    0        +0.107           -           0          390,807      grade-133-taps.rst
top    1.2.1, clean clone of a9bf705    sign-off PASS   +0.323    0        +0.068           0           0          162,881      grade-133-taps.rst
top    pixel port, first route          route, failed   -         -        -                0           1 router   -            pixel-port.rst
top    pixel port, pins by placer       final           +0.813    0        +0.075 (flow)    0           0          151,874      pixel-port.rst
top    pixel port, resets not first     own checks      -         -        -                -           -          -            pixel-port.rst
lane   pixel port, 1.0 lane             sign-off PASS   +0.474    0        +0.071           -           0          376,869      pixel-port.rst
lane   pixel port, 1.1 lane             sign-off PASS   +0.474    0        +0.088           -           0          383,403      pixel-port.rst
lane   pixel port, grade lane           sign-off PASS   +0.335    0        +0.107           -           0          390,807      pixel-port.rst
top    pixel port, 1.0 top              sign-off PASS   +0.680    0        +0.066           0           0          150,965      pixel-port.rst
top    pixel port, 1.1 top              sign-off OPEN   +0.680    0        +0.066           0           0          150,965      pixel-port.rst
top    pixel port, grade top            sign-off PASS   +0.112    0        +0.073           0           0          151,707      pixel-port.rst
top    antenna, grade top at d209776    layout check    -         -        -                -           -          -            antenna-gds.rst
lane   boundary diodes, 1.0 lane        slack, elec.    +0.461    0        +0.070           -           0          386,928      antenna-gds.rst
lane   boundary diodes, 1.1 lane        electr. FAIL    +0.461    0        +0.093           -           0          -            antenna-gds.rst
lane   boundary diodes, grade lane      slack, elec.    +0.415    0        +0.108           -           0          400,939      antenna-gds.rst
top    boundary diodes, 1.0 top         slack, elec.    +0.658    0        +0.075           0           0          -            antenna-gds.rst
top    boundary diodes, grade top       slack, elec.    +0.118    0        +0.063           0           0          -            antenna-gds.rst
lane   1.1 ECO slew buffer, f6a18d7     slack, elec.    +0.461    0        +0.082           -           0          -            antenna-gds.rst
lane   boundary diodes, 1.0 lane        sign-off PASS   +0.461    0        +0.070           -           0          386,928      antenna-gds.rst
lane   boundary diodes, 1.1 lane        sign-off PASS   +0.461    0        +0.082           -           0          393,494      antenna-gds.rst
lane   boundary diodes, grade lane      sign-off PASS   +0.415    0        +0.108           -           0          400,939      antenna-gds.rst
top    boundary diodes, 1.0 top         sign-off PASS   +0.658    0        +0.075           0           0          153,680      antenna-gds.rst
top    boundary diodes, 1.1 top         sign-off OPEN   +0.658    0        +0.075           0           0          153,680      antenna-gds.rst
top    boundary diodes, grade top       sign-off PASS   +0.118    0        +0.063           0           0          153,750      antenna-gds.rst
=====  ===============================  ==============  ========  =======  ===============  ==========  =========  ===========  ===========================

The testbench records are bench-random-start.rst and, for the crossing
found on a trial netlist, crossings-reset-bypass.rst. The step of the top's IR
drop from 0.107% to 0.299% is traced in top-ir-trace.rst.
