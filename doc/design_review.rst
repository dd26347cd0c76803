Design review
=============

The plan was reviewed against the requirements and the locked limits
before any design work, by reading and arithmetic with concrete failing
cases, and reviewed a second time on the same basis. Every finding below
was fixed in the specification before the RTL was written, unless the row
says otherwise. The last column names the test or run that covers it.
Test runs are those of the testbench (Pilotfish-RTC verification plan);
layout runs are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The code-phase word k held the 16 chips before c[-k], so every
       coarse lag correlated one chip late and a target at range 0 peaked
       in slot 254.
     - high
     - Word k bit j is c[(-k - j) mod 255], the chip of lag k + j at
       sample 0; a lane loads bits 7:0 with lag k's chip newest.
     - run ``lags``: targets at delay 0 and 254, candidate list read back
       and a lane's report, both against the model; model self-test of
       the table
   * - DR2
     - Loading a lane's new state when its sums moved let samples 0 and 1
       use the old chips, which shifted the whole period by two chips.
     - high
     - Each stage switches as the first-sample flag passes it; code state,
       coarse window and isolation enables switch at the operand stage.
     - run ``lags``: an integer crossing of the delay inside a dwell and a
       hand-over at a boundary, bit-exact
   * - DR3
     - Assigning at the boundary where the old dwell ended lost a period
       per dwell: 1,381.25 cycles per hypothesis at 12 lanes, a goal figure
       of 1.0156.
     - high
     - The next hypothesis is taken at the boundary that starts the last
       period, before the lane's slot, which stages its first lag.
     - run ``workload``: FIGURE hypothesis_cycles over two whole dwells in
       steady state, goal hypothesis_rate at most 1.0
   * - DR4
     - A ring reset just before the core sampled the request made the core
       execute a frame never sent; a core reset after the acknowledge made
       the ring latch 0 as a good read.
     - high
     - The held frame and the response word have no reset; only request
       and acknowledge are reset; a taken access completes once, any
       other returns not ready.
     - runs ``reset_core`` and ``reset_ring``: each reset alone with a
       write and a read in flight, and an access in the first cycle after
       the reset ends
   * - DR5
     - An asynchronous core reset dropped ``m_axis_tvalid`` 0.24 ns before
       an edge, outside the 3.9 ns output budget, and the receiver could
       take the next header as sums.
     - medium
     - Output registers are cleared at a clock edge by the synchronized
       reset, and every beat carries a beat type.
     - run ``reset_core``: a core reset with the second beat stalled by
       TREADY; the next beat seen is a header
   * - DR6
     - A fill takes over 256 cycles, so a POLY write while running mixed
       old and new words; at power-up random SRAM words locked lanes.
     - medium
     - Fill after every core reset and every POLY or SEED write; those
       writes are locked while enabled; an enable waits for the fill.
     - run ``registers``: POLY write rejected while enabled; run
       ``reset_core``: enable written during the fill after a core reset;
       gate-level runs from random and all-ones memories
   * - DR7
     - Inferred clock gates with the test enable tied low stopped the ring
       frame register in scan shift.
     - medium
     - Every gate is sg13g2_slgcp_1 with its test enable on ``scan_en``.
     - floorplan and scan check in CI (every gate's test enable reaches
       ``scan_en``); scan flush of the routed netlist, run signoff_06
   * - DR8
     - A 60 um report channel less two halos left 14,800 um2 for
       ``report_out``, which needs over 15,700.
     - medium
     - A channel of about 100 um without soft blockage; a 10 um halo on
       the dwell store's pinless top edge.
     - placement at 16 lanes (run place_04) and routing (run route_01)
   * - DR9
     - By the plan's counts 538 of 4,670 flip-flops stayed ungated, 88.5%
       against 90%.
     - medium
     - The register file's banks are gated by write, count or access, the
       ring frame by shift and update.
     - clock-gating check on the synthesized and routed netlists, 99.63%
       (run signoff_06)
   * - DR10
     - SRAM data and address hold of about 1.03 ns at the slow corner
       against 0.33 ns from a flip-flop fails there by about 0.7 ns.
     - medium
     - About 10,500 um2 of delay cells are counted in the outline, and
       hold is repaired at both corners.
     - outline derivation (Pilotfish-RTC floorplan); hold at slow and fast
       after the clock tree with the SRAM input paths listed (run cts_01);
       sign-off hold +0.239 ns slow, into ``u_cand_list`` A_DIN (run
       signoff_06)
   * - DR11
     - The flip-flop estimate left out distribution copies and operand
       registers, 14% low.
     - low
     - Unit table corrected; the first synthesis sets the outline.
     - first synthesis cell count by unit (runs/)
   * - DR12
     - 0.214 ns written for the 0.2143 ns setup uncertainty fails the limit.
     - low
     - The SDC states 0.2143 ns.
     - sign-off sdc check (early run in CI)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - With two cells above threshold in every sweep the candidate list
       and hypothesis queue fill after about 37 ms, and no rule said what
       a full list does with the next candidate.
     - medium
     - A candidate that finds the list full is dropped and counted; a
       candidate is expanded only when the queue has room for all its
       hypotheses; all counts are taken at the period boundary.
     - run ``backpressure`` with both queues preloaded near full;
       model self-test of the drop rules
   * - SR2
     - A reset asserted asynchronously reached the 66 output registers
       inside their setup window while the skid register cleared, so a
       mixed beat could be taken.
     - high
     - Both resets are synchronized on assertion as well as release, so
       every register is cleared at a clock edge.
     - reset crossing check of the sign-off (synchronizer scheme), and
       recovery and removal slack; run ``reset_core`` with a stalled beat
   * - SR3
     - An asynchronous clear of SRAM address and enable registers could
       move the pins inside the macros' hold window and disturb the cos/sin
       table, which nothing reloads.
     - high
     - The same synchronous assertion; the interface states which memory
       contents survive a core reset.
     - run ``reset_core``: the cos/sin table is read back after a reset in
       mid-traffic
   * - SR4
     - 32-bit I and Q sums filled the second beat and left no room for
       the beat type.
     - medium
     - Each sum is reported as 28 bits, saturated, and the beat type takes
       bits 63:56 of both beats.
     - every run's beat compare against the model
   * - SR5
     - A core reset of three cycles between two ring edges cleared the
       acknowledge while the request stayed high, so the core executed the
       same access twice.
     - high
     - After a core reset the core answers a request already raised with
       not ready, without executing it, and takes requests only after it
       has seen the request low.
     - run ``reset_core``: a short core reset with a write in flight, and
       a write updated in the first ring cycle after a core reset, which
       is refused without effect

Release 1.1 review
------------------

Report interrupt coalescing and the ECO that brings it in were reviewed on
the same basis, from the requirements, the plan and the interface alone.
Rows whose fix is a sentence of the specification name the place where it
now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - The plan listed only the gate enables for a write of 0x0017 as
       changed. A CONTROL write that disables the engine with reports
       counted, a period start that reaches TIMEOUT, or a clear of REPORT
       would not clock a bank that does not open for them, so REPORT would
       be set late or P and E would not be cleared.
     - high
     - No change of logic: IRQ_STATUS, IRQ_COALESCE, P and E all stand in
       the count bank, whose gate opens for every register write, every
       report, drop, sweep, fill and sync error, and every period start,
       whatever the counters hold. The plan now says so. The configuration
       bank's enable changes only because a write of 0x0017 is now a
       register write.
     - equivalence of the ECO netlist with the patched synthesis and the
       patched RTL, clock gates proved as enables (sign-off ``equiv``,
       ``rtl``); runs ``coalesce_timeout`` (software disable, timeout at a
       period start) and ``coalesce_count`` (sync error) on the RTL and on
       the ECO netlist (sign-off ``gatesim``)
   * - ER2
     - A write of 1 to REPORT while REPORT is clear still clears P and E,
       so software that acknowledges every bit with 0x3F throws away a
       batch, whose timeout then never runs.
     - medium
     - Kept as specified in release 1.1: a write of 1 to a bit of
       IRQ_STATUS acknowledges that bit. The interface now states that
       software writes 1 only to the bits that it read as set. Release 1.2
       makes the acknowledge of REPORT idempotent (MR5).
     - interface, Report interrupt coalescing; run ``coalesce_count``
       (clears of REPORT read back)
   * - ER3
     - TIMEOUT counts period starts, so a stream that stops with reports
       counted holds them for as long as it stops.
     - medium
     - Kept: the timeout is in code periods, as asked. The interface states
       that software polls REPORT_QUEUE or disables the engine when it
       stops the stream.
     - interface, Report interrupt coalescing
   * - ER4
     - A CONTROL write and a sync error in one cycle had no stated outcome,
       and REPORT depends on ENABLE'.
     - medium
     - The sync error wins, as for ENABLE in release 1.0: ENABLE' is 0,
       SYNC_ERROR is set, and REPORT is set if P' is not 0. Added to
       Concurrent requests.
     - interface, Concurrent requests; the same logic for ENABLE as in
       release 1.0 (sign-off ``equiv`` keeps it); not placed at the ports
   * - ER5
     - A report is two words, and the edge that counts it in P was not
       stated.
     - low
     - A report counts at the edge at which REPORTS counts it, one count a
       report, and a dropped report never counts. Stated in the interface.
     - runs ``coalesce_meet`` (clear and report in one cycle) and
       ``coalesce_count`` (dropped reports)
   * - ER6
     - The nets-rerouted estimate summed to 4,490 against its bound of
       4,500, and left out the clock, scan and scan-enable nets.
     - medium
     - The estimate was counted again from one list of nets in the plan,
       and the bound stays, with the measured figure beside it.
     - sign-off goal ``nets_rerouted`` (run signoff_07)
   * - ER7
     - The plan gave no place for about 18,000 um2 of new cells beside a
       region that routing had filled, so they spread and route across it.
     - medium
     - New cells take the free sites around their logic; the figures of
       the spread, utilization and overflow are measured and recorded.
     - run eco_01 (placement and routing of the ECO), sign-off
       ``placement`` and ``routing``
   * - ER8
     - The spare cells cited a floorplan section that did not exist, and
       2.4% did not match the stated cell counts.
     - medium
     - Pilotfish-RTC floorplan, Spare cells, gives the mix, pattern and
       count, against the 35,340 standard cells of the layout before them.
     - run signoff_07 (SPARES lines of the spare stage)
   * - ER9
     - The clock row cited budgets that Budgets does not give.
     - low
     - The row cites the derivation in Pilotfish-RTC checks (Clock tree
       figures).
     - own clock report (``make clock-report``) on the ECO layout
   * - ER10
     - One chain grew from 884 to 916 flops, and the insertion point could
       fall behind the lockup latch.
     - low
     - The new flops are shared out four to a chain (888 and 889), each
       group inserted at a link where a flop's scan input is the previous
       flop's output, never at the lockup latch.
     - own scan flush (``make scan-flush``) on the ECO netlist
   * - ER11
     - The timing table left out the event paths into REPORT and charged
       setup unevenly.
     - low
     - Rows added in the plan's chapter on release 1.1.
     - sign-off ``slack``
   * - ER12
     - The interface quoted 1,020 cycles a report, a figure of 16 lanes,
       and the reviewer took 12 lanes as the default.
     - low
     - No change: the block is built with 16 lanes (CAPABILITY reads 16),
       as Pilotfish-RTC specification states.
     - run ``workload`` (FIGURE hypothesis_cycles 1020)

Release 1.2 review
------------------

The idempotent acknowledge and the metal-only fix that brings it in were
reviewed from the interface, the plan's chapter on release 1.2 and the
spare map, before the stages ran. The first four rows are the cases that
the review of the plan found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR1
     - The clear term has loads beyond P and E: REPORT's own set terms use
       it too, through the count and timeout comparisons. Gating only the
       loads of P and E keeps P at 8 when a repeated acknowledge meets the
       eighth report at COUNT 8, but REPORT's set term still sees the
       clear and REPORT stays clear, so the batch is lost.
     - high
     - The gate goes at the root of the term, ahead of its buffer tree, on
       the root gate's data input (``eco_g8/A``), so every load sees the
       gated clear, and the spare nand2 drives one pin. The fix search
       takes only points in the fan-in of all seventeen changed register
       inputs and checks the fix on every register input.
     - sign-off ``equiv`` (ECO netlist against the patched synthesis) and
       ``rtl``; run ``coalesce_meet`` (a write with REPORT clear meets the
       report that reaches COUNT) on the RTL and the netlists
   * - MR2
     - The fix does not make an acknowledge of all ones safe: a report
       that sets REPORT between the read of IRQ_STATUS and the write is
       cleared with its batch. Raising CAPABILITY's version would tell
       software that it may write all ones.
     - medium
     - The interface keeps the rule that software writes 1 only to the
       bits that it read as set, and CAPABILITY stays 0x02. The
       integration notes say that the chip's own revision identifies
       release 1.2.
     - interface, Report interrupt coalescing; CAPABILITY read as
       0x5046_02 at the start of every run
   * - MR3
     - The clear term lies on the block's worst path, +0.353 ns at the
       slow corner into IRQ_STATUS.REPORT. A gate on the term's output, or
       on its decode input, adds a gate and a wire to that path.
     - high
     - The gate takes the term's earliest input, the inverted data bit,
       which arrives about 2 ns before the decode. The changed path was
       estimated from the spare map and the slow Liberty in the plan, and
       the spare comes from the cluster along the new wires.
     - sign-off ``slack``; the slack through ``eco_g8/A`` on the flow's
       extraction (``make respin-timing``)
   * - MR4
     - A case with the engine disabled and REPORT clear cannot tell the
       two rules apart: with ENABLE' 0 every counted report sets REPORT at
       once, so P is 0 whenever REPORT is clear, and clearing P and E
       changes nothing.
     - medium
     - The new cases run with the engine enabled. The sync-error case
       counts four reports with REPORT clear while the engine runs and
       places the write on the edge of the sync error.
     - run ``coalesce_count`` (the write meets a sync error), which fails
       on the release 1.1 RTL (``make respin-bench-1.1``)
   * - MR5
     - A repeated acknowledge (ER2) throws away the reports counted since
       the first write.
     - medium
     - A write of 1 clears REPORT, P and E only while REPORT is set.
     - run ``coalesce_count`` (repeated acknowledge), which fails on the
       release 1.1 RTL
   * - MR6
     - The meetings with a period start and with a sync error cannot be
       shown to fall on the exact edge at the ports: under the new rule a
       write one edge early gives the same outcome.
     - low
     - No change. A pass shows that the write came no later than the
       event, and the model's own tests place it on the edge.
     - model tests of the meetings; listed in the verification plan
   * - MR7
     - Fill at the kit's minimums beside a clock wire slows the clock
       tree: with no keep-off the clk insertion reached 1.666 ns against
       its budget of 1.643 ns.
     - high
     - The fill keeps 1.0 um from clock wires on Metal3 to Metal5 and off
       their footprint on the layer above, as in release 1.1.
     - own clock report on the release 1.2 layout
   * - MR8
     - A metal-only fix may add no antenna diode, and the new wires run up
       to 220 um.
     - medium
     - The stage checks antennas after routing and stops on any
       violation. No diode was needed.
     - the stage's antenna check and sign-off ``antenna``

Release 2.0 review
------------------

The 160 MHz grade was reviewed from the requirements, the plan for the
speed grade, its locked limits and bench, and the released project, before
any RTL change, and its RTL and flow changes again once the timing plan
had run (Pilotfish-RTC specification, Release 2.0). The first five rows
are the cases that the review of the plan found. The make targets named
in the release 1.1 and 1.2 reviews belong to release 1.2's commit
(0f30438), which ``make release-1.2`` rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR1
     - A period processor that takes more than 12 cycles a lane moves
       lane k's report header from E0 + 12k + 15 to later cycles, so
       lane 15's report and ``irq`` leave 45 cycles late. The locked
       bench compares beats in order, checks ``irq`` against the header
       and measures throughput between reports, so it would pass.
     - high
     - The slot schedule stays: a new lane every 12 cycles with the same
       report and staging steps. No change of release 2.0 touches the
       schedule.
     - ``make port-compare``: every output of the release 1.2 RTL and
       the release 2.0 RTL compared at every clock edge over the twelve
       bench runs and the two long cases; ``make port-compare-mutant``
       shows it failing on one report a cycle late, which the locked
       bench passes
   * - GR2
     - By the 140 MHz rule the ``clk`` budgets at 6.25 ns are 1.375 ns of
       insertion and 0.1375 ns of skew, against 1.622 and 0.146 ns in
       release 1.2, with the ``clk`` pin frozen at the middle of the west
       edge. The period processor's 827 registers sat under one gate,
       four levels of the tree below it.
     - high
     - The budgets hold the part of the tree below the trunk that every
       register shares, where sign-off charges the derate, and the skew
       over registers that a path joins. The period processor's gate is
       split in five, the tree's leaf clusters span at most 60 um, the
       builder's bound is 80 ps, and read flops that the tree brings
       early get a buffer of their own.
     - the clock report (``make clock-report``) in ``make signoff``
   * - GR3
     - Sign-off's extraction leaves the floating fill out, and the flow's
       extraction with the fill read 0.08 to 0.10 ns worse in releases 1.1
       and 1.2. A layout that signs off at +0.05 ns could fail with its
       fill.
     - high
     - Setup is repaired 0.15 ns past zero. Setup and hold on the flow's
       extraction with the fill, at every corner and in both modes, is an
       own check at 0 or better.
     - ``make fill-timing`` in ``make signoff``
   * - GR4
     - Every functional register is a scan flop with a setup of 0.33 to
       0.34 ns at slow, so an SRAM read leaves about 0.25 ns before wire
       and clock, and about 0.1 ns with no lead of the memory clock.
     - high
     - Release 1.2's scheme stays: each memory clock pin hangs on the net
       above its capture gate and leads its capture registers by at least
       0.35 ns at slow, and the write and address paths into the macro
       are timed against that lead.
     - the memory lines of ``make fill-timing``: read path slack, input
       setup and hold, and the clock arrivals at the macro and the
       capture register
   * - GR5
     - The locked pending list holds ``*``, so a row under the bench,
       gate-level simulation, equivalence or mutants would pass the lock
       and CI, and ``signoff run --release`` fails on any pending row.
     - medium
     - No row is listed under lock, design, bench, gatesim, equiv, rtl,
       coverage or mutants; a failure there is fixed in the RTL. A release
       with a listed miss runs ``--release`` once and records its failing
       rows.
     - CI's bench, coverage and mutants with ``signoff/pending`` as
       committed
   * - GR6
     - The response word is loaded one core cycle after the access is
       answered. If the acknowledge rose at the answer, the ring could load
       the previous word behind it.
     - high
     - The acknowledge rises at the edge that loads the word, so whenever
       it is high the word holds the access's answer. The ring loads the
       word only behind the acknowledge's two-flop synchronizer, at least
       one ring period (50 ns) later. The candidates are taken at the
       answer, so the word equals release 1.2's.
     - an RTL assertion in every simulation (acknowledge high with the
       word of another answer) and its mutant ``ack_before_word``;
       ``make port-compare`` (``registers``, ``reset_core``,
       ``reset_ring``); sign-off ``crossings``
   * - GR7
     - A core reset clears the acknowledge while the ring's synchronizer
       may still carry it, for up to two ``ring_clk`` cycles, and the ring
       loads the response word behind it in that time. A reset that
       asserts at the edge that raises the acknowledge cuts it to a pulse
       as wide as the reset's path to it.
     - medium
     - The response word and its candidates are never clocked in a core
       reset, and the core gives no answer of its own to a request that the
       reset left raised (the ring answers it not ready), so the word holds
       until the ring's synchronized acknowledge has fallen. The word is
       loaded at the edge that raises the acknowledge, and its gate takes
       that edge on an enable latched before it, so a synchronizer that
       catches the pulse of a reset at that edge loads the access's own
       word. A reset one edge earlier clears the answer before the
       acknowledge rises, and the access ends not ready.
     - the RTL assertions in every simulation; the directed run
       ``reset_handshake`` (core resets from the update to two
       ``ring_clk`` cycles after the acknowledge) and its mutants
       ``answer_gates_in_reset``, ``answer_after_reset`` and
       ``ack_before_word``
   * - GR8
     - The skid register now takes every arriving word. If a word arrived
       while the skid register held one, that word would be lost.
     - high
     - At most two words are held or in flight (the read is issued only
       while fewer than two are), so the skid register is empty whenever
       a word arrives.
     - ``make port-compare`` (``backpressure``, ``gaps``); sign-off
       ``bench``
   * - GR9
     - The queue's room and tail reach the period processor from
       registers. If they lagged the count by a cycle, a report would be
       written over a full queue or dropped with room left.
     - high
     - Both are registered from the queue's next state on the queue's own
       gated clock, so they change on the edge where the count changes,
       and reset to room and tail 0 with the empty queue.
     - ``make port-compare`` (``backpressure`` fills the queue and drops);
       sign-off ``bench``
   * - GR10
     - Five gates with one enable: synthesis could merge them, or a gate
       could be left on a register group that needs another enable.
     - medium
     - The gates are instantiated and kept, and each always block of the
       period processor stands behind exactly one of them with the enable
       of release 1.2.
     - own gating check (73 gates in the netlist), ``make idle-clock``,
       ``make port-compare``

Release 2.1 review
------------------

The power recovery of the 160 MHz grade was reviewed from the requirements, the plan for release
2.1 (sign-off's workload power at most 45.0 mW, with the function, outline, pins and SRAMs of
release 2.0), its locked limits and the released project, before any RTL change (Pilotfish-RTC
specification, Release 2.1: power recovery). The first five rows are the cases that the review of
the plan found; the others are the changes made since.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - The goal averages the whole workload run, configuration and drain
       included, and not the full-load stream. A 10% cut of full-load
       cell power gives about 45.5 mW and misses, and two layouts of the
       same RTL differed by 0.6 mW.
     - high
     - The measures are sized on the breakdown of the whole run, inside
       and after the stream, with margin for the layout spread.
     - run breakdown_01; the release's ``make signoff`` (goal
       ``power_mw``)
   * - PR2
     - The SRAM row was planned on the macros' whole figure, but every
       access at full load is used. Only the deselected edge can be saved:
       0.25 to 0.31 pJ with A_REN high, none with it low.
     - medium
     - The wrappers assert A_REN only with A_MEN.
     - the bench and ``make port-compare`` on the wrappers; the SRAM line
       of the breakdown before and after
   * - PR3
     - Conditional accumulation saves mainly in the coarse bank, which is
       off in tracking, so on its own it raises the tracking ratio above
       its 40% bound at about 13 mW of saving.
     - high
     - The bound is held on the breakdown before a measure is built, and
       the measure is paired with others that save in tracking (period
       processor, scheduler).
     - ``make power`` after each measure (the commit of each measure
       gives its three figures)
   * - PR4
     - An accumulator that holds on -1 chips also holds at its window's
       first sample when that chip is -1, so the new window starts from
       the old sum. A single S that restarts each period leaves every
       coarse sum off by the first period's S.
     - high
     - The first sample always clocks the accumulator: acc <= (first ? 0 :
       acc) + (plus ? x : 0). The lanes' S is held from the end of a
       period until every lane of the next period is folded, and the coarse
       bank keeps one S over each group's two periods.
     - ``make directed`` and ``make port-compare`` with ``restart_lanes``
       and ``restart_groups``; ``make directed-mutants``
   * - PR5
     - The latency check accepts a change only if the step or the new
       value is plus or minus the sample, so a correct restart to 0 on a
       -1 first chip would fail it.
     - medium
     - The check reads a restart at a first sample (to 0 or plus or minus
       the sample), then steps of the sample or none.
     - ``make latency`` in ``make signoff``; ``make latency-mutant``
   * - PR6
     - The lane result now holds P, not the sum of c x. A fold that read
       it as before would be off by S - P.
     - high
     - The period processor forms 2P - S at slot step 1, from the lanes'
       period sum held in ``window_sum``, before any step reads the
       result. The true sum fits 16 bits, so the modular result is exact.
     - ``make port-compare``; sign-off ``bench`` and ``gatesim``
   * - PR7
     - A copy or operand stage clocked only for valid samples keeps its
       last data. An accumulator that read a held operand would add a
       sample twice.
     - high
     - Each stage is clocked once more after its last valid sample, so its
       chip flags clear; an accumulator adds the operand only with its chip
       flag set.
     - ``make port-compare`` (``gaps``, every run's end of stream)
   * - PR8
     - The period processor's datapath and multiplier no longer load in
       slots without work. A slot that used a value loaded in an earlier
       slot would read a stale value.
     - high
     - Every value is loaded at a fixed step of the slot that reads it; a
       slot loads them only if its lane folds, starts, is taken or
       reports, which decides every read.
     - ``make port-compare`` (``tracking``, ``lags``, ``registers``)
   * - PR9
     - Every new clock gate sits on the root of the tree, which runs in
       idle, so idle cell power rose with 57 more gates (3.01 mW against
       release 2.0's 1.96 mW in run measures_01, E).
     - medium
     - Flags and pins of the register file and the SRAM wrappers' read
       flags are gated too, so that only the synchronizers run free and
       the root needs no balancing chains for them, and the leaf clusters
       span 90 um. Idle is 2.13 mW; the rest stays open, because gates
       below the unit gates and smaller root buffers broke the clock
       budgets.
     - ``make power`` (idle) and ``make clock-report``; run measures_01
   * - PR11
     - The period processor's groups are clocked by step, the coarse judge
       pipeline only while a group is judged, and the scheduler's queue,
       period figures, expansion and hypothesis word by their own
       enables. A register that changed in a cycle outside its enable
       would now hold a stale value.
     - high
     - Each enable is the union of every condition under which its
       registers load in the RTL (the load steps, a pulse to clear, a push
       or take, the boundary), and a judge stage is read only after the
       stage before it loaded under the same chain of valid flags.
     - ``make port-compare`` (16 runs), ``make idle-clock``; sign-off
       ``bench``, ``gatesim`` and ``equiv``
   * - PR10
     - Synthesis built the reset bypass mux with the consensus term of the
       synchronized and the raw reset, so the raw reset reached every
       register in functional mode, which sign-off's crossing check
       failed.
     - high
     - The bypass is an instantiated mux cell.
     - sign-off ``crossings`` (run signoff_13)

Release 3.0 review
------------------

The 12-lane derivative was reviewed from the requirements, the plan for release 3.0 (release 2.1's
RTL at ``LANES`` = 12 and 160 MHz on an outline sized again at 56%, with the 16-lane grade's limits
but for at most 53,000 cells, a die of at most 1,780,000 um2 and ``power_mw`` at most 30.0 mW), the
locked bench and the released project (Pilotfish-RTC specification, Release 3.0: the 12-lane
derivative). The first four rows are the cases that the review of the plan found; the others are
the changes made since.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At 3:2 and 56% the code-phase table still ends at 678.24 um and the
       dwell store moves west with the east edge, so the crossroad west of
       the report channel's mouth, where release 2.1 already reaches its
       routing capacity, narrows from 147 to 81 um between the halos,
       while none of its nets scale with ``LANES``. An outline frozen at
       once would overflow there.
     - high
     - The outline is chosen at global route: 3:2 at 56% first, then 41.76
       um wider at 54.5% (die 1,771,566 um2). The first overflowed at every
       crossroad density tried; the second routes without overflow with
       the crossroad at 35%, and its tightest area is at 101% against
       release 2.1's 106%.
     - runs outline_01 and outline_02; the floorplan check
   * - L2
     - Every program reads CAPABILITY and several count reports, so the
       16-lane cases fail at 12 lanes: the workload waits for 48 reports
       (36 at 12), backpressure never fills the report buffer (108 of 144
       reports), and coalesce_count looks for report 13 by period 76.
     - high
     - All twelve programs are generated from the model at 12 lanes by the
       generator of the 16-lane cases, into ``tests/cases/l12``; the
       workload keeps its configuration, stream, dwell and reads;
       backpressure streams 780 periods; coalesce_count is retimed. The
       generator lists each difference with its reason and refuses to
       write the 16-lane folder at another lane count.
     - sign-off ``bench`` of ``signoff/pilotfish_l12.toml``; ``make
       cases-check`` (both folders); ``model/test_cases.py``
   * - L3
     - Release 2.1's power settings name the workload ``test=workload``,
       which matches no run of the derivative, whose runs carry
       ``+cases=tests/cases/l12/``. ``power_mw`` and the IR drop could not
       be measured.
     - high
     - The derivative's power file, written from its final DEF by
       ``scripts/power_sources.py``, leaves the workload to sign-off's
       default, the run whose name holds workload. Named as the plan
       named it, ``test=workload,cases=tests/cases/l12/``, it matched no
       run either: sign-off names the run ``test=workload,cases=``, and
       the first whole run of the derivative stopped power and IR drop on
       that.
     - runs signoff_l12_01 (no run matched) and signoff_l12_02 (power
       from ``test=workload,cases=``, 36 reports at 12 lanes)
   * - L4
     - ``power_mw`` averages the whole workload run, so a shorter stream or
       a longer tail of register reads would lower it without a change to
       the design, and the 12-lane case files were nobody's to lock.
     - medium
     - The workload keeps the 16-lane workload's configuration, stream
       length, dwell and reads. The 26 12-lane case files, final at commit
       e50fc1e, are locked beside the derivative's limits.
     - sign-off ``lock`` of ``signoff/pilotfish_l12.toml`` (59 locked
       files, none changed, on main and in run release_07)
   * - L5
     - One tree builds both configurations, so a change for the derivative
       could move the 16-lane grade's netlist or layout.
     - high
     - The lane count is 16 unless the derivative's design file defines
       ``PILOTFISH_LANES``; each configuration has its own design file,
       sign-off configuration, flow settings and build folder, and shares
       the rest.
     - run synth_l12_01 (the 16-lane netlist's SHA-256 unchanged); the
       16-lane pins equal release 1.2's list
   * - L6
     - On another outline, pins placed freely could leave their edge or
       their order, or two could come closer than two tracks.
     - medium
     - The pin stage keeps release 1.2's edge and order of every pin,
       moves each edge's pins into the span derived from the new macro
       places, and stops if a span is empty or its pins do not fit at two
       tracks.
     - the pin stage (it stopped once on the south span before the fit
       was made), the floorplan check's pin sides
   * - L7
     - The plan expected the coalescing runs to be retimed to three
       reports a burst. The model gives bursts of four reports at 12 lanes
       too; what changes is that a round of dwells holds three bursts, so
       coalesce_count's report 13 arrives at period 133.
     - low
     - Only coalesce_count is retimed, by its streams between bursts;
       coalesce_timeout and coalesce_meet use lanes 0 and 1 and change only
       in the CAPABILITY read.
     - sign-off ``bench`` (coalesce_count at 12 lanes)
   * - L8
     - The 12-lane directed runs drive lanes 0 to 3, as at 16 lanes, so no
       run drives lane 11 or LANE_MASK bit 11, and a fault there would pass.
     - medium
     - The directed run restart_top enables lanes 0 to 3 and 11 (LANE_MASK
       0x80F, read back), and lane 11 restarts on a -1 chip after tracked
       periods 126 times. Its mutant restarts lane 11 alone on a +1 chip;
       restart_top fails on it, and the other directed runs pass.
     - ``make l12-directed``, ``make l12-directed-mutants`` and the 12-lane
       port comparison (16 of 16), in CI and in run signoff_14
   * - L9
     - The 48 spare clusters of the 16-lane grade are 2.92% of the
       derivative's cells, against about 2.4% in the plan.
     - low
     - Spares are sized by reach (specification, Release 3.0, Targets):
       every register within the tile bound of a cluster of the whole mix.
       About 2.4% would stretch the bound to 223.8 um or drop cells from
       the mix.
     - spare stage of run signoff_14 (worst register 188.4 um, bound
       191.4 um), spare map in the run record

Release 3.1 review
------------------

The area recovery of the derivative was reviewed from the requirements, the plan for release 3.1
(the same derivative on the 3:2 outline at 56%, die 1,608.48 x 1,073.52 um, with ``die_area_um2`` at
most 1,730,000 um2), the floorplan chapter, runs outline_01, outline_02 and signoff_14, and the
flow's grid, macro and pin scripts (Pilotfish-RTC specification, Release 3.1: area recovery on the
12-lane derivative). The review worked the outline's budgets by arithmetic; the rows below are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A via stack left out only where a rail is fed from both sides keeps
       both crossroad stacks (VSS at 721.0 to 725.0 um, VDD at 758.8 to
       762.8 um), because the rails in the dwell store's band end at its
       west end and these straps are their easternmost feeds. The edge
       (756.0, 842.4) to (763.2, 849.6), which overflowed in run
       outline_01, then keeps 8 of its 21 tracks. The two edges at x 777.6
       um lie 15 um or more from any strap, out of reach of any via rule.
     - high
     - The rule is set by IR drop: in the regions that
       ``stack_free_regions`` names, found from the macro halos, a stack
       is left out wherever every point of its rail stays within
       ``rail_feed_reach`` (250 um) of a remaining stack, so a rail ending
       at a macro may be fed from one side. The derivative names the
       crossroad: 44 stacks are left out, farthest rail point 129.72 um
       from a feed. The edges at x 777.6 um were left to the density lever.
     - run outline_03 (no overflow at 45%, tightest area 99%, and neither
       edge at x 777.6 um overflowed), ``make l12-stack-rule-check``, and
       sign-off's ``ir`` in run signoff_15
   * - A2
     - The plan let only the derivative's settings change, but the grid
       script made one Metal1 to TopMetal1 connection at every crossing,
       the macro script had one halo for every pinless edge and no anchor
       for a moved code-phase table, and the pin script built the north
       span from the code-phase table's east edge.
     - medium
     - The grid stage takes ``stack_free_regions`` (empty by default) and
       ``rail_feed_reach``; the crossroad is one procedure that the macro
       and grid stages share. The grid lever alone cleared the overflow,
       so the macro places, halos and pin rules kept their scripts and no
       setting was added to them. The floorplan check takes the
       derivative's own tolerance (half a point about 56%), which release
       3.0's outline (54.5%) would fail.
     - 16-lane final DEF equal to that of run rebuild30_01 (SHA-256 in its
       record), and the floorplan check of run signoff_15
   * - A3
     - Sign-off's IR check runs at the workload run's power, 25.23 mW in
       run signoff_14 with cells at 23.51 mW against 36.12 mW at full load,
       so 1.0% measured there is about 1.5% at full load, and nothing held
       the share of 3% that the block may take.
     - low
     - The share is stated at full-load power: sign-off's IR figure times
       the ratio of full-load to workload cell power (static drop is linear
       in current), in the floorplan chapter and the integration notes. No
       IR analysis of the project's own is written.
     - run signoff_15 (``ir``, ``power``) and the own power check
   * - A4
     - The release rule passed only ``SIGNOFF_ARGS`` to the exported
       commit's make, and 5f7e3f6 and 4f3934a set
       ``PORT_COMPARE_TIMEOUT ?= 900``, so a time-out derived in the tree
       would reach neither rebuild, where the failure under load occurred
       (run rebuild21_01).
     - low
     - The time-out is derived from the longest case's measured time, 428
       s on one simulator thread (run rebuild21_02), times the jobs per
       core under ``make signoff``, times 3 (1,370 s on 15 cores). The
       release rule passes it on the sub-make's command line.
     - run rebuild30_01 (the exported make's command line and log)
   * - A5
     - No SHA-256 of the 12-lane netlist or of either final DEF was
       recorded, so "unchanged" had nothing to be compared against.
     - low
     - ``make release-3.0`` lists the SHA-256 of both netlists and both
       final DEFs of its rebuild of 5f7e3f6, and the tree's are compared
       with them.
     - runs rebuild30_01 and signoff_15

Release 4.0 review
------------------

The plan of the 512-word report buffer derivative was reviewed from the requirements, the plan for
release 4.0, the kit's views of RM_IHPSG13_1P_512x64_c2_bm_bist, runs signoff_12, signoff_13 and
signoff_15, the floorplan and interface chapters, the report buffer's wrapper, the bench's capability
check and the derivatives' design files (Pilotfish-RTC specification, Release 4.0). Rows B1 to B5
are its findings; rows B6 to B11 are the changes and weaknesses that the first step brought, and
B12 to B14 those of the second, with their checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A one-cycle read of the 512x64 macro: its access at slow is 6.42 ns
       (6.74 ns with 5% OCV) against 6.25 ns, and with the effective capture
       setup and wire of about 0.40 ns that run signoff_12 showed, the read
       path reads about -0.43 ns at release 2.1's lead and needs a lead of
       about 1.14 ns.
     - high
     - The two-cycle read of B2.
     - own fill-timing check in run signoff_rb512_02: read slack +5.734 ns
       under the multicycle at a lead of +0.758 ns
   * - B2
     - The tree cannot give that lead: the report buffer's clock pin is
       about 830 um from the end of the trunk, and delaying the capture
       registers breaks the 1.375 ns and 0.1375 ns clock budgets.
     - high
     - ``sram_512x64`` captures the word on the second edge after the read
       and the buffer is never read in the cycle after a read: the output
       stage's grant waits while the buffer was read at the last edge, and
       the ring's table access waits for a cycle without a read. The path
       from the macro to its capture registers is a multicycle path of 2
       for setup with hold at the launch edge (``constraints/clocks.sdc``,
       ``shift.sdc`` and the hand-off files, only where the 512x64 macro is
       the report buffer). The assertion ``read_spacing_kept`` in the
       wrapper checks the rule in every simulation. The own lead check
       holds the report buffer to -5.1 ns and the other five memories to
       0.35 ns.
     - ``make rb512-report-buffer-mutants`` (in CI): the grant without the
       last read and the table access without its hold both fail the
       registers run through the assertion; sign-off's ``sdc``,
       ``exceptions`` and ``slack`` in run signoff_rb512_02 (16 exceptions,
       3 multicycles); ``check_memory_leads.py`` and its tests
   * - B3
     - A backpressure run of about 1,050 periods ends only 16 rounds of 16
       reports at a dwell of 64, 256 reports, all kept, so nothing drops.
     - medium
     - 1,102 periods: 17 rounds, 272 reports, 257 kept and 15 dropped; its
       stall passes the 128 waiting reports where the 256-word block drops.
     - the derivative's backpressure run (REPORT_DROPS reads 15, from the
       model), run function_rb512_01 and signoff_rb512_02
   * - B4
     - Sign-off takes twelve bench runs at most, under 40 s together, and
       each grade already lists twelve, so new cases cannot be new runs.
     - medium
     - The new cases go into the twelve programs: both stalls into
       backpressure, words 256 to 511, the new fields, REPORT_DEPTH and the
       reads during a drain into registers, each domain's reset with 132
       reports waiting into reset_core and reset_ring.
     - run function_rb512_01: bench 16 of 16, 21.0 s for the twelve runs
   * - B5
     - The plan kept the crossroad at 147 um, but on the wider outline the
       dwell store's west halo moves east, widening the crossroad and the
       north pin gap.
     - low
     - Derived from the halos by query: on the frozen outline the crossroad
       runs from 688.24 to 882.00 um (193.76 um) and the north pin span to
       922.00 um. Its cells are kept out (density 0%), since the legalizer
       moved all 739 cells that global placement put there at 55% onto its
       edges, and the report channel's mouth overflowed.
     - runs outline_rb512_01 and outline_rb512_02 (no overflow, hot spot
       95% against release 2.1's 106%); floorplan chapter, 512-word report
       buffer derivative
   * - B6
     - The plan's drain of a word every second cycle needs three words in
       flight after a two-cycle read, and the output stage of release 2.1
       holds two.
     - medium
     - A second skid register: up to three words are held or in flight, a
       report leaves every 4 cycles in a drain (5 on the 256-word grades),
       and its header is taken 8 cycles after its write (7). Behind a
       stalled receiver the output stage then holds the next report's
       header, so REPORT_QUEUE counts 2n - 1 words for n reports waiting
       (511 behind a full stall); 257 reports are kept as planned.
     - the derivative's registers, backpressure and reset runs
       (REPORT_QUEUE reads from the model); the backpressure run's random
       drain, which the second skid register's mutant 102 fails
   * - B7
     - A ring read of the report buffer answers at a fixed count of core
       cycles, one less than the two-cycle read takes.
     - low
     - The ring's access to select 5 waits one more cycle for its word in
       the derivative; the response frame is the same.
     - the registers run's reads of words 0 to 511 and its eight reads
       during a drain; the port comparison shows no ring difference but the
       listed register and table rows
   * - B8
     - The specification asked each memory clock to lead its capture
       registers by 0.35 ns, but no own check held that figure: the layout's
       stage check only stopped a memory clock later than its capture
       registers.
     - low
     - ``make fill-timing`` reads each memory's lead at the slow corner and
       holds it to 0.35 ns, or to the configuration's own bound (the report
       buffer of the derivative: -5.1 ns).
     - ``tests/test_checks.py`` (a lead below bound, a missing memory and an
       unread line each fail); run signoff_rb512_02 (leads +0.560 to
       +0.758 ns)
   * - B9
     - Three layout scripts assumed the 256-word wrapper: the global-route
       stage found each memory's read flop by the name ``read_done``, the
       spare stage put clusters on the core edge of tiles that the taller
       macro covers whole, and the floorplan check did not hold the macros'
       places.
     - low
     - The read flop is found from the capture gate's enable; a tile that a
       macro and its halo cover whole gets no cluster (45 clusters in the
       derivative, worst register 198.5 um against 201.5); the floorplan
       check holds every macro's corner, edges and the dwell store's place.
     - runs outline_rb512_02 and signoff_rb512_02; the 16-lane and 12-lane
       final DEFs keep their SHA-256 (22bf9cfb..., 0c50081a...)
   * - B10
     - The plan's outline of 3,545 sites by 300 rows rests on an estimate of
       the cells after scan (about 649,300 um2).
     - low
     - The first synthesis gives 656,085 um2 after scan, so 56% asks for the
       largest core near 3:2 under the die-area limit: 3,566 sites by 300
       rows, a die of 1,964,944 um2, 56 um2 under 1,965,000 um2. An even
       number of rows keeps ``clk`` on a Metal3 track at the middle of the
       west edge.
     - run outline_rb512_02 and the floorplan check (56.0% within half a
       point)
   * - B11
     - In the derivative's port comparison the report stream is compared in
       order, so a report late but in order shows only through the REPORTS
       status bit's fall.
     - low
     - ``make rb512-stream-timing`` times the stream against the
       specification's cycles in the twelve runs: a header taken 8 cycles
       after its write, its sums 2 cycles later, 4 cycles between headers
       in a drain. The one-report-late mutant misses the first of them on
       the header beat itself (9 cycles).
     - ``make rb512-port-compare-mutant`` and
       ``make rb512-stream-timing-mutant`` (both in CI)
   * - B12
     - No run read STATUS while exactly 8 words waited, so sign-off's mutant
       29 (``report_count[3]`` stuck at 0 in STATUS.REPORTS) survived.
       Behind a stalled header the 512-word queue holds an odd count.
     - low
     - The registers run stalls six reports, lets the receiver take one
       header and hold its sums beat, which leaves exactly 8 words, and
       reads STATUS and REPORT_QUEUE there. The model keeps the taken
       header, so REPORT_QUEUE counts 2n - 2 words in that state.
     - run function_rb512_02: the mutants check caught 27 of 30 and 19 of
       20, without survivor 29; a copy of the RTL with the mutant fails the
       registers run at its STATUS read (0x7B against 0xFB)
   * - B13
     - The report buffer's read-side hold, which rests on the multicycle's
       hold at the launch edge, was read only by a scratch script.
     - low
     - ``fill-timing`` reports every memory's read hold at the slow and
       fast corners and refuses a miss or a hold captured away from the
       launch edge.
     - ``make rb512-read-hold-mutant`` (the constraints without the hold
       multicycle are refused); ``tests/test_checks.py``; run
       signoff_rb512_02's layout: +5.438 / +1.945 ns
   * - B14
     - Release 4.0's RTL text moved the 16-lane and 12-lane mutant draws,
       which then left the same STATUS.REPORTS mutant as a survivor (16
       lanes 28, 12 lanes 27): 26 of 30, above the bar, and unnoticed in CI,
       whose check passes at 85%. Their bench programs are locked.
     - low
     - The directed run ``status_queue`` reads STATUS with five reports
       behind a stalled receiver (8 words) in both grades; the draw still
       counts the mutant, since it runs the twelve programs alone.
     - ``make directed-mutants`` and ``make l12-directed-mutants`` (in CI):
       the mutant copy fails ``status_queue``; run signoff_16's draws

Release 5.0 review
------------------

The plan of the 180 MHz grade was reviewed from the requirements, the plan for release 5.0 and the
kit's SRAM and standard-cell Liberty views at the slow corner (Pilotfish-RTC specification, Release
5.0). Rows S1 to S5 are its findings; rows S6 to S11 are the changes and weaknesses that the first
step brought, with their checks. Rows S12 to S14 are faults of the RTL that the locked programs do
not reach, with their mends (row GR7 holds the fourth).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Finding
     - Severity
     - Resolution
     - Check
   * - S1
     - ``m_axis_tready`` through a register moves or repeats beats, since release 1.2 takes the header
       at edge t and the sums at edge t+1.
     - high
     - TREADY is used at the edge that takes the beat, and reaches only the enable of one clock gate
       over the output bank.
     - the port comparison with release 1.2 over every run; the path into the gate's enable in run
       signoff180_01
   * - S2
     - A gate enabled by TREADY alone never lets TVALID rise to a receiver that waits for it, and one
       enabled by TREADY or no beat pending keeps TVALID high through a core reset in a stall. The
       gate's own clock pin leads its flops by about 0.5 ns.
     - medium
     - The enable is a beat pending and TREADY or no beat shown; the gate cell adds the registered
       core reset. The budget counts from the gate's clock pin.
     - directed runs ``reset_stall`` and ``late_ready`` in the port comparison, with the mutants
       ``beat_gate_without_reset`` and ``ready_alone`` (``make directed-mutants``, in CI)
   * - S3
     - With ideal clocks every memory read shows about 0.45 ns short at placement and a gate's
       enable 0.5 ns too kind.
     - medium
     - The constraints give each macro clock pin, each gate's clock pin and every register the
       arrivals of release 4.0's routed tree before the tree; the propagated clocks replace them.
     - run plan180_01 (placed -0.088 ns, within 0.28 ns)
   * - S4
     - A two-cycle read as fallback moves the report stream, the drop rule, REPORT and ``irq`` under
       the locked bench.
     - medium
     - No fallback. Each memory's lead bound is derived from its macro's access (0.34 to 0.50 ns).
     - the own memory lead check at every sign-off run (``fill-timing``); ``tests/test_checks.py``
   * - S5
     - Idle and tracking power bound to release 2.1's absolute figures scaled by 180/160 leave no
       margin for repair.
     - low
     - The own power check keeps the requirements' ratios; the absolute figures are reported beside
       release 2.1's scaled ones.
     - the own power check at every sign-off run
   * - S6
     - On the benches' 1 ps grid half of 5.555 ns rounds to 2.778 ns, so the clock ran slow and the
       bench's cycle count drifted; three coalescing runs failed on it.
     - medium
     - The bench runs at 100 fs precision, in sign-off and in the project's own simulations.
     - sign-off's bench: the coalescing runs pass at 5.555 ns
   * - S7
     - The locked case ``reset_core`` places its core reset by ring time counted at 7.142 ns a
       cycle, and at 5.555 ns its fill ends a period late (PERIODS 0x21 for 0x22), for release 4.0's
       RTL as well. Sign-off's coverage and mutants cannot run while it fails.
     - high
     - The case waits 716 cycles before the CONTROL preload of its second part, counting the frame
       shift ahead of the reset at 5.555 ns (432 cycles), so the core reset lands in period 4 and
       the fill ends in period 5 at 5.555, 6.25 and 7.142 ns; its expected file is unchanged. The
       case generator writes the file so, and the derivatives' cases keep their count at 7.142 ns.
     - sign-off's bench, coverage, mutants and gate simulation on every locked case; the case
       generator's check of the case folder (``make ci``)
   * - S8
     - Placed timing read unrepaired wires (a nor2_1 into 94 fF), and the ring tree was balanced
       against the core tree while the planned latencies were still set, so it got no delay and shift
       hold failed by 0.47 ns.
     - medium
     - Slew and load repair end the placement; the flow removes the planned latencies before it
       balances the ring tree.
     - run plan180_01; run signoff180_01 (7 buffers at the ring root)
   * - S9
     - The registered step flags of the period processor must equal the decoded steps in every
       cycle.
     - low
     - An assertion in the RTL compares them in every simulation.
     - the bench and the port comparison over every run
   * - S10
     - The mutant ``ready_alone`` (a beat taken only while TREADY is high) fails ``late_ready``
       through a wrong REPORT_QUEUE read and a wait that ends at the bench's watchdog, since the
       locked bench drives TREADY from its program. The port comparison's late receiver catches it
       directly (no beat taken), but no make target runs that copy through the comparison. Two of
       its runs end at the 3 M-cycle watchdog, about 220 s each against a 600 s time-out.
     - low
     - open
     - ``make directed-mutants`` (in CI)
   * - S11
     - ``beat_gate_without_reset`` can only fail in a copy whose output bank clears at a clock edge,
       because the bank's asynchronous reset clears it anyway. The copy without the mutant
       (``beat_bank_cleared_at_edge``) passes every run.
     - low
     - kept as is: the gate's reset term is what the copy tests
     - ``make directed-mutants`` (in CI)
   * - S12
     - A disable clears both queues one edge before the engine leaves RUN, and the scheduler's last
       push and pop, a coarse candidate write or a period-processor take of that cycle then landed
       after the clear (CAND_QUEUE head 1, count 511, with the engine disabled).
     - high
     - Every queue update is qualified with ``running``, so nothing updates a queue after its
       clear.
     - directed run ``disable_queues`` and its mutant ``queue_updates_after_stop``
   * - S13
     - The coarse bank's clock gate could close with a code-phase table read raised at the edge at
       which the bank turns off, and the table's address multiplexer, which puts the bank first,
       then sent every later access to that window word.
     - high
     - The raised read counts as busy and keeps the gate open until it clears. The other units'
       requests to shared ports already keep their gates open.
     - directed run ``disable_table`` and its mutant ``code_read_outside_busy``
   * - S14
     - The held request frame sat behind a gate that opens in reset, so a ring reset loaded it with
       the reset frame while the core could still read it.
     - medium
     - The gate opens only for an accepted update out of reset. An RTL assertion checks in every
       simulation that the frame changes only at an accepted update.
     - directed run ``reset_handshake`` (six ring resets) and its mutant ``held_gate_in_reset``
