===================================
Reset bypass seen by the crossings
===================================

A trial crossings check on a placed top found ``ring_rst_n`` reaching 118
``ring_clk`` registers past its synchronizer in functional mode. The
synchronizer's test bypass was written as ``test_mode ? rst_n : stages[1]``,
and synthesis built it with a consensus term (``ring_rst_n AND stages[1]``),
so case analysis on ``test_mode`` could no longer block the raw pin. The top's
synthesis estimate also missed 8.5 ns by 0.31 ns on the same gates.

The bypass is now one kit multiplexer (``sg13g2_mux2_1``) instantiated in the
wrapper, which synthesis keeps as it is. All testbench runs pass after the
change in both simulators and from random starts. The crossings check has not
yet been run again on a layout with the new wrapper.
