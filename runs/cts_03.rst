Clock pin and clock routing rule
================================

Run cts_02 traced the ``clk`` insertion delay of 1.656 ns to the depth of the period processor's
branch, and seven changes of the tree itself did not bring it under the own budget of 1.643 ns. Two
causes outside the builder's choices remained: the root wire and the wire loads of the upper levels.

- The ``clk`` pin stood at 630 um on the west edge, and the trunk of the tree ended near the middle
  of the core (818, 514). The root buffer at the pin drove a wire that ran 814 um east and turned
  130 um south on the way.
- The extracted tree came about 60 ps later than the builder's own estimate of 1.597 ns. The
  builder gives its non-default rule (double spacing) only to the upper half of the levels, and the
  long wires below them carried the coupling of their neighbours.

The pin now stands alone at the middle of the west edge (559.44 um), inside the west span, and every
clock net above the registers gets the builder's rule. Both were tried alone and together, each from
the pin stage to the extracted final database with the flow's own timing of functional mode:

===============================================  =========  ======  ========  ========  ========  ========
Layout                                           Insertion  Skew    Setup     Hold      Setup     Hold
                                                 (ns)       (ns)    slow      slow      fast      fast
===============================================  =========  ======  ========  ========  ========  ========
as signed off in signoff_05                      1.656      0.136   +0.662    +0.201    +2.292    +0.062
rule on every level (cts_02)                     1.649      0.131   +0.567    +0.207    +2.282    +0.046
pin at the middle of the west edge               1.627      0.173   +0.652    +0.247    +2.309    +0.072
pin, skew bound 0.10 ns                          1.627      0.173   +0.652    +0.247    +2.309    +0.072
pin, tree evened out by skew after the build     1.627      0.173   +0.652    +0.247    +2.309    +0.072
pin and rule on every level                      1.595      0.144   +0.733    +0.239    +2.334    +0.078
===============================================  =========  ======  ========  ========  ========  ========

The pin alone took 29 ps off the insertion delay, but the tree builder left a skew of 103 ps in its
own estimate, and the extracted skew of 0.173 ns broke its budget of 0.164 ns. A tighter skew bound
changed nothing, since the builder keeps that bound for skew on purpose and its tree had none, and
evening out the tree after the build left the final database as it was. With the rule on every level as
well, the upper wires came closer to the estimate, and both figures came within budget:
insertion 1.595 ns against 1.643 ns, skew 0.144 ns against 0.164 ns. Global routing ended with 5
tracks over the kept capacity on 4 gcell edges (6 before), and detailed routing with no violation.

The whole sign-off of this layout is run signoff_06, where the own clock report passed::

   clk          7.142      6970   1.450 to  1.595   1.643  0.144   0.164
   ring_clk    50.000       103   1.622 to  1.699  14.500  0.076   1.450
   CLOCKS PASS: utilization 58.76%, clk skew 0.144 ns insertion 1.595 ns, ring_clk skew 0.076 ns insertion 1.699 ns
