Pilotfish-RTC own checks
========================

Pilotfish-RTC is scanned in eight chains, gated at unit and lane level, and
takes every sample through a fixed four-register path to its accumulators.
Its power is specified as ratios between three workloads. These properties
lie outside what the sign-off command measures, so the project checks them
with its own scripts on the netlists and the layout. Each script prints one
line that starts with the check's name and PASS or FAIL, followed by its
figure, and exits non-zero on a miss. A missing file, a crash, a time-out or
a line that cannot be read is a failure.

The checks read the routed netlist, layout and parasitics once the final
stage has written them, and the placed and scan-stitched ones before that.
Any of them can be set on the make command line.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Content
   * - ``CHECK_SYNTH``
     - ``build/synth/pilotfish.v``
     - synthesized netlist
   * - ``CHECK_NETLIST``
     - ``build/flow/final.v``, else ``placed.v``
     - routed or stitched netlist
   * - ``CHECK_DEF``
     - ``build/flow/final.def``, else ``placed.def``
     - layout of that netlist
   * - ``CHECK_SPEF``
     - ``build/flow/final_nominal.spef`` if present
     - typical parasitics for power. Without them, parasitics are
       estimated from placement
   * - ``CHECK_SLOW_SPEF``
     - ``build/flow/final_slow.spef`` if present
     - slow parasitics for the clock tree figures
   * - ``CHECK_CHAINS``
     - ``build/flow/chains.txt``
     - chain list written by the stitch step
   * - ``CHECK_DIR``
     - ``build/checks``
     - dumps, reports and logs

``LANES`` is never assumed. The scripts find the lanes in the netlist or in
its dump, and the case programs carry the lane mask.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Run time
   * - ``scan-flush``
     - every chain shifts a pattern through in exactly its length
     - eight chains, lengths within one flop
     - 3 s
   * - ``gating``
     - flip-flops behind a clock gate, and each gate's test enable
     - at least 90%, every test enable from ``scan_en``
     - 5 s
   * - ``isolation``
     - clock edges and operand changes of idle lanes and lags
     - none while samples stream
     - 4 min
   * - ``idle-clock``
     - gate enables, gated clock edges and operand changes of idle lanes
       and lags, on the RTL
     - none in the idle and tracking tests, and both tests pass
     - 5 s
   * - ``latency``
     - edges from the port register to every accumulator
     - four registers, fixed
     - 10 min
   * - ``clock-report``
     - utilization, insertion delay and skew of each clock
     - budgets derived below
     - 7 s
   * - ``power``
     - standard-cell power of the three workloads
     - idle at most 15% and tracking at most 40% of full load
     - 14 min
   * - ``density``
     - metal density over the outline and in 800 um windows, on the GDS
     - the kit's bounds on Metal1 to Metal5 and TopMetal1
     - 1.5 min
   * - ``fill-timing``
     - setup and hold of both modes at the slow, typical and fast corner
       on the flow's own extraction, which counts the metal fill, and the
       read and input paths of each memory with its clock arrivals
     - no negative slack, twelve figures and six memories, a layout with
       fill; each memory's clock leads its capture registers by at least
       0.35 ns (the 512-word derivative's report buffer, read in two
       cycles: lags by at most 5.1 ns)
     - 20 s
   * - ``port-compare``
     - every output of the RTL against release 1.2's at every clock edge,
       over the bench runs, the long cases and the directed runs
     - no difference in any run
     - 4 min
   * - ``directed``
     - the bench on the RTL with the directed runs of ``tests/directed``
       (Pilotfish-RTC verification, Directed first-sample runs and the
       sections after it), and at 12 lanes ``restart_top``, in which lane
       11 restarts on a -1 chip
     - every run passes with no assertion of the RTL raised, and the case
       files equal their generator's
     - 1 min

Run times are those of run signoff_06 on the routed netlist of 16 lanes,
with the checks under ``make -j4`` beside the sign-off command, and most of
each is the simulation of its workloads (the full-load run took 9.6
minutes). ``idle-clock`` runs on the RTL that ``RTL_LIST`` names, in
seconds. ``isolation``, ``latency`` and ``power`` share the three
simulations. All own checks ended 14 minutes after the final netlist was
written, and the sign-off command 16.5 minutes after. Make deletes each dump once it has been read, except the
dump of the full-load run (about 7 GB). ``make test-checks`` runs the tests
of the scripts.

Releases 1.1 and 1.2 ran these checks on their ECO layouts, with
``respin-timing`` in place of ``fill-timing`` and the release 1.2 bench
against the release 1.1 RTL. Those targets stand in release 1.2's commit,
which ``make release-1.2`` rebuilds. The density check reads each layer's
drawing and fill datatypes together, and judges TopMetal2 as the chip's;
it was seen to fail on a layout without fill (``tests/test_density.py``
holds its bad inputs).

Release 4.0 adds the memory leads to ``fill-timing``
(``scripts/check_memory_leads.py``, whose tests in ``tests/test_checks.py``
fail on a lead below its bound, a missing memory and an unread line), and
the hold of every memory's read paths at the slow and fast corners, which
must be met at the launch edge. For the 512-word report buffer that is the
hold of its multicycle, and a hold captured half a period or more from the
launch edge is refused even with a positive slack.
``make rb512-read-hold-mutant`` runs the extraction with a copy of the
constraints that lacks the report buffer's hold multicycle and must see the
check refuse it; on the layout of run signoff_rb512_02 it did, with the
hold captured 6.147 ns (slow) and 6.236 ns (fast) from the launch edge.
Release 4.0 also adds
for the 512-word derivative ``report-buffer-mutants``: copies of the RTL
whose output stage reads in the cycle after a read, whose ring access to the
buffer does not wait, and whose room test keeps the 256-word limit, each of
which must fail the derivative's runs, the first two through the wrapper's
assertion (Pilotfish-RTC verification plan, Port comparison of the 512-word
derivative). The derivative's port comparison compares the report stream in
order and holds each run's differences to ``tests/port_compare_rb512.txt``.

For release 2.0, ``make signoff`` runs every own check on the layout of
``build/flow``. Since release 3.0 it lays out both configurations and then
runs each one's sign-off with its own checks beside it, the derivative's in
``build/l12``. ``fill-timing`` stands in for sign-off's extraction, which
leaves the floating fill out, and stops on a DEF without fill.
``port-compare`` renames the modules of the working RTL and of the release
1.2 copy in ``tests/reference/release_1.2`` at build time, puts both under
a wrapper named ``pilotfish`` that the locked bench drives, and compares
every output with case equality at both edges of ``clk`` and ``ring_clk``
and at every output change. ``port-compare-mutant`` holds the first read of
the report buffer after each reset back by one cycle, so that the first
report after a reset leaves a cycle late, and passes only if the comparison
fails there and passes on the unchanged copy. The read-back of the
hand-off compares the pins of the LEF with release 1.2's pin list in
``flow/pins_release_1.2.txt`` (``scripts/compare_pins.py``).

``directed-mutants`` runs the directed runs on copies of the RTL that each
carry one fault, and passes only if each copy fails the run meant for it,
the runs listed as spared pass on it, and an unchanged copy passes every
run. A run fails on the bench's verdict or on an assertion of the RTL,
which ends the simulation with a non-zero status while the bench may still
print its own pass. At 12
lanes ``restart_top`` takes lane 11 into LANE_MASK through bit 11 and
tracks it on lags that start every period on a -1 chip, and a further copy
breaks the restart of lane 11 alone. That copy failed ``restart_top`` with
one check, the sums of lane 11's report, and passed ``restart_lanes`` and
``restart_groups``, which never use lane 11. The target also fails if
either of those two fails on it. The figures of these runs are given in
Pilotfish-RTC verification (Port comparison and directed runs at 12 lanes).

Each run of the port comparison has a time-out, derived rather than set by hand
(``scripts/port_compare.mk``): the longest case, ``long_lanes16``, took 428 s on one
simulator thread on a quiet machine (run rebuild21_02). Under ``make signoff`` it shares the
cores with sign-off's threads (8), the own checks' jobs (4) and the comparison's jobs (4), so the
measured time is scaled by those 16 jobs over the machine's cores, at least 1, and by a margin of
3: beside sign-off the long cases took up to 1.69 times their quiet time (run signoff_14), and over
2.1 times with a second build beside them (run rebuild21_01). On 15 cores that is 1,370 s. The
release rules pass the figure on the exported commit's make command line, where it overrides the
900 s that the commits of releases 2.1 and 3.0 set.

``stack-rule-check`` (derivative only, in CI) holds the grid stage's rule for via stacks
(Floorplan, 12-lane derivative, Grid). On copies of the derivative's grid stage it passes only if
a bound of 100 um, below the 129.72 um that the crossroad's rails reach from one side, keeps the
stacks of some rails and ends within the bound, and if a bound of 60 um, below the 75.6 um of the
rails at the core's west edge, stops the layout with the rule's message. At 100 um the stacks of 9
rails stayed and the farthest rail point was 91.92 um from a stack.

Figures for integration
-----------------------

Two targets report figures for the chip team without a limit. ``clock-figures``
gives the earliest, mean and latest clock arrival at the flip-flops and the
skew of each clock at the slow and at the fast corner, one corner in each
session, with the parasitics of that corner. ``shift-phase`` gives the worst
hold and setup slack between the two clock domains in the scan-shift
constraints at the slow and the fast corner, which bounds the phase offset
that the chip may add between ``clk`` and ``ring_clk`` in scan shift. Each
fails when its report lacks a clock, a corner or one of the four paths.

Scan shift
----------

The chains are stitched in placement and listed by the stitch step. The
scan testbench (``tests/scan_flush_tb.sv``) holds ``scan_en`` and
``test_mode`` high and both resets released, and runs ``clk`` and
``ring_clk`` in phase at 40 ns, as the tester does. It drives a marker
(0111110) and then 0011 repeated into all eight scan inputs, and prints
every scan output after each edge. The netlist runs in four states with the
kit's cell models, so a chain that is open shows X or a constant at its
output.

``scripts/check_scan_flush.py`` finds, for each chain, the delay after which
the scan output repeats the input bit for bit. The delay plus one must equal
the listed length, and the listed lengths must differ by at most one flop.
The ``ring_clk`` flip-flops at the tail of their chain sit behind the
lockup latch, which adds no cycle.

Clock gating
------------

``scripts/check_clock_gating.py`` traces the clock pin of every flip-flop
through buffers and inverters. A flip-flop counts as gated when the trace
ends on a clock gate. Every gate must take its test enable straight from
``scan_en``. The check runs on the synthesized and on the stitched netlist.
Memory macros with bus pins are read bit by bit.

Idle isolation
--------------

Idle lanes and lags must neither be clocked nor follow the sample bus at
their adder inputs (Pilotfish-RTC specification, Power). The idle and
tracking runs of the testbench are simulated on the netlist, and a wrapper
(``tests/activity_dump.sv``) dumps every net and cell pin of the design. The
streaming window runs from the first rise of ``s_axis_tvalid`` to its last
fall.

``scripts/check_isolation.py`` reads from the run's program whether the
engine and the coarse bank are enabled and which lanes are in LANE_MASK.
Within the window it counts, for each lane, the rising edges on the clock
pins of its flip-flops and gates, the edges of its copy of the sample bus,
and the value changes of its operand registers (``op_early``, ``op_late``
and the carries) and of its copy. It counts the same for the 16 lags of
the coarse bank.

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle (passes when)
     - Busy (passes when)
   * - lane
     - no clock edge, no operand or copy change
     - clock edges and operand changes seen
   * - coarse lags
     - no clock edge, no operand or copy change
     - clock edges and changes on every lag

The busy condition guards against a dump in which nothing can be seen. The
sample bus must also toggle within the window.

Idle clocking on the RTL
------------------------

``tests/idle_clock_tb.sv`` checks the same property on the RTL, where it
can look at every gate cell, gated clock and operand register of the lanes
and the coarse bank in every cycle of the idle and tracking tests. Its
rules are given in Pilotfish-RTC verification (Idle clocking check). Because
it takes seconds, it can run with every change of the RTL, and it needs no
netlist. ``make idle-clock-mutants`` runs it on copies of the RTL that each
carry one power-only survivor of the sign-off mutant draw
(``scripts/mutate.py``), and fails unless every copy fails the check and an
unchanged copy passes.

Sample latency
--------------

A sample passes the port register, the distribution copy, the operand stage
and the accumulator (Pilotfish-RTC specification, Sample path). It is
therefore in the accumulator three edges after the edge at which the port
register takes it, and the fourth register holds it. The check is run on
the full-load dump, where every lane and lag accumulates.

``scripts/check_latency.py`` samples ``s_axis_tdata``, ``s_axis_tvalid``
and ``period_strobe`` at each rising edge of ``clk`` and the accumulators
after it. Since release 2.1 an accumulator adds the samples of its +1 chips
only and restarts at its window's first sample whatever the chip
(Pilotfish-RTC specification, Conditional accumulation). For each
accumulator (I and Q of both lags of each lane, and I and Q of each coarse
lag) and each delay d from 1 to 8 edges, the check therefore accepts a
change only as a step of plus or minus the I or Q byte taken d edges
earlier, or as a restart to 0 or to plus or minus that byte where the
sample d edges earlier was the first of a period. An unchanged accumulator
is a step of none. Exactly one delay must hold for every change, and it
must be three edges for every accumulator. Reading stops once every
accumulator has made 1,000 changes. The check reads the flops of a netlist
dump and the vectors of an RTL dump; a dump without ``period_strobe``
fails. ``make latency-mutant`` runs the workload on a copy of the RTL with
one register more on the sample path and must see the check fail there and
pass on an unchanged copy.

Clock tree
----------

``scripts/clock_report.tcl`` reads the layout with the slow libraries,
the slow parasitics and the functional constraints, and propagates the
clocks. It reports the utilization of the core and, for each clock, the
late arrival of the clock at every flip-flop clock pin. Memory clock pins
are left out, because the tree makes each of them lead its capture
registers on purpose (Floorplan, Clock tree). The report follows each
register's clock path up to the port, through buffers, inverters and clock gates, and
stops on any other cell on a tree. The trunk is the deepest driver that
every register's path shares. For every pair of registers that a timing
path joins, the report takes the spread of their arrivals and the arrival
of the later one above their last shared driver, and it lists the widest
pairs. Skew at the port registers is judged by the sign-off command and is
not repeated here. ``scripts/check_clock_report.py`` holds the figures to
the budgets below. A clock whose port net still drives more than four
sinks has no tree, and fails, and so does a report without a trunk or a
line that it cannot read.

The setup uncertainty of each clock is 3% of its period and the hold
uncertainty is 50 ps. The hold figure covers the jitter of the source
alone, so the rest of the setup uncertainty is left for the skew of the
tree. Skew costs only between registers that a path joins, so it is judged
as the widest spread of arrivals over those pairs. Sign-off removes the
pessimism of a clock path that launch and capture share, so the 5% derate
costs on both branches only below their last shared point, up to 10% of
that part of the tree. That cost is held to the skew budget as well, so the
part of the tree below the trunk may reach ten times the skew budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ps)
     - Skew budget (ps)
     - Budget below the trunk (ns)
   * - ``clk``
     - 5.555
     - 166.65
     - 116.65
     - 1.1665
   * - ``ring_clk``
     - 50
     - 1,500
     - 1,450
     - 14.5

At 6.25 ns the budgets were 137.5 ps and 1.375 ns, and at 7.142 ns 164 ps
and 1.643 ns of whole insertion delay. The tree is built with a skew bound
of 70 ps, which the routing's addition (about 32 to 48 ps in the builder's
own estimate) keeps under the budget. The utilization counts cells and macros, without fill, decap and
tap cells, and is reported against the 56% starting utilization, which the
floorplan check holds at the scan swap.

Power
-----

Power is measured at the typical corner with the activity of each workload
simulated on the netlist (Pilotfish-RTC specification, Power). The
workload, tracking and idle runs of the testbench are the full-load,
tracking and idle workloads. Each dump is cut to its streaming window by
``scripts/activity_window.py``. ``scripts/power.tcl`` reads the layout, the
typical libraries of the cells and the memories, the parasitics, and the
cut dump, and reports the power of the design and of the six memories.

``scripts/check_power.py`` takes the standard-cell power as the total less
the macros. Idle must stay within 15% and tracking within 40% of full load.
At least 95% of the pins must take their activity from the dump, so that a
dump of the wrong scope fails. Macro figures rest on the typical-only power
model of the SRAMs and are estimates. Until the layout is routed, the
parasitics are estimated from placement and the report says so.

Power breakdown
---------------

``make power-breakdown`` is an analysis, not a pass or fail check. For each
window of a workload (the streams of the full-load and tracking runs, and
the full-load run before, inside and after its stream), ``scripts/power_instances.tcl``
writes the power of every instance at the typical corner, and
``scripts/power_breakdown.py`` attributes it to a unit and a kind. An
instance is attributed by its name, a clock cell by the registers below it,
and other cells by the units of their loads, then of their drivers; what
stays unattributed is listed. The clock network is traced from the clock
ports through buffers and gates, and the sequential cells are the
registers and latches. Every table must add up to its own tool's total,
and sign-off's per-instance table of its workload run can be read the same
way.

The 12-lane derivative
----------------------

The own checks run on the 12-lane derivative with ``make l12-TARGET``,
which is ``make CONFIG=pilotfish_l12 TARGET``. The configuration's build
folder is ``build/l12``, so every default of the first table moves below
it, and the checks write into ``build/l12/checks``. Every testbench run of
a check reads its cases from the folder that the design file names
(``CHECK_CASES``, ``tests/cases/l12``) through ``+cases=``, and every RTL
run is built with the configuration's ``RTL_DEFINES``
(``PILOTFISH_LANES=12``). The limits are those of release 2.1: idle within
15% and tracking within 40% of full load. The tracking run keeps every
fourth lane busy (lanes 0, 4 and 8 of 12).

A check also holds the lane count that it sees to the configuration's
(``CHECK_LANES``, from the design file), so that a build or a dump at
another count fails instead of passing on the lanes that it has. The 16
lags of the coarse bank do not depend on ``LANES``.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane count given by
     - Fails when
   * - ``idle-clock``
     - ``+lanes=N`` to ``tests/idle_clock_tb.sv``
     - ``lane_mask`` of the design is not N bits wide, or ``+lanes`` is
       missing
   * - ``reset-xcheck``
     - ``+lanes=N`` to ``tests/reset_xcheck_tb.sv``
     - the same
   * - ``isolation``
     - ``--lanes N`` to ``scripts/check_isolation.py``
     - the dump holds another number of lanes
   * - ``latency``, ``latency-rtl``
     - ``--lanes N`` to ``scripts/check_latency.py``
     - the same

``tests/idle_clock_tb.sv`` watches up to 16 lanes, the most that the RTL
accepts, and counts the coarse bank as the unit after them. The copies of
``idle-clock-mutants``, ``latency-mutant`` and ``directed-mutants`` are
run with the configuration of the make command that started them. The
drawn instances of ``idle-clock-mutants`` (the gate of lane 9 and the copy
gate of lane 4) exist at 12 lanes. Each lane check was seen to fail once at
the wrong count: ``idle-clock`` and ``reset-xcheck`` on the 12-lane RTL with
``CHECK_LANES=16``, and the two scripts on dumps with one lane against
``--lanes 12`` (``tests/test_checks.py``).

Results at 12 lanes
~~~~~~~~~~~~~~~~~~~

The RTL checks ran on the working RTL at 12 lanes. The netlist checks ran on
the routed layout of ``build/l12/flow`` at the frozen outline (1,650.24 x
1,073.52 um) with the typical parasitics of the final stage. Its netlist,
DEF and parasitics were copied aside and named by ``CHECK_NETLIST``,
``CHECK_DEF``, ``CHECK_SPEF`` and ``CHECK_SYNTH``, so that a new layout run
could not change them under the simulations. The checks ran one at a time
on four cores. The table is release 3.0's; run signoff_15 ran every check
again on release 3.1's layout on the 3:2 outline, and all passed with the
figures of its record (full load 35.622 mW, tracking 32.4%, idle 4.9%).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``l12-reset-xcheck``
     - ``XCHECK 12 lanes, 2000 clk cycles``, pass
     - 2 s
   * - ``l12-idle-clock``
     - idle: 12 idle lanes, 14,268 cycles watched; tracking: 9 idle and
       3 busy lanes, 85,084 cycles watched; no fault
     - 15 s
   * - ``l12-idle-clock-mutants``
     - all three mutants fail the check, the unchanged copy passes
     - 64 s
   * - ``l12-latency-rtl``
     - 12 lanes and 16 lags at 4 registers
     - 22 s
   * - ``l12-latency-mutant``
     - the extra stage fails the check, the unchanged copy passes
     - 44 s
   * - ``l12-gating``
     - 99.84% of 6,085 flip-flops after synthesis, 98.29% of 6,181 in
       the layout (the spare flops are ungated), 117 gates
     - 1 min
   * - ``l12-isolation``
     - idle: 12 idle lanes and 16 idle lags; tracking: lanes 0, 4 and 8
       busy, 9 idle lanes and 16 idle lags
     - 8 min
   * - ``l12-latency``
     - 12 lanes and 16 lags at 4 registers
     - 13 min
   * - ``l12-power``
     - full load 36.116 mW of cells, tracking 11.782 mW (32.6%), idle
       1.969 mW (5.5%), every pin annotated
     - 8 min

The SRAM figures of the power check were 2.471 mW at full load, 1.663 mW
in tracking and 0.001 mW idle, estimates from the kit's typical model. The
dump of the full-load run (3.8 GB at 12 lanes) was deleted after the
check.

Failing inputs
--------------

Each script has been seen to fail on a bad input. The tests in
``tests/test_checks.py`` build small logs, dumps and reports for this.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen in
   * - scan shift
     - one chain open, one chain a flop short, a shift log cut short; on
       the placed netlist with the scan input of one flop of chain 5 tied
       low, chain 5 shifted nothing
     - tests, manual run
   * - clock gating
     - coverage below 90%, a test enable tied low, an unknown cell
     - ``tests/test_check_clock_gating.py``
   * - idle isolation
     - an idle lane whose gate and operand toggle
     - tests
   * - idle clocking on the RTL
     - the gate reset term inverted in one lane gate and in one copy gate,
       and a stage strobe in every slot, each in a copy of the RTL
     - ``make idle-clock-mutants``, ``tests/test_mutate.py``
   * - sample latency
     - accumulators one stage later than the port register allows; a
       restart away from a first sample; a dump without the strobe; the
       workload on an RTL with one register more on the sample path
     - tests, ``make latency-mutant``
   * - directed runs
     - a lane or a coarse lag that restarts only on a +1 first chip, each
       in a copy of the RTL; a case file changed by hand; the copies of the
       RTL listed under Directed runs of the disable and handshake faults
       in Pilotfish-RTC verification
     - ``make directed-mutants``, manual run of ``model/directed.py
       --check``
   * - handshake words in the RTL
     - the response word and the held request frame clocked in reset, a
       not-ready word of the core's own after a short core reset, and the
       acknowledge raised a cycle before the response word, each in a copy
       of the RTL
     - ``make directed-mutants`` (``reset_handshake``)
   * - power breakdown
     - an instance missing from its table or unknown to the netlist, a row
       whose parts do not add up, a table whose total differs from its
       report, a dump with no stream
     - ``tests/test_power_breakdown.py``
   * - clock tree
     - skew over budget over timed pairs, the part below the trunk over
       budget, a spread outside timed pairs that must pass, a missing or
       late trunk, an unread line, a clock port without a tree, a report
       cut short; the placed layout, which has no tree yet
     - tests, manual run
   * - power
     - idle at 20% of full load, sparse activity, a report cut short
     - tests
   * - streaming window
     - a dump in which ``s_axis_tvalid`` never rises
     - tests
   * - extracted timing
     - a negative slack at one corner (the flow's SDC read without the
       built tree's port budgets gave hold of -1.068 ns at slow); a DEF
       without metal fill
     - manual runs
   * - port comparison
     - one report a cycle late after each reset (the locked bench passes
       it); a run that times out; an unknown run name; a hand change to
       ``ring_out``
     - ``make port-compare-mutant``, ``tests/test_port_compare.py``,
       manual runs
   * - grid rule for via stacks
     - a bound below the reach of the rails at the core's edge (60 um)
     - ``make l12-stack-rule-check``
   * - pin comparison
     - a moved pin, another layer, another outline, a missing list; the
       first 2.0 layout, whose pins the placer had set anew, differed in
       115 shapes
     - ``tests/test_compare_pins.py``, manual run
   * - release 1.2 bench against release 1.1
     - the patched RTL given as release 1.1, a missing simulator, a wrong
       list of failing checks
     - manual runs of ``respin-bench-1.1``
   * - metal-only fix
     - a fix that leaves a register input different, netlists that already
       match; a plan whose spare is of another cell, whose load pin is on
       another net, or that moves a cell, stops the layout stage
     - ``tests/test_respin_points.py``, manual runs (run respin_01)
   * - release 1.2 fill
     - six faults put in by hand (shapes too small, too close, in the
       clock keep-off, on TopMetal2, a changed TopMetal1 shape)
     - manual run (run respin_01)

What is not checked
-------------------

- The simulations have no delays, so glitches are not counted in power.
- The workloads start the netlist from zeros in two states. A start from
  unknown values is left to the sign-off gate-level runs.
- Skew and insertion delay at the fast corner.
- The shift mode's own clocks, which come from the tester.
