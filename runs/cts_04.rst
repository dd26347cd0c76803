Clock tree at 6.25 ns
=====================

The budgets of the own clock report at 6.25 ns are 137.5 ps of skew over registers that a path
joins and 1.375 ns of tree below the trunk that every register shares (Pilotfish-RTC checks, Clock
tree). Release 1.2's layout, read by the same report at 6.25 ns, had 1.189 ns below its trunk and
0.146 ns of skew. These runs of the flow, each from the tree stage to the extracted final database
with fill and spares, sought a tree within both.

==================================================================  ============  =========  ======  =======
Tree                                                                Insertion     Below the  Timed   Setup
                                                                    (ns)          trunk      skew    (ns)
==================================================================  ============  =========  ======  =======
builder's default leaves, bound 80 ps, read flops buffered          1.487-1.646   1.457      0.112   +0.386
the same, bound 120 ps                                              1.487-1.646   1.457      0.112   +0.386
two buffers from the pin to the centre of the core, trees only      0.953-2.103   1.526      1.149
on the nets below it and below the gates (``-clk_nets``)
the two buffers, tree built over them                               1.494-1.689   1.272      0.164   +0.485
the same, and at global route one buffer for each register at the   1.497-1.708   1.283      0.165   +0.517
early end of a timed pair over 0.11 ns (one to three passes)        to 1.292      to 0.168
leaf clusters of at most 60 um                                      1.518-1.650   1.224      0.111   +0.418
==================================================================  ============  =========  ======  =======

With the builder's default leaves the root buffer split the tree at 0.189 ns, so almost all of the
insertion lay below the trunk. The wider bound changed nothing, since the builder keeps it for skew on
purpose and its tree had none. Trees built only on listed nets are not balanced across clock gates,
and the gated branches came up to 1.1 ns apart. Buffers at the early ends of timed pairs, chosen on
the global-route arrivals, took one pair in and pushed others out, and each further pass widened
the spread. Leaf clusters of at most 60 um made the leaf wires short and alike: the extracted tree
spread over 0.132 ns in all, the timed pairs over 0.111 ns, and the part below the trunk
(``clkbuf_1_0__f_clk``, 0.426 ns) is 1.224 ns. That setting is in the flow::

    clk          6.250      7080   1.518 to  1.650  0.426    1.224  1.224   1.375  0.132  0.111   0.138
    CLOCKS PASS: utilization 61.67%, clk skew 0.111 ns insertion 1.650 ns uncommon 1.224 ns, ring_clk skew 0.051 ns insertion 1.722 ns uncommon 0.706 ns

Earlier in the sequence of run route_02, the read flops of the memories were buffered by their
arrival on the placement estimate after the tree; that estimate put them later than the mean where
the extracted tree had them 0.08 ns earlier, so the buffers went to the wrong flops. At global route
their arrivals came within 0.04 ns of the extracted ones, and the step moved there.
