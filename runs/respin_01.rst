Release 1.2 metal-only fix: trials
==================================

Release 1.2 was brought into the routed and filled database of release 1.1 (the build of
signoff_07) by the stages of ``eco/respin/respin.mk``, with 8 threads for the stages and 4 for the
fill trials, before the whole sign-off of run signoff_09. Each stage takes seconds; the sign-off
DRC of the filled layout takes about 16 minutes.

Fix point
---------

``scripts/respin_points.py`` simulated the routed release-1.1 netlist and the synthesis of the
patched RTL over 4,096 patterns, with IRQ_STATUS.REPORT as the gate. On plain random values the two
netlists matched at every register input: a write of IRQ_STATUS taken by the core needs some twenty
register bits at set values, which random patterns almost never give. Half of the patterns now carry
that write (``bias`` lines of ``eco/respin/fix.txt``).

::

    differing inputs: 17   (elapsed_periods[0..7], pending_reports[0..7], irq_status[1])
    candidate nets in the fan-in of all of them: 116
    fit pin net9688 driver rebuffer9860/X load eco_g8/A form or_not ...
    fit pin eco_n112 driver eco_g11/Y load eco_g9/C form and ...
    fit net eco_n109 driver eco_g8/Y load * form and ...            (16 fits)
    fix: 1 spare cells make every input match
    plan: spare_c35_nand2_1 (sg13g2_nand2_1, cluster 35) drives eco_g8/A on respin_n0,
          469.6 um from the load and its sources

The root of the term is ``eco_g8``, a nor2 of the inverted data bit (``net9688``, from
``u_ring_if.request_frame[1]`` through an inverter and a buffer) and of the decode. On the flow's
extraction of release 1.1 at the slow corner the data input arrives at 2.89 to 2.95 ns with 2.73 ns
of slack, the decode input at 4.83 to 5.31 ns with 0.50 ns. A nand2 of the data bit and REPORT on
the data input gives that input the inverse of both, so the decode keeps its timing.

================  ==============  =====================  ============================
Pin               Place (um)      Manhattan distance to  Net
                                  the spare (um)
================  ==============  =====================  ============================
eco_g8/A          604.32, 835.38  189.8                  respin_n0 (new)
request_frame[1]  727.20, 805.14  61.6                   ``u_ring_if.request_frame[1]``
irq_status[1]     659.04, 918.54  218.3                  ``u_reg_file.irq_status[1]``
================  ==============  =====================  ============================

The spare, ``spare_c35_nand2_1``, stands at (714.72, 756.00) um. Both of its inputs left the tie
net ``spare_c35_low_2``.

Route
-----

The fill on Metal1 to Metal5 was taken out (163,174 shapes), the spare connected in the router's
incremental window, and the wires of the five touched nets destroyed. Detailed routing ended with
0 violations after four passes (6, 4, 2, 0), 0 antenna violations, and 97,455 cells each in its
place. The stage stopped as it must on two bad plans: a spare of another cell (``spare_c35_nand2_1
is sg13g2_nand2_1, the plan expects sg13g2_nor2_1``) and a load pin on another net (``eco_g8/A is
on net9688, the plan expects net9687``). Its comparison of cells and places stopped it on a plan
that also moved one buffer by 0.48 um inside the router's window (``rebuffer9861 changed from
PLACED 635520 865620 R0 sg13g2_buf_1``).

A first whole sign-off of the trial layout (``--out build/signoff_respin_trial``) passed every check
but ``record``, which needs a run with ``--record``: frozen with base layers 8 of 8, equiv and rtl,
DRC 0 markers in 1,091 s, cells added, removed, moved and resized 0, nets rerouted 16.

Fill
----

Each fill was made on a copy of the release 1.1 database and measured by ``scripts/density.py``, the
own clock report at slow and the flow's extraction.

=============================  ===========================  ==============  ======================
Fill on Metal1 to Metal5       Metal2 / 3 / 4 / 5 outline   clk insertion,  func slow setup / hold
                                                            skew (ns)       on the flow's
                                                                            extraction (ns)
=============================  ===========================  ==============  ======================
none                           13.2 / 17.5 / 15.9 / 10.6%   1.604, 0.146    +0.297 / +0.239
release 1.1                    28.6 / 30.6 / 32.9 / 37.3%   1.610, 0.147    +0.281 / +0.255
minimums, no keep-off          41.2 / 39.7 / 48.1 / 55.5%   1.666, 0.131
minimums, footprint only       41.2 / 39.7 / 45.8 / 52.9%   1.656, 0.137
minimums, 1.0 um + footprint   41.2 / 38.4 / 43.5 / 50.2%   1.622, 0.146    +0.258 / +0.267
minimums, 2.0 um + footprint   41.2 / 36.8 / 41.5 / 48.0%   1.615, 0.148
1.0 um, Metal2 stubs too       37.4 / 37.7 / 43.5 / 50.2%   1.621, 0.147
=============================  ===========================  ==============  ======================

The budgets are 1.643 ns of insertion and 0.164 ns of skew. The keep-off of 1.0 um and the footprint
was taken. The sign-off DRC of that trial layout gave no marker (862 rules with the extra rules,
954 s). The fill check of ``refill_metal`` stopped as it must on a refill with six faults put in by
hand::

    fill: 1 shapes on TopMetal2; the fill of TopMetal1 changed (8365 shapes before, 8364 after);
    1 shapes on Metal1 off the manufacturing grid, ...; 2 pairs of shapes on Metal2 closer than
    0.42 um, ...; 1 shapes on Metal4 of a size outside the kit's 1 to 5 um, ...; 1 shapes on Metal4
    in the keep-off of clock wires, ...

The release 1.1 rules listed three widths against one height, and ``density_fill`` pairs the n-th
width with the n-th height, so release 1.1 drew shapes of 5 by 2 um only.

Bench against release 1.1
-------------------------

``make respin-bench-1.1`` on this build::

    coalesce_count: release 1.1 RTL fails at words 95 96 97 140 141 (5 checks), release 1.2 RTL passes
    coalesce_timeout: release 1.1 RTL fails at words 151 152 (2 checks), release 1.2 RTL passes
    coalesce_meet: release 1.1 RTL fails at words 93 94 95 (3 checks), release 1.2 RTL passes

It was seen to fail with the patched RTL given as release 1.1 (``no BENCH FAIL``), with the
simulator missing (``no BENCH PASS``) and with a wrong list of words.

Extracted timing
----------------

The first ``respin-timing`` read the mode's SDC without setting the built tree's port budgets and
gave hold of -1.068 ns at slow from ``s_axis_tdata[12]``; the check failed on it as it must. With
the budgets set, every figure was positive.
