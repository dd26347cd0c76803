Clock-tree layouts of the 180 MHz grade, from the clock step to the extracted tree
==================================================================================

Layouts of the netlist of run signoff180_05 (SHA-256 6ac82e14...), each made with ``make route`` and
judged with ``make clock-report`` (the slow corner on the extracted wires) and the flow's final
setup report, at 8 threads, from copies of the flow scripts that differ from the committed ones only
as each row says. A layout run took about one minute. The budgets are 1.167 ns below the common trunk
and 0.1167 ns of timed skew (Pilotfish-RTC specification, Release 5.0, Budgets at 5.555 ns).

=====  ==========================================================  =====  =====  =====  =====  ======
Row    Clock step                                                  Trunk  Below  Skew   Span   Setup
=====  ==========================================================  =====  =====  =====  =====  ======
0      the builder alone (the layout of run signoff180_05)         0.203  1.500  0.188  0.235  +0.052
1      trunk set by the script: a buffer beside the pin and one    0.496  1.239  0.166  0.166  +0.103
       at the middle of the box of the sinks
2      row 1, the roots under the clock gates sg13g2_buf_8         0.441  1.477  0.127  0.189  +0.082
3      row 1, the roots under the clock gates sg13g2_buf_4         0.475  1.332  0.141  0.186  -0.003
4      row 1, wire estimates from the extraction rules in the      0.477  1.253  0.117  0.141  -0.002
       clock and global-route steps
5      row 4, leaf clusters of 60 um                               0.496  1.407  0.124  0.131  -0.010
6      row 4, leaf clusters of 60 um and at most 6 loads           0.489  1.339  0.199  0.262  +0.046
7      row 1, a buffer (sg13g2_buf_2) ahead of the gate of each    0.498  1.297  0.193  0.207  +0.067
       gated group that began over 0.09 ns and ended over 0.085
       ns before the latest register, three rounds
8      row 4, leaves more than 0.05 ns after the mean of all       0.471  1.238  0.103  0.121  +0.002
       leaves sized up once (6 leaves)
9      row 1, estimates from the extraction rules in the global-   0.493  1.229  0.115  0.146  +0.077
       route step only, leaves as row 8 (29 leaves)
10     row 9, leaves over 0.04 ns, two rounds (51 and 16)          0.494  1.223  0.113  0.139  +0.080
11     row 10 in the committed order (the mean for the read flops  0.494  1.228  0.128  0.144  +0.077
       taken after the sizing), read flops and ungated leaves
       buffered from 0.05 ns ahead
12     row 11, read flops and ungated leaves from 0.03 ns ahead    0.494  1.225  0.114  0.141  +0.078
       (eb25dce, run signoff180_07)
13     row 12, leaves over 0.03 ns (87 and 22 leaves)              0.494  1.226  0.114  0.144  +0.097
14     row 12, three rounds of leaves (51, 16 and 1)               0.494  1.226  0.113  0.144  +0.086
15     row 12, every clock gate with more than 64 registers        0.472  1.227  0.148  0.174  +0.065
       copied, its registers shared among the copies by place (35
       copies)
=====  ==========================================================  =====  =====  =====  =====  ======

Trunk, below (the part below the trunk), skew (the widest spread over timed pairs) and span (latest
less earliest register) are in ns; setup is the flow's final worst slack at the slow corner, which
read 0.03 ns better than sign-off's in runs signoff180_05 and signoff180_07.

What the rows showed:

- Row 1 is the cause that the runs before found: left to the builder, the trunk ended at the first
  buffer beside the pin, which drove two long wires to the middle of the core. Set by the script,
  the trunk runs to the middle of the core in one wire, and the part below it lost 0.26 ns.
- The builder balances in steps of whole buffers. Its own estimate of the skew was 96 to 126 ps in
  the logs of rows 0, 4 and 12. On the global routes of row 1 the estimated register arrivals lay
  0.04 ns early to 0.10 ns late against the extracted ones, group by group; with the extraction
  rules they came within 0.02 ns of them, apart from an offset of 0.05 ns common to all registers.
- Row 4's timed skew, 0.116656 ns, lay 6 fs over its budget of 0.116650 ns.
- Padding whole gated groups (row 7) moved each by 0.11 to 0.12 ns, more than the skew left to
  close, and its spread grew. The router's own clock-tree repair, run on the routed tree of row 1
  without timing and with a skew bound of 0.08 ns, counted the clock gates' own pins as skew
  (741 ps), undid its round on ``clk`` and left the layout as it was.
- Sizing up the latest leaves (rows 8 to 14) brought the timed skew under its budget. In row 8 the
  output bank's gate came 0.12 ns earlier against the mean arrival than in row 0, and the
  ``m_axis_tready`` path to its enable kept only +0.002 ns in the flow (about -0.03 ns at sign-off);
  with the builder on its own estimates (rows 9 to 14) that path kept +0.08 ns.
- Rows 11 and 12 differ only in whether the read flop of the candidate list, 0.050 ns ahead of the
  mean, got its buffer; without it, it was the early end of the widest pair.
- Below the trunk every row of this table stays over 1.167 ns. A register's clock passes about six stages below
  the branch point, two tree levels to its clock gate, the gate and up to three levels under it, at
  about 0.19 ns a stage at the slow corner. Copying the gates of more than 64 registers (row 15),
  so that two levels under each gate would do, left the latest register where it was: the builder
  still built three levels under copies of 49 registers that spread over more than a leaf cluster,
  and balanced the rest to them.

Trees of inverters
------------------

A buffer is two inverters, so a tree of inverters passes half as many cell stages for the same
fanout. The same flow, with the tree builder given sg13g2_inv_4, _8 and _16 and the own clock report
crossing inverters as it crosses buffers (in the copies of these runs, and in the flow from commit
9cb8d6e):

=====  ==========================================================  =====  =====  =====  =====  ======
Row    Clock step                                                  Trunk  Below  Skew   Span   Setup
=====  ==========================================================  =====  =====  =====  =====  ======
I1     the tree of row 12 built of inverters (sg13g2_inv_4, _8,    0.460  1.108  0.130  0.162  +0.101
       _16) in place of buffers; memory clocks on the capture
       gate's net
I2     row I1, late inverter leaves sized up, two rounds (60 and   0.460  1.208  0.237  0.260  +0.100
       69 leaves)
I3     row I1, each memory clock two inverters above its capture   0.460  1.114  0.135  0.162  +0.071
       gate's net
I4     row I3, estimates from the extraction rules in the clock    0.453  1.247  0.187  0.218  +0.153
       step too
I5     row I3, the builder's skew bound 0.04 ns                    0.430  1.285  0.137  0.162  +0.158
I6     row I3, the builder given buffers and inverters             0.464  1.322  0.262  0.299  +0.176
I7     row I3, each gated group moved to a net of like polarity    0.459  1.208  0.177  0.178  +0.054
       within 60 um or padded, for the target of least spread,
       three rounds
I8     row I7 with the median of the registers as target, the      0.459  1.123  0.156  0.178  +0.069
       global-route step run without the extraction rules'
       estimates
I9     row I3, groups more than 0.03 ns after the median moved to  0.459  1.152  0.164  0.203  +0.139
       nets up to 200 um away, three rounds
I10    row I3, the trees under the gates built first of buffers,   0.457  1.446  0.231  0.261  +0.097
       then the tree above them of inverters
I11    row I3, then the cells on the clock paths of the 40 latest  0.467  1.083  0.089  0.113  +0.053
       and 40 earliest registers sized one step at a time, kept
       where the two tails close in, after the read-flop and
       ungated-leaf buffers (9cb8d6e, run signoff180_09)
I12    row I11 with the sizing ahead of the read-flop and          0.469  1.104  0.116  0.136  +0.172
       ungated-leaf buffers
=====  ==========================================================  =====  =====  =====  =====  ======

- The part below the trunk came under its budget (rows I1, I3, I8, I9: 1.108 to 1.152 ns), since
  leaf stages took 0.04 to 0.11 ns, but no row from I1 to I10 brought the timed skew under
  0.1167 ns. The spread
  lies above the leaves: the clock pins of the gates arrived 0.77 to 0.96 ns after the pin, and the
  groups in the north-east (the output bank, the dwell store's and report buffer's capture
  registers) came 0.06 to 0.1 ns after the rest. The output bank's group alone spread over 0.076 ns.
- With memory clocks on the capture gate's net (row I1), the memories led their capture registers by
  0.37 to 0.45 ns at the clock step, under the bounds of four macros (0.48 and 0.50 ns); two
  inverters higher (row I3) they led by 0.53 to 0.59 ns.
- Moving gates to other nets loaded those nets, so that groups moved in one round came 0.15 to
  0.30 ns late in the next (rows I7 to I9). Sizing each gate's root buffer (sg13g2_buf_4, _8 or
  _16) moved its group by -0.05 to +0.29 ns on global-route estimates made without the extraction
  rules, but left the output
  bank's group the latest; it was not carried to a layout.
- Sizing against the two tails (row I11) met both budgets: 1.083 ns below the trunk and 0.089 ns of
  timed skew. It tries each cell on the paths of the 40 latest and the 40 earliest registers one
  size up or down, from the leaf across the clock gates to the branch net, and keeps a change only
  where the means of the two tails close in and the whole span does not grow; 17 sizes stayed, and
  the estimated span went from 0.164 to 0.111 ns. Run ahead of the read-flop and ungated-leaf
  buffers (row I12), the buffers came after it and a read flop became the latest register. The
  committed flow is row I11.

