Insertion delay of clk
======================

The own clock-report check holds the ``clk`` insertion delay to 1.643 ns at the slow corner, ten times
the skew budget derived in Pilotfish-RTC own checks (Clock tree). The routed layout of commit ``2bb5d0b``
(flow at 8 threads, the frozen outline) gives 1.657 ns, 14 ps over. This record reads the tree and
tries seven changes at the tree stage, each rerun from the tree stage to the extracted final database.

The deepest branch
------------------

The latest register is ``u_period_proc.report_wdata[23]``. Its clock passes eight stages, read from
the final database with the slow parasitics::

   clkbuf_0_clk                      sg13g2_buf_16  (   4.8,  646.4)  0.161 ns  fanout 1
   clkbuf_1_0__f_clk                 sg13g2_buf_16  ( 818.4,  514.1)  0.365 ns  fanout 3
   clkbuf_leaf_0_clk                 sg13g2_buf_16  (1051.2,  529.2)  0.547 ns  fanout 3
   u_period_proc.u_proc_gate.u_cell  sg13g2_slgcp_1 (1149.1,  676.6)  0.783 ns  fanout 1
   clkbuf_0__00322_                  sg13g2_buf_16  (1141.0,  669.1)  1.001 ns  fanout 5
   clkbuf_2_2_0__00322_              sg13g2_buf_16  (1216.8,  774.9)  1.193 ns  fanout 4
   clkbuf_4_10__f__00322_            sg13g2_buf_4   (1161.1,  752.2)  1.442 ns  fanout 7
   clkbuf_leaf_59__00322_            sg13g2_buf_4   (1105.9,  767.3)  1.656 ns  fanout 5

The root buffer stands at the pin on the west edge and drives one buffer at the middle of the core,
814 um east. The period processor's clock gate is reached after three stages, which is as early as
any gate in the tree. Below it, 827 registers need four levels under the fanout limit of 8, because
the tree builder puts a single buffer after each gate (sg13g2_slgcp_1 is weak). The gate's
registers spread from x = 467 to 1,517 um (10% to 90%: 972 to 1,405 um), since the period processor
reaches the lanes and four of the memories, so its branch takes 0.874 ns against 0.700 ns below the
coarse bank's gate with 1,107 registers in a 400 um wide area. Every other branch is padded to
this one: the ring interface's gates reach their registers at 1.643 ns with their gates at 1.27 ns.

Changes tried
-------------

==================================================  =========  ======  ========  ========  ========  ========
Tree stage                                          Insertion  Skew    Setup     Hold      Setup     Hold
                                                    (ns)       (ns)    slow      slow      fast      fast
==================================================  =========  ======  ========  ========  ========  ========
as built (sg13g2_buf_4, _8, _16)                    1.657      0.136   +0.662    +0.201    +2.292    +0.062
no sg13g2_buf_4 in the tree                         1.704      0.139   +0.830    +0.242    +2.300    +0.068
gates over 512 registers split by place             1.864      0.222   +0.407    +0.226    +2.218    +0.057
the builder's own gate copies allowed               1.657      0.136   +0.662    +0.201    +2.292    +0.062
tree evened out after the build, judged by skew     1.693      0.174   +0.349    +0.230    +2.229    +0.063
the builder's rule (double spacing) on every level  1.649      0.131   +0.567    +0.207    +2.282    +0.046
double width and spacing above the leaves           1.720      0.159   +0.758    +0.199    +2.216    +0.056
==================================================  =========  ======  ========  ========  ========  ========

Insertion and skew are the clock-report check's, slacks the final stage's own timing of functional
mode with the extracted parasitics (ns). The last two rows were measured after the clock report
moved to the layout tool, which reads the tree as built at 1.656 ns, 1 ps under the first reading. The variants were not timed in scan shift. For the tree as
built, sign-off gives every mode and corner in run signoff_05.

- Without sg13g2_buf_4 the slow stages under the gate became sg13g2_buf_8, but their larger inputs
  slowed the stages above, and the tree came 47 ps later.
- The period processor's gate and the two coarse bank gates were copied before the tree was built,
  each copy with at most 512 registers (three levels) split by place. The builder still put four
  levels under each copy and reached the copies later (1.07 ns against 0.78 ns), so every branch
  was padded to 1.86 ns and the skew rose over its budget.
- The builder's option that copies clock gates made no copy, and the tree is the same.
- Evening out the built tree by skew moved the latest register 36 ps later.
- The extracted tree comes about 60 ps later than the builder's own estimate (1.597 ns), which
  points at the clock wires. The builder's non-default rule (double spacing) on every level above
  the registers, in place of the upper half, took 7 ps off, still 6 ps over the budget, and cost
  16 ps of fast-corner hold. A rule of double width and spacing on the nets above the leaves, set
  after the tree was built, came 64 ps later, because the wider wires add capacitance that the
  tree was not sized for.
- The period processor's gate, moved to the centre of the core before the tree was built so that the
  tree could reach it from the first branch point, went back to (1149.1, 676.6). The tree builder
  places the gates itself (the stitch step leaves this one at (942.7, 585.9)), and the tree and the
  final database came out bit for bit the same.

Result
------

The tree stays as built. The builder's rule on every level comes closest, but it misses the budget
as well and gives up fast-corner hold, so it is not taken. The insertion delay is set by the depth that the period processor's 827
registers need below one gate at the fanout limit, after three stages to cross half the core from
the west edge. A shorter tree needs that gate's registers held closer together in placement, or
the gate split in the RTL with the tree builder reaching the parts as early as the whole, neither of
which was tried here. The miss stays in signoff/pending with its figure. Run cts_03 later closed it with two changes
outside the tree builder's choices, the clock pin's place and the clock routing rule. Timing is met with the tree
as built, and the hold and setup figures above include its full insertion delay.

The fast corner's insertion delay (0.698 ns for the tree as built, run signoff_05) has no budget.
