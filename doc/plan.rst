Pilotfish-RTC specification
===========================

Pilotfish-RTC is the range-tracking correlator of one receive channel of a
77 GHz long-range radar. It correlates the decimated sample stream against
the transmitted 255-chip maximum-length code, finds range cells with a
coarse sweep, and tracks range-rate hypotheses on fine lanes. It is hardened
as one flat macro on IHP SG13G2, closed at 160 MHz in release 2.0 (140 MHz
in releases 1.0 to 1.2), and the chip places four
copies, one for each receive channel. The block holds about 31,000 standard
cells and six single-port SRAMs. Ports, registers and report formats are in
the interface description (Pilotfish-RTC interface). The floorplan is in
Pilotfish-RTC floorplan.

Data flow
---------

Samples enter on the west edge, reports leave on the east edge, and the
register ring arrives on the north edge. One period is 255 valid samples,
and one range cell is one chip.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sample_in``
     - port register, period alignment and sync-error detection, regional
       copies of the sample bus
   * - ``code_gen``
     - the LFSR and the fill of the code-phase table
   * - ``coarse_bank``
     - 16 lags over two periods, magnitude, threshold and candidate writes
   * - ``scheduler``
     - expands candidates into hypotheses
   * - ``fine_lane`` (``LANES`` of them)
     - lags k and k + 1 of one hypothesis, one period at a time
   * - ``period_proc``
     - one slot for each lane and period: interpolation, derotation, dwell
       accumulation, delay advance, next-lag load, lane assignment, reports
   * - ``report_out``
     - report buffer read side and the report stream
   * - ``reg_file``
     - registers, counters and table windows
   * - ``ring_if``
     - the frame register in the ``ring_clk`` domain and the handshake

``LANES`` is a parameter of the top, accepted from 8 to 16. It is 16 unless
the configuration defines ``PILOTFISH_LANES``, as the 12-lane derivative does
(Release 3.0). It sets the block's size most. With hypotheses queued, one hypothesis
completes every 255 x dwell / ``LANES`` cycles, 1,360 at a dwell of 64
periods and 12 lanes.

Function
--------

This section is the reference for the bit-exact model. Periods are counted
from period 0, which starts at the first strobe after the engine is
enabled. A *boundary* b is the start of period b. Within a period, samples
are numbered n = 0 to 254 by valid sample. I and Q of a sample are signed
8-bit values.

Code
~~~~

The code c[0] to c[254] comes from a degree-8 LFSR. SEED gives the first
eight chips, c[i] = SEED[i] for i = 0 to 7, and each later chip is

  c[n] = XOR over i = 1 to 8 of (POLY[i-1] AND c[n-i])

The reset POLY (0xB8) gives c[n] = c[n-4] ^ c[n-5] ^ c[n-6] ^ c[n-8],
which is of maximal length. Chip 1 means +1 and chip 0 means -1. Lag k
needs chip c[(n - k) mod 255] at sample n.

Word k of the code-phase table (k = 0 to 255) holds bit j = c[(-k - j) mod
255] for j = 0 to 15, so bit j is the chip of lag k + j at sample 0, and
word 255 equals word 0.

A lag generator holds a state s[0..W-1] (W = 8 for a lane, 16 for the
coarse window) that is loaded from a table word at sample 0 and stepped
after every valid sample:

  s'[0] = XOR over i = 1 to 8 of (POLY[i-1] AND s[i-1]), s'[j] = s[j-1]

Bit j of the state is the chip of lag k + j. For a polynomial of maximal
length this equals c[(n - k - j) mod 255] at every sample. The block follows
the stepping rule for any POLY, and so does the model.

Coarse bank
~~~~~~~~~~~

With COARSE_EN set, the coarse bank sweeps in groups of 16 lags, each over
two periods. Group g (0 to 15) covers lags 16g to 16g + 15. Group 0 of the
first sweep starts at boundary 0, and each group starts where the last
ended, so a sweep takes 32 periods (8,160 cycles without gaps). Sweep s
group g therefore covers periods 32s + 2g and 32s + 2g + 1.

At the group's first sample the 16-bit window is loaded from table word
16g, and it steps after every valid sample of both periods. Lag 16g + j
accumulates

  I_j = sum over the 510 samples of (window[j] ? +I : -I), and likewise Q_j

in 17-bit registers (at most 510 x 128). At the boundary that ends the
group the 32 sums move to a snapshot and the next group starts.

During the period after that boundary the snapshot is judged in order of
j. For each lag 16g + j below 255, with a = |I_j| and b = |Q_j|,

  magnitude = max(a, b) + (min(a, b) >> 1)

and a magnitude above THRESHOLD (strictly) makes a candidate {sweep tag,
magnitude, lag} with the sweep tag equal to s mod 128. Lag 255 is lag 0
again and never becomes a candidate. SWEEPS counts and IRQ_STATUS.SWEEP is
set when group 15 ends.

Candidate list and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate list and the hypothesis queue are circular queues of 256
words, each with a head and a count. Let Cb and Hb be their counts at
boundary b. Everything that the block does during period b is judged
against these two figures, so that a word written in period b is seen from
boundary b + 1 on and a word freed in period b is free from boundary b + 1
on.

- Coarse writes in period b find room for 256 - Cb candidates, less those
  already written in that period. A candidate without room is dropped and
  counted.
- The scheduler expands, in order from the head, at most min(Cb, 16)
  candidates in period b. With T the number of bits set in TEMPLATE_MASK, a
  candidate is expanded only if the hypothesis queue has room for all T of
  its hypotheses, that is while 256 - Hb, less the hypotheses already
  written in the period, is at least T. The first candidate that does not
  fit stops expansion for that period and stays at the head. With T = 0 a
  candidate is removed and gives nothing.
- Expansion writes, for each set bit t of TEMPLATE_MASK in increasing t,
  one hypothesis {step = TEMPLATE t bits 31:16, rate = TEMPLATE t bits
  15:0, delay = lag x 2^24} at the tail of the queue.

Lane assignment
~~~~~~~~~~~~~~~

A lane in LANE_MASK is in one of three states at each boundary: idle,
starting (it holds a hypothesis that begins at the next boundary), or
tracking period m (0 to N - 1) of its hypothesis, where N = 64 (DWELL + 1).

At boundary b a lane needs a hypothesis when it is idle, or when it is
tracking and period b is the last of its dwell (m = N - 1). Lanes that need
one are served in increasing lane number from the head of the hypothesis
queue, while fewer than Hb have been taken at that boundary. A lane taken
as idle starts its hypothesis at boundary b + 1, so it idles for exactly
one period. A lane taken in its last period starts the new hypothesis at
boundary b + 1, directly after the old one, with no idle period. A tracking
lane whose last period finds the queue empty becomes idle at boundary b + 1
and asks again there. The hypothesis index in the report is the queue word
that the lane took.

A hypothesis that starts at boundary s tracks periods s to s + N - 1 and is
reported during period s + N.

Lanes
~~~~~

In period s + m a lane of hypothesis H = {D, R, S} (delay, rate, step)
uses

  delay_m = (D + m R) mod (255 x 2^24), advanced one period at a time
  k_m = delay_m >> 24, f_m = (delay_m >> 16) AND 0xFF

Its 8-bit state is loaded at sample 0 from bits 7:0 of table word k_m and
stepped after every valid sample. The lane accumulates, in 16-bit
registers,

  A = sum over 255 samples of (s[0] ? +x : -x) for lag k_m
  B = sum over 255 samples of (s[1] ? +x : -x) for lag k_m + 1

for x = I and x = Q. Lag k_m + 1 of k_m = 254 is lag 0, which word 254
already gives in its bit 1. A lane that is idle or starting accumulates
nothing, and its adder inputs are held at zero.

The delay advance adds R, sign-extended to 32 bits, to delay_m; a result
at or above 255 x 2^24 is reduced by 255 x 2^24 and a negative result is
raised by it. Delays from candidates and from software lie below
255 x 2^24.

Period processor
~~~~~~~~~~~~~~~~

The lane sums of period s + m are folded during period s + m + 1 in the
lane's slot. For each of I and Q,

  X = A + ((f_m (B - A) + 128) >>> 8)

The phase of period m is phase_m = (m S) mod 2^16, kept as a running sum,
and its upper byte p = phase_m >> 8 selects word p of the cos/sin table,
with cos = bits 11:0 and sin = bits 27:16 read as signed Q1.10. Then

  I' = (X_I cos + X_Q sin + 512) >>> 10
  Q' = (X_Q cos - X_I sin + 512) >>> 10

and the dwell sums SI and SQ (32-bit, wrapping) add I' and Q'. Shifts are
arithmetic, so each >>> rounds toward minus infinity after the offset is
added. After period N - 1 is folded, the report {final delay = delay_N, N,
lane, index, SI, SQ} is written to the report buffer, with each sum
saturated to 28 bits.

Reports written in one period are written in increasing lane number, which
is the order of the slots.

Disabling
~~~~~~~~~

Clearing ENABLE or a sync error ends the run at once. Dwells in flight give
no report, both queues are emptied, and every lane becomes idle. A report
due in the period of the disable may or may not be written, so a test
judges only the reports of dwells that ended in earlier periods. A new
enable waits for the next strobe and starts again from period 0, sweep 0.

Timing
------

Sample path
~~~~~~~~~~~

A sample passes four registers from the port to the accumulator: the port
register, one distribution stage, the operand stage (the sample with the
chip flag that decides whether it is added, and the isolation of idle lanes
and lags) and the accumulator itself.
The latency is 4 cycles, fixed. The strobe travels down the same stages as
a first-sample flag. A lane's new code state, the coarse window and the
isolation enables take effect at the operand stage with the period's first
sample, and the sums move to the result registers as that sample enters the
accumulator, so lag 0 is range zero whatever the depth.

The sample bus reaches 16 lags and 2 x ``LANES`` lane accumulator pairs
through regional copies in the distribution stage, each copy driving at
most one lane or four coarse lags. The copies of idle lanes and of a stopped
coarse bank are not clocked.

Slots
~~~~~

The period processor starts a new lane every 12 cycles, so 16 lanes take
192 of the 255 cycles of a period. A slot starts after the sums of the
previous period have reached the lane's result registers and ends before
the next period's first sample reaches the lane's operand stage. Within its
slot the processor reads the lane's dwell-store words, the cos/sin word and
the code-phase word for the lag of the period after next, and writes the
dwell store and, at the end of a dwell, two report words. Every memory read
goes straight into a capture register at the macro's pins, because the
slow-corner access time is about 5.2 ns of the 6.25 ns period (7.142 ns
before release 2.0).

Lookahead
~~~~~~~~~

A lane tracks period p with lag k(p). At the boundary its sums move to its
result registers and the state staged for k(p + 1) becomes current in the
same cycle. During period p + 1 the slot folds the result of period p (with
f and phase of period p), computes delay(p + 2), reads the code-phase table
at k(p + 2) and stages it. A hypothesis taken at the boundary that starts
the last period of the old dwell is therefore written into the lane's
staged dwell-store words before the lane's slot, and that slot stages the
new hypothesis's first lag.

The dwell store holds four words for each lane (64 words for 16 lanes): the
sums, the current hypothesis, the counters and the staged hypothesis.

Clocks, resets and test
-----------------------

``clk`` (6.25 ns, 7.142 ns before release 2.0) and ``ring_clk`` (50 ns) are unrelated in functional
mode. The ring hands a frame to ``reg_file`` with a level handshake through
a two-stage synchronizer in each direction, and the frame is held stable by
the protocol while the request is synchronized. The held frame and the
response word have no reset and are not clocked in reset. The core also
passes a ready flag to the ring, so that a request raised while the core is
in reset, or left raised by a core reset, ends with not ready from the ring
itself and no response word changes under a pending capture.

Both resets are active low and are synchronized to their own clock on both
edges, so that assertion is as clean as release. Every core register, and in
particular every register that drives an SRAM pin or an ``m_axis`` port, is
then cleared at a clock edge. A reset arriving in mid-access can neither
disturb a stored word nor send a beat whose bits are partly cleared.
``test_mode`` bypasses both synchronizers.

Clock gates are placed at unit and lane level through ``clock_gate``, and
synthesis adds register-bank gates below them. Every gate is sg13g2_slgcp_1
with its test enable on ``scan_en``. The configuration, counter and
table-access banks of ``reg_file`` are gated by write, count or access, and
the frame register of ``ring_if`` by ``ring_shift`` and ``ring_update``.
Idle lags and lanes are gated, and their adder inputs are isolated by an
enable register in each lane. At least 90% of the flip-flops stand behind a
clock gate; only synchronizers and the enable registers of the gates stay
free.

Full scan uses eight chains of balanced length, stitched by placement. In
scan shift both clocks run at 40 ns from the tester, in phase. The
``ring_clk`` flip-flops sit at the tail of one chain behind a lockup latch
(sg13g2_dllrq_1). No chain ends on a synchronizer's first stage.

Memories
--------

All six memories are the kit's single-port macros behind wrappers. BIST
pins are tied inactive, A_DLY is tied to 1 and the bit masks are tied on.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Users
   * - ``u_code_table``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - code-phase table
     - code_gen (fill), coarse_bank, period_proc, ring
   * - ``u_cand_list``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - candidate list
     - coarse_bank, scheduler, ring
   * - ``u_hyp_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - hypothesis queue
     - scheduler, period_proc, ring
   * - ``u_trig_table``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - cos/sin table
     - period_proc, ring
   * - ``u_dwell_store``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - four words for each lane
     - period_proc, ring
   * - ``u_report_buf``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - report queue
     - period_proc, report_out, ring

Budgets
-------

Every budget below is taken at the slow corner (1.08 V, 125 C) with 5%
on-chip variation on cells and nets and the setup uncertainty of 3% of the
period (0.2143 ns on ``clk``), at the 140 MHz of releases 1.0 to 1.2.
Release 2.0 derives them again at 6.25 ns (Release 2.0, Budgets at
6.25 ns). Port budgets count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - SRAM read to capture register
     - 7.142 - 5.46 (5.2 ns access, derated) - 0.2143 - about 0.1 setup
     - about 1.1 ns for wire and clock skew, so no logic follows a
       macro output
   * - input port to first register
     - 7.142 - 3.2 - 0.2143
     - about 3.7 ns
   * - output register to ``m_axis``
     - 7.142 - 3.9 - 0.2143
     - about 3.0 ns, from a register next to the pin
   * - output register to ``status`` and ``irq``
     - 7.142 - 2.9 - 0.2143
     - about 4.0 ns
   * - ring ports
     - 50 - 20 - 1.5
     - about 28 ns
   * - accumulator, 17-bit add of an isolated operand
     - one cycle, enables from a register in the lane or lag group
     - about 6.9 ns
   * - hold into SRAM data and address inputs
     - about 1.03 ns hold required against about 0.33 ns from a register
     - about 0.75 ns of padding on each of about 320 pins, about 650
       delay cells (10,500 um2, counted in the outline); hold is repaired
       at the slow and the fast corner
   * - period processor
     - 12 cycles a lane
     - 192 of 255 cycles at 16 lanes

The sums are sized to the worst case: a lane period sum reaches 255 x 128
= 32,640 (16 bits signed), a coarse sum 510 x 128 = 65,280 (17 bits), a
coarse magnitude 65,280 + 32,640 = 97,920 (17 bits unsigned), and a dwell
sum of 2,048 derotated periods stays within 32 bits. The report carries 28
bits of each sum, which hold a dwell of 2,048 periods with a proper
cos/sin table.

Release 1.1
-----------

Release 1.1 adds IRQ_COALESCE and report interrupt coalescing
(Pilotfish-RTC interface, Report interrupt coalescing). At its reset value
the block behaves as release 1.0, apart from CAPABILITY's version field and
address 0x0017, which answers done. The change is made as an ECO on the
routed release-1.0 layout. The RTL, model and testbench of release 1.0 and
the scripts that build its layout stay as they are, the changes to the
sources are patches in ``eco/patches``, and the ECO stages work on the
routed database.

The change adds 32 registers (COUNT, TIMEOUT, and the counters P and E) on
the count bank's clock gate, one word of the read response, and a new
condition for IRQ_STATUS.REPORT. IRQ_STATUS stands in the same bank, whose
gate opens for every register write, every report, drop, sweep, fill and
sync error, and every period start, so every event that can set REPORT or
clear P and E clocks them. The register inputs whose next state
changes are listed in ``eco/changes.txt``: the 34 bits of the read
response, IRQ_STATUS.REPORT, and the enables of the configuration and
count banks' clock gates, which open for a write of 0x0017. Every other
register keeps its logic.

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Derivation
     - Budget
   * - ring write of IRQ_COALESCE, CONTROL or IRQ_STATUS to REPORT
     - the frame is timed to the core in one ``clk`` period, 7.142 - 0.35
       setup; the comparisons of P and E with the registers and with the
       write data run side by side, and the decode of the access selects
       among them last
     - about 6.8 ns, of which about 3 ns for the decode as in release 1.0
   * - report written, period start or sync error to REPORT
     - register to register in one ``clk`` period, 7.142 - 0.2143 - 0.35
       setup, the event selecting among comparisons made on the registers
     - about 6.6 ns
   * - read response
     - as in release 1.0, with one more word in the mux, 7.142 - 0.2143 -
       0.35 setup
     - about 6.6 ns
   * - clock of the new registers
     - the count bank's tree has 13 leaves of at most 8 sinks with 4 free
       places; new leaves of the same buffer hang in groups of up to 8
       under one new buffer of the parents' kind on the net above the
       parents, which keeps the depth of the tree
     - insertion 1.643 ns and skew 0.164 ns, derived in Pilotfish-RTC
       checks (Clock tree figures)
   * - scan
     - the 32 registers join the eight chains four to a chain, each group
       at the link of its chain nearest to it and never at the lockup
       latch
     - the chains grow from 884 and 885 to 888 and 889 flops
   * - spare cells
     - 48 clusters of 18 cells (Pilotfish-RTC floorplan, Spare cells)
     - 864 cells, 2.4% of the standard cells

The ECO is judged against the start database by sign-off's frozen
comparison, with the ECO's own targets. The estimates below were made
from the plan of the cones and the spare pattern, which both exist before
the layout stages run. The synthesis of the patched RTL gives 883 gates for
the changed inputs, of which about a tenth reuse nets of the routed
netlist, and release 1.0 added about 60% of buffers and resized cells to
its synthesized logic for wire and timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Estimate
   * - cells moved
     - 0
     - no cell of release 1.0 moves
   * - cells added
     - 2,600
     - about 920 cells of the cones and the new registers, up to 600
       buffers for their wires, up to 10 clock buffers and 864 spare cells
   * - nets rerouted
     - 4,500
     - about 750 nets of removed cells, 1,530 nets driven by new cells,
       about 30 clock, scan and scan-enable nets that the new registers
       join, 600 nets of repair, 240 tie nets of the spares, and up to
       1,300 nets whose wires the router moves to reach the pins of new
       cells; 4,450 in all

Release 1.2
-----------

Release 1.2 makes the acknowledge of IRQ_STATUS.REPORT idempotent: a write
of 1 clears REPORT and the counters P and E only while REPORT is set
(Pilotfish-RTC interface, Report interrupt coalescing). It is the block's
first metal-only change. The base layers of release 1.1 stay as they are,
every cell in its place with the filler cells, and the change lies on
Metal1 to Metal5 and Via1 to Via4. The sources, patches and scripts of
releases 1.0 and 1.1 stay as they are. The patches of ``eco/respin`` go on
the copy of the release-1.1 sources, and the stages work on the routed and
filled release-1.1 database.

In the RTL the clear term gains one factor, the REPORT register. In the
routed netlist of release 1.1 the term is a nor2 (``eco_g8``) of the
inverted write data bit 1 and a decode of the write, and a buffer tree
takes its output to the eight bits of P, the eight bits of E and REPORT's
own set terms. ``scripts/respin_points.py`` simulates the routed netlist
and the synthesis of the patched RTL over the same random values, with half
of the patterns carrying a write of IRQ_STATUS. Seventeen register inputs
differ, P, E and REPORT, and 116 nets lie in the fan-in of all of them.
One gate on such a net, or on one load pin of it, with REPORT or its
inverse, makes every register input match at 16 places, all at the root of
the term or ahead of it. A gate on the loads of P and E alone would leave
REPORT's set terms on the old clear, so REPORT would stay clear when a
repeated acknowledge meets the report that reaches COUNT. The fix file ``eco/respin/fix.txt`` takes the earliest input of the root
gate: ``eco_g8/A`` is driven by a spare nand2 of the data bit and REPORT,
so that it carries the inverse of both. The other input of ``eco_g8``, the
decode, lies on the block's worst path and keeps its timing.

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Derivation
     - Estimate
   * - ``eco_g8/A`` in release 1.1
     - request frame bit 1, its inverter and a buffer, slow corner on the
       flow's extraction
     - arrival 2.95 ns, slack 2.73 ns
   * - spare
     - the cluster with a free nand2 nearest to ``eco_g8``, the data flop
       and REPORT by the sum of Manhattan distances: cluster 35, at
       (714.7, 756.0) um
     - 470 um of new wire in three nets
   * - nand2 output
     - 190 um of wire at about 0.2 fF/um and the nor2's 5.4 fF, about
       43 fF; the slow Liberty gives the nand2_1 0.29 ns rising and
       0.40 ns falling at that load with a 0.17 ns input slew
     - arrival about 3.0 ns at ``eco_g8/A``, slack about 2.6 ns
   * - REPORT and the data flop
     - 217 um and 61 um more wire on their outputs, about 45 fF and 12 fF
     - less than 0.2 ns on paths from REPORT, whose worst slack is
       3.7 ns
   * - worst path, through ``eco_g8/B``
     - the nor2's B arc does not depend on the timing of A
     - unchanged, +0.353 ns at sign-off

The fix is judged against the routed and filled release-1.1 database by
sign-off's frozen comparison, with its base layers, and these targets,
estimated from the plan before the stages ran:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Estimate
   * - cells added, removed, moved and resized
     - 0 each
     - the nand2 is a spare already placed, and no repair is allowed
       other than by spare buffers or wiring
   * - nets rerouted
     - 50
     - five nets whose pins change (the data bit, REPORT, the new net, the
       old net of ``eco_g8/A`` and the tie net of the spare's inputs), and
       a few neighbours that the router moves; release 1.1 moved about one
       unchanged net for four changed ones
   * - masks
     - Metal1 to Metal5, Via1 to Via4
     - the new wires, and the fill made anew on Metal1 to Metal5;
       TopVia1, TopMetal1 and every base layer unchanged

Release 2.0: the 160 MHz grade
------------------------------

Release 2.0 is a faster grade of the same block. ``clk`` runs at 160 MHz
(6.25 ns, setup uncertainty 0.1875 ns), and every other target stays as in
release 1.2: the register map, the report stream, the interrupt timing, the
4-register sample latency, the throughput, the outline, the pins, the six
SRAMs, the ring clock and scan. The function is release 1.2's cycle for
cycle at every port, which the port comparison shows over every bench run
(Pilotfish-RTC verification plan, Port comparison). Release 2.0 is a new
implementation from RTL to GDS. The patches of releases 1.1 and 1.2 are
folded into the sources, and the 140 MHz releases are rebuilt from their
release commit.

Timing plan
~~~~~~~~~~~

The folded RTL was synthesized and placed at 6.25 ns with the flow of
release 1.2, scan flops, clock gates, on-chip variation and uncertainty in
(run plan_01). Placement times the clocks as ideal, so the same run was
taken on through the tree, global routing and detailed routing, and read
again on the flow's extraction. The endpoints within 0.4 ns of failing fall
into these groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Cause
     - Endpoints, worst slack (ns)
     - Fix
   * - report word of the period processor, after the header decision
     - fan-out at placement; once routed, the queue count of
       ``report_out`` compared with 254 and the tail added to it across
       926 um of the die
     - 4, -0.014 at placement; 1, +0.346 routed
     - ``report_out`` registers the room (count at most 254) and the tail
       from the queue's next state, so the period processor reads two
       registers that equal the old figures in every cycle
   * - SRAM reads into the capture registers
     - SRAM access, 5.2 ns at slow with 5% derate
     - 64, 64, 64, 32 and 32, +0.294 to +0.323 at zero clock lead
     - release 1.2's scheme stays: each memory clock pin hangs on the net
       above its capture gate and leads the capture registers
   * - ``m_axis_tready`` into the output and skid registers
     - input port, 3.9 ns of the period outside, fanning out to 130
       enables
     - 126, +0.133 at global route; 132, +0.066 routed
     - the skid register takes every arriving word, so ``m_axis_tready``
       reaches only the output register's enables
   * - ring read response
     - wire across the die: the access decode selects among the read
       muxes of every register bank and table
     - 4, +0.042 routed
     - the response word is loaded one cycle after the answer from
       candidates taken at the answer

Three groups that were expected from the 140 MHz figures did not appear.
REPORT's set and clear terms, release 1.2's worst path, placed anew had
+1.27 ns, because their length at 140 MHz came from the ECO's spare room.
The sample bus with the code chips reached the lane accumulators with
+0.88 ns and the lag accumulators with +0.73 ns inside the four fixed
registers. The routed layout of plan_01 met setup by +0.035 ns on the
flow's extraction without fill and +0.079 ns at sign-off, too little for the
0.08 to 0.10 ns that the fill costs there.

The clock tree of plan_01 had 1.276 ns below the common trunk and a skew of
0.142 ns over registers joined by a path, over the budget of 0.1375 ns.
The period processor held 827 registers under one gate, four levels of the
tree below it, and was the latest unit. Its gate is split in five, one for
each group of registers, with one enable. The read flop of each memory
shares the net above its capture gate, which the tree brings early, and
stood at the early end of the widest pairs. The flow buffers the read
flops that global routing shows more than 0.05 ns ahead of the mean
arrival (Pilotfish-RTC floorplan, Clock tree).

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Ports
   * - ``reg_file``
     - The response word is loaded one cycle after the access is answered,
       from its status, the register read value or written data, and the
       table word or held half, taken at the answer. The acknowledge rises
       at the edge that loads the word, one core cycle later than in
       release 1.2, and the ring loads the word only after the acknowledge
       has passed its two-flop synchronizer, at least one ring cycle
       (50 ns) later.
     - unchanged in every compared run; the later acknowledge can move the
       ring's answer one ``ring_clk`` cycle later, inside the access's
       wait
   * - ``report_out``
     - The skid register takes every arriving word. At most two words are
       held or in flight, so the skid register is empty whenever a word
       arrives, and a word that both registers take is never read from
       the skid register.
     - unchanged
   * - ``report_out``, ``period_proc``
     - The queue's room and tail are registered from its next state and
       replace the count compare and the tail adder at the period
       processor.
     - unchanged
   * - ``period_proc``
     - Five clock gates with one enable (slot and decisions, slot values,
       multiplier and sums, memory requests, report words) in place of
       one.
     - unchanged
   * - every unit
     - The slot schedule stays: a new lane every 12 cycles with the same
       report and staging steps. ``LANES`` stays 16.
     - unchanged

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

These budgets replace the 140 MHz ones of the Budgets section for release
2.0. They are taken at the slow corner with 5% on-chip variation and the
setup uncertainty of 0.1875 ns, and the port budgets count from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - SRAM read to capture register
     - 6.25 - 5.47 (5.21 ns access, derated) - 0.1875 - 0.34 (scan flop
       setup)
     - about 0.25 ns for wire and clock skew, about 0.1 ns at zero lead;
       each memory clock leads its capture registers by at least 0.35 ns,
       and the write and address paths into the macro are timed against
       that lead
   * - input port to first register
     - 6.25 - 3.2 - 0.1875
     - about 2.9 ns
   * - ``m_axis_tready`` to the output register's enables
     - 6.25 - 3.9 - 0.1875
     - about 2.2 ns, one enable term and its buffer tree
   * - output register to ``m_axis``
     - 6.25 - 3.9 - 0.1875
     - about 2.2 ns, from a register next to the pin
   * - output register to ``status`` and ``irq``
     - 6.25 - 2.9 - 0.1875
     - about 3.2 ns
   * - ring ports
     - 50 - 20 - 1.5
     - about 28 ns, unchanged
   * - crossings between ``clk`` and ``ring_clk``
     - one core period
     - 6.25 ns
   * - accumulator, 17-bit add of an isolated operand
     - one cycle, enables from a register in the lane or lag group
     - about 6.0 ns
   * - ``clk`` skew
     - 3% of the period less the 50 ps hold uncertainty, over registers
       that a path joins
     - 0.1375 ns
   * - ``clk`` insertion below the common trunk
     - the 5% derate costs on launch and capture below the point that
       they share: 0.1375 / (2 x 0.05)
     - 1.375 ns
   * - period processor
     - 12 cycles a lane
     - 192 of 255 cycles at 16 lanes

Release 2.1: power recovery
---------------------------

Release 2.1 is the 160 MHz grade at lower power. The ports, the register map, the outline, the
pins, the six SRAMs, ``clk`` at 6.25 ns, the 4-register sample latency and the slot schedule are
those of release 2.0, and the port comparison shows the function cycle for cycle against release
1.2 (Pilotfish-RTC verification plan, Port comparison). Sign-off's workload power ``power_mw``
(typical corner, functional mode, the whole run of the workload test, SRAMs counted) must be at
most 45.0 mW, against 50.14 mW in release 2.0. Idle and tracking cell power stay within 15% and 40%
of the new full load, and neither may rise above release 2.0's figure (1.961 and 23.860 mW).

Where the power is
~~~~~~~~~~~~~~~~~~

The breakdown of release 2.0 (run breakdown_01) attributes each instance's power to a unit and a
kind. Registers that are clocked in every cycle carry most of it, and the engine stays clocked
after the last sample.

=========================  =========  ========  =======================
Unit, mW                   Full load  Tracking  Whole run, sign-off
=========================  =========  ========  =======================
lanes, 16 together         30.50      7.57      21.02
coarse bank                16.45      0.07      11.47
period processor           9.39       9.05      6.73
sample distribution        7.05       3.32      4.96
scheduler                  1.92       1.95      1.39
SRAM macros                3.73       2.38      2.65
clock trunk                1.06       1.07      1.02
rest                       1.00       0.83      0.91
total                      71.12      26.24     50.14
=========================  =========  ========  =======================

By kind, the clock network draws 12.95 mW of the whole run, registers 29.32 mW, combinational
logic 5.23 mW and the SRAMs 2.65 mW. The stream is 63.3% of the run and 87.8% of its energy. The
11.1% after the last sample holds 10.7% of the energy, because the enabled engine stays clocked
(49.4 mW with almost no data). Configuration before the stream draws 3.0 mW.

A 10% cut of full-load cell power would give about 45.5 mW and miss the goal, and two layouts of
the same RTL differed by 0.6 mW, so the measures were sized to take well over 8 mW off the
stream, and to stop the clocks after it.

Conditional accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

With a chip c of +1 or -1, the sum of c x over a window equals 2P - S, where P sums x over the
samples with c = +1 and S sums every x of the window. Each lane and lag accumulator therefore adds
only the samples of its +1 chips and is clocked only on those and at its window's first sample,
which always restarts it:

  acc <= (first ? 0 : acc) + (plus ? x : 0)

with ``plus`` the chip registered beside the operand at the operand stage. The operand stage holds
one sample for each lane (both lags) and one for each coarse copy of four lags, in place of a
sign-chosen operand for each lag.

All lanes share the period window, so one S for I and Q serves all of them. ``window_sum`` keeps it
from a copy of the sample bus, with the lanes' latency, and holds each period's S from the edge at
which the lanes move their sums to their result registers until the next period ends, which is
after every lane of that period has been folded. The period processor forms 2P - S at step 1 of
each slot, before any step reads the result. The coarse bank keeps one S over each group's two
periods beside its accumulators and snapshots it with them, and the judge forms 2P - S as it
selects a lag. The true sums fit the registers (at most 32,640 in 16 bits and 65,280 in 17 bits),
so the modular results are exact. A lag's P is read only as 2P modulo 2^17, so synthesis keeps 16
of its 17 bits.

Clock gating
~~~~~~~~~~~~

- Copies of the sample bus load only while they or the port side hold a valid sample. A lane's
  operand stage is clocked for a sample, a flag to clear, a new staged state or a stop of the
  engine, and the coarse operand stage while a sample is at its copy or operand stage. Each is
  clocked once more after its last sample, so its chip flags clear and the engine stands still
  after the stream.
- Each accumulator pair of a lane, and each coarse lag, stands behind a gate of its own, whose
  enable is its chip flag or its window's first sample. Every gate sits on the root of the tree,
  beside the gates of the lane's operand stage and result registers.
- The period processor's five groups are clocked by step: the slot registers from the period start
  to the end of the last slot, the requests while a request is out, the report registers for a
  report, and the datapath and multiplier only in the slots of lanes that fold, start, are taken
  or report. Every value is loaded at a fixed step of the slot that reads it.
- The coarse judge pipeline runs only while a group is judged, and the scheduler's queue, period
  figures, expansion and hypothesis word stand behind gates of their own.
- The register file's status and interrupt pins, its answer flag and its ready flag, and each SRAM
  wrapper's read flag, are clocked only when they change. Only the synchronizers run free, so the
  tree needs no balancing chains for free registers.
- The SRAM wrappers assert A_REN only with A_MEN, so a deselected macro draws no read energy at its
  clock edges.

Clock tree
~~~~~~~~~~

The registers of each gate are clustered apart from the others', so leaf clusters of at most 60 um
held 4.6 registers on average in release 2.0. The leaves span up to 90 um in release 2.1, and a leaf
of free registers that comes more than 0.05 ns ahead of the mean clock arrival after global routing
gets a buffer (Pilotfish-RTC floorplan, Clock tree).

Measures and figures
~~~~~~~~~~~~~~~~~~~~

Each measure was chosen from the breakdown with an estimate of its saving, built in turn, and
judged on a routed layout with the own power check's three workloads (run measures_01). The
estimates scale the breakdown's register and clock power by the clock edges that a measure removes.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Measure
     - Estimate, full load / tracking (mW)
     - Full load (mW)
     - Tracking (mW)
     - Idle (mW)
   * - release 2.0
     -
     - 67.38
     - 23.86
     - 1.96
   * - conditional accumulation
     - 14 / 2
     - 52.01
     - 23.32
     - 2.60
   * - clocks stopped without samples
     - 0 / 0 in the stream, about 4.5 mW of the whole run
     - 52.16
     - 23.82
     - 2.93
   * - period processor by step, coarse judge
     - 2.5 / 2.5
     - 47.80
     - 20.03
     - 2.77
   * - SRAMs' A_REN with A_MEN
     - 0.3 / 0.3 of SRAM power
     - 47.92
     - 19.78
     - 2.38
   * - scheduler, period processor by slot
     - 1.5 / 3
     - 46.97
     - 16.25
     - 3.01
   * - clock tree at 90 um, flags and pins gated
     - 1.5 / 0.5
     - 44.20
     - 15.00
     - 2.16
   * - release 2.1 (run signoff_13)
     -
     - 43.36
     - 14.62
     - 2.13

Sizing recovery after routing was not built. The goal was met by 14.8 mW without it, and
downsizing would spend the setup margin that the timing with the fill keeps (Pilotfish-RTC design
review, GR3). The full-load and tracking figures cover each workload's stream, so the stopped
clocks after the stream show only in the whole run. The SRAM figures of the own check are estimates from the kit's
typical model and are not in the cell figures above (3.73 to 3.07 mW at full load). Idle moved with
each layout's clock tree by up to 0.6 mW, because every gate sits on the tree's root.

Sign-off's whole-run figure fell from 50.14 to 30.17 mW (run signoff_13): the clock network from
12.95 to 7.84 mW, the registers from 29.32 to 16.31 mW, the logic from 5.23 to 3.92 mW and the
SRAMs from 2.65 to 2.12 mW. Tracking is 33.7% and idle 4.9% of full load, within their bounds of
40% and 15%. Idle cell power is 2.13 mW against release 2.0's 1.96 mW, and that target stays open:
the 137 clock gates, against 73 in release 2.0, each load the root of the tree, which runs in idle.
Gates below the unit gates, so that idle units draw nothing from the root, added a stage to the
tree, and a tree of smaller buffers lost its skew (run measures_01); both broke the clock budgets.

Release 3.0: the 12-lane derivative
-----------------------------------

Release 3.0 adds a derivative, ``pilotfish_l12``: release 2.1's RTL at ``LANES`` = 12 and 160 MHz,
on an outline of its own, built from the same tree as the 16-lane grade ``pilotfish_160``. The
16-lane grade stays as release 2.1 signed it off. The derivative defines ``PILOTFISH_LANES=12`` in
its design file (``design_l12.json``); the RTL's default stays 16 without it, and the 16-lane
netlist is the same file as before (run synth_l12_01).

Ports and names
~~~~~~~~~~~~~~~

The ports, their widths and timing, the clocks (``clk`` at 6.25 ns, ``ring_clk`` at 50 ns), the
modes (``func``, and ``shift`` at 40 ns), the six SRAMs and the instance names are release 2.1's.
The module, and with it the LEF macro, the Liberty cell and the GDS top, stays ``pilotfish``. The
derivative's views carry ``l12`` in their folder and file names, and a chip that uses both grades
keeps them in separate libraries, since both define ``pilotfish``.

Registers
~~~~~~~~~

Everything that differs at the registers comes from ``LANES``:

.. list-table::
   :header-rows: 1

   * - Register
     - 16 lanes
     - 12 lanes
   * - CAPABILITY (0x0000)
     - 0x5046_0210
     - 0x5046_020C
   * - LANE_MASK (0x0007)
     - 16 bits, reset 0xFFFF
     - bits 11:0, reset 0x0FFF; bits 15:12 read 0 and writes to them are dropped
   * - A quarter of the lanes (tracking)
     - 4 lanes
     - 3 lanes
   * - One hypothesis completes every 255 x 64 / ``LANES`` cycles at a dwell of 64
     - 1,020 cycles
     - 1,360 cycles

The period processor's pass over the lanes covers ``LANES`` lane windows, so report timing within
a period follows from the lane count, as the model gives it.

Targets
~~~~~~~

The limits are those of the 16-lane grade except three: at most 53,000 cells, a die of at most
1,780,000 um2 (5% below the 16-lane block), and sign-off's workload power ``power_mw`` (typical
corner, functional mode, the whole run of the derivative's workload run, SRAMs counted) at most
30.0 mW, release 2.1's 30.17 mW rounded down. The own checks hold release 2.1's bounds at 12 lanes:
``clk`` below the trunk at most 1.375 ns and timed skew at most 0.1375 ns, SRAM clocks leading
capture by at least 0.35 ns, idle within 15% and tracking (3 of 12 lanes busy) within 40% of full
load, at least 90% of the flops behind clock gates, eight scan chains, spares, fill and density at
the kit's bounds, and IR drop.

Spare cells are sized by their reach, not by their share of the cells. Every register must lie
within half a tile's perimeter of the centre of a cluster that holds the whole mix of the floorplan
chapter (Spare cells), measured along x and y, with tiles of at most 208.14 x 185.22 um, so that a
fix in the metal layers finds every kind of spare cell as near as on the 16-lane grade. The share
then follows from the cell count: the 48 clusters of 18 cells were 2.44% of release 1.1's cells and
2.63% of release 2.1's, and are 2.92% of the derivative's, whose core is nearly as large. About 2.4%
at 12 lanes would take either 35 clusters, whose tiles of 234.38 x 213.19 um put a register up to
223.8 um from a cluster, or clusters of 13 cells, which lose the pairs of NAND2, NOR2 and inverters
that give every two-input AND and OR in either polarity. The derivative therefore keeps 48 clusters
and 864 cells.

The bench runs the derivative's twelve runs from ``tests/cases/l12/``, generated from the model at
12 lanes (Pilotfish-RTC verification plan). The workload keeps the 16-lane workload's configuration,
stream of 204 periods, dwell of 64 and reads, so the two grades' power figures compare. The outline,
1,650.24 x 1,073.52 um at 54.5% starting utilization, is derived in the floorplan chapter.

Release 3.1: area recovery on the 12-lane derivative
----------------------------------------------------

Release 3.1 is the same derivative, ``pilotfish_l12``, on the 3:2 outline at 56% starting
utilization: 1,608.48 x 1,073.52 um, 1,726,736 um2, in place of release 3.0's 1,650.24 x 1,073.52 um.
The chip places four copies on a cost-driven die, so the 44,830 um2 that release 3.0 gave one
crossroad cost about 0.18 mm2 of the chip. The RTL, both netlists, the bench and its cases, the
ports, clocks, modes, names and register map are release 3.0's, and so is the 16-lane grade's
layout. Release 3.0 stays buildable from its commit 5f7e3f6 (``make release-3.0``).

Targets
~~~~~~~

The limits are release 3.0's but one: a die of at most 1,730,000 um2, which the 3:2 outline at 56%
meets and a wider one does not. Power stays at most 30.0 mW and cells at most 53,000. The own
checks keep release 3.0's bounds; the floorplan check holds the starting utilization at 56% to half
a point, and the routed utilization is reported. The block's static IR drop is held to 1% of the
supply per rail at full-load power, so that the chip's own grid keeps the rest of the 3% limit; that
figure is sign-off's IR result scaled by the ratio of full-load to workload cell power. Spares keep
the rule by reach on the new core. Hold margins below release 3.0's (func fast +0.076 ns, shift fast
+0.051 ns) are recorded with their cause.

The floorplan chapter derives the outline, the grid's rule for via stacks and the drops.

Release 4.0: the 512-word report buffer derivative
--------------------------------------------------

A chip whose interconnect serves four copies of the block beside other masters may hold
``m_axis_tready`` low for longer than the block absorbs. The report buffer of 256 words holds 128
reports, which at 16 lanes, a dwell of 64 periods and 160 MHz is 128 x 1,020 cycles, about 0.82 ms.
Release 4.0 adds a derivative, ``pilotfish_rb512``: the 16-lane grade of release 3.1 (release 2.1's
RTL at 160 MHz) with the report buffer on the kit's RM_IHPSG13_1P_512x64_c2_bm_bist, which holds
256 reports, about 1.6 ms. The other five memories, every unit, port, clock and mode are the 16-lane
grade's. The 16-lane and 12-lane grades stay in the same tree and build the same netlists and
layouts as before.

The derivative defines ``PILOTFISH_REPORT_WORDS=512`` in its design file (``design_rb512.json``),
which sets the RTL's ``REPORT_WORDS`` parameter; without it the parameter stays 256. The report
buffer keeps its instance name ``u_report_buf`` on the new macro, behind the wrapper
``sram_512x64``.

Ports and names
~~~~~~~~~~~~~~~

The ports, their widths, the clocks (``clk`` at 6.25 ns, ``ring_clk`` at 50 ns), the modes (``func``,
and ``shift`` at 40 ns) and the instance names are release 2.1's. The module, and with it the LEF
macro, the Liberty cell and the GDS top, stays ``pilotfish``; the derivative's views carry ``rb512``
in their file and library names (``pilotfish_rb512``), and a chip that uses two grades keeps them in
separate libraries.

Report buffer
~~~~~~~~~~~~~

The report buffer holds 512 words, 256 reports. The output stage takes the oldest report out of the
buffer as soon as it is free and holds both of its beats, so a stalled receiver finds 257 reports
kept: one in the output stage and 256 behind it. A report that finds fewer than two free words in
the buffer is dropped whole and counted in REPORT_DROPS, and sets IRQ_STATUS.REPORT_DROP, as in the
256-word grades. The engine never waits for the receiver.

The output stage of the derivative holds up to three words (see Report stream timing), so behind a
stalled receiver it also holds the header of the next report, and the buffer holds that report's
sums and 255 whole reports: REPORT_QUEUE then counts 511 words, with the head one word past a
report's start. In general, with n reports waiting behind the one in the output stage, the count
reads 2n - 1 words. A report is dropped when fewer than two words are free, so the 512th word stays
empty behind a full stall. While the receiver, having taken a header, holds off its sums beat, the
output stage holds that sums word and the whole next report, and the count reads 2n - 2 words. The
256-word grades' output stage holds two words, so behind a stalled receiver their count is even.

Registers
~~~~~~~~~

Everything that differs at the registers comes from the depth:

.. list-table::
   :header-rows: 1

   * - Register
     - 256-word grades
     - 512-word derivative
   * - CAPABILITY (0x0000)
     - 0x5046_0210 (16 lanes), 0x5046_020C (12 lanes)
     - 0x5046_0210: bits 31:8 keep the value that software and the bench check, so the depth is
       read from REPORT_DEPTH
   * - REPORT_QUEUE (0x000F), read-only
     - 7:0 head word, 16:8 count of words waiting (0 to 256)
     - 8:0 head word, 18:9 count of words waiting (0 to 512); bits 31:19 read 0
   * - REPORT_DEPTH (0x0018), read-only
     - not mapped: a read or write is rejected (status 3)
     - reads 0x0000_0200, the buffer's depth in words; a write is rejected (status 3)
   * - table window, select 5 (report buffer)
     - words 0 to 255; word 256 and above rejected
     - words 0 to 511 (address bits 9:1)

Software that reads REPORT_DEPTH and gets a rejection is on a 256-word grade.

Reads of the report buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x64 macro's access at the slow corner (1.08 V, 125 C) is 6.42 ns at the lightest load, 6.74 ns
with 5% on-chip variation, against the 6.25 ns period; the 256x64 macro's is 5.15 ns. In run
signoff_12 the report buffer's read path had +0.890 ns at a clock lead of 0.709 ns, an effective
capture setup and wire of about 0.40 ns (the capture registers are scan flops), so a read in one
cycle would need the memory's clock to lead its capture registers by about 1.14 ns. The tree reaches
the end of its trunk at about 0.43 ns and the report buffer's clock pin lies about 830 um from it, so
that lead would need the macro's clock at the trunk itself; delaying the capture registers instead
would break the clock budgets (1.375 ns below the trunk, 0.1375 ns of timed skew).

The derivative therefore reads the report buffer in two cycles:

- the wrapper captures the word on the second rising edge after the edge that reads the macro;
- the macro is never read in the cycle after a read. A write may follow a read, because the macro's
  output changes only on a read or a write-through (the kit's datasheet of the macro, "Operation
  Tables" and "Timing Diagrams"), and the wrapper never writes through;
- the path from the macro to its capture registers is a multicycle path of 2 for setup, with hold
  checked at the launch edge (constraints), and an assertion in the wrapper,
  ``read_spacing_kept``, checks the rule in every simulation of the RTL.

The read then has 12.5 - 6.81 (access with the derate and the load of the capture registers) - 0.40
(capture setup and wire) - 0.19 (setup uncertainty) = about 5.1 ns to spare, so the report buffer's
clock needs no lead: its clock may arrive up to 5.1 ns after its capture registers' at the slow
corner, which is the bound of the own lead check for ``u_report_buf``. The other five memories are
read in one cycle and keep a lead of at least 0.35 ns. The write side (address, data and enables into
the macro) and the hold of the read side keep release 2.1's budgets; the read side's hold rests on
the macro's minimum access of 2.316 ns at the fast corner.

Three users meet at the buffer. The period processor's writes go first; the ring's table access and
the output stage's reads share what is left, and neither reads in the cycle after a read:

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - report write and a read of the output stage
     - the write; the output stage reads at the next cycle free of writes and of a read at the last
       edge
   * - ring access (read or write) and a read of the output stage
     - the ring access; the output stage waits
   * - read of the output stage in the cycle after a ring read, or after its own read
     - the output stage waits one cycle
   * - ring access in the cycle after a read of the output stage
     - the ring access waits one cycle; its word comes one core cycle later than in the 256-word
       grades, which the ring's frame timing absorbs (the response frame is the same)
   * - ring access while the engine runs
     - rejected, as in the 256-word grades

Report stream timing
~~~~~~~~~~~~~~~~~~~~

Beats leave in the same order, with the same contents and the same ``m_axis_tlast``, as from the
256-word grades; only their cycles differ. The output stage keeps up to three words held or in
flight (two skid registers behind the output register), so that a read every second cycle keeps the
stream full. With the receiver ready and the output stage empty:

.. list-table::
   :header-rows: 1

   * - Interval
     - 256-word grades
     - 512-word derivative
   * - from the cycle in which a report's header word is written into the buffer to the cycle in
       which its header beat is taken
     - 7 cycles
     - 8 cycles
   * - from the header beat to the sums beat of one report
     - 2 cycles
     - 2 cycles
   * - between header beats of successive reports in a drain (the buffer holds several)
     - 5 cycles
     - 4 cycles, a beat every second cycle

A stalled receiver that takes beats again finds the beats held in the output stage on consecutive
cycles, then one every second cycle. The drain rate, 64 bits every second cycle, is about four times
the largest rate at which reports are written (32 words in a period of 255 cycles at 16 lanes). The
interval figures are from simulations of the RTL of both depths under the bench with a probe of the
header writes and beats (workload and backpressure runs).

The interval between a header that waited in the output stage during a stall and its sums, with the
receiver ready, is free in every grade. It is not part of the interface, and a receiver must take the
sums beat whenever it comes.

Resets with more than 128 reports waiting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n``: the report queue and the output stage are emptied (head 0, count 0), so every waiting
  report is lost; the receiver sees no further beat of them, and one cut in mid-transfer is not
  resumed. The memory keeps its words. REPORT_QUEUE reads 0 after the reset.
- ``ring_rst_n``: the core keeps running and keeps its queue, so the waiting reports stay and drain
  to a ready receiver; the ring answers not ready until it leaves reset, as in the 256-word grades.

Targets
~~~~~~~

The limits are those of the 16-lane grade except two: a die of at most 1,965,000 um2 (the 3:2
outline at 56% starting utilization with the taller macro), and sign-off's workload power
``power_mw`` (typical corner, functional mode, the whole run of the derivative's workload run, SRAMs
counted) at most 31.5 mW: release 2.1's 30.17 mW with room for an outline about 4% larger, whose
wires and tree grow with it, and for the deeper macro. Cells stay at most 62,000. The own checks keep
release 2.1's bounds, with the report buffer's clock held to the bound of its two-cycle read above
and the other five memories' leads to 0.35 ns; the IR share of release 3.1 (1% of the supply per rail
at full-load power, sign-off's figure scaled by the ratio of full-load to workload cell power);
spares by reach; fill, density, antennas and LVS.

The bench runs the derivative's twelve runs from ``tests/cases/rb512/``, generated from the model at
512 words (Pilotfish-RTC verification plan); the port comparison with release 1.2 lists every
difference with its cause. The outline is derived in the floorplan chapter.

Release 5.0: the 180 MHz grade
------------------------------

The receive chain's next converter runs at 720 MS/s, still divided by four, so ``clk`` runs at
180 MHz (5.555 ns, setup uncertainty 0.1667 ns, hold 0.05 ns). Release 5.0 is that grade of the
16-lane block. Everything else is release 2.1's: the function cycle for cycle at every port against
release 1.2 (except where release 5.0 mends a fault of release 1.2, RTL changes below), ``LANES`` =
16, the six SRAMs with the 256-word report buffer, the outline (1,674.72 x 1,118.88 um) with release
1.2's pins, ``ring_clk`` at 20 MHz and scan shift at 25 MHz in eight chains.
The ports are unchanged. It is a new implementation from RTL to GDS, and the tree builds this grade
alone; release 4.0's three grades are rebuilt from their release commit by ``make release-4.0``.
The limits are the 16-lane grade's with two changes: ``clk`` at 5.555 ns and ``power_mw`` at most
36.0 mW (release 2.1's 30.17 mW scaled by 180/160 is 33.9 mW, the rest is left for repair).

Timing plan
~~~~~~~~~~~

Release 4.0's RTL was synthesized and placed at 5.555 ns with scan flops, clock gates, on-chip
variation and uncertainty in, and the endpoints within 0.4 ns of failing were grouped by cause (run
plan180_01).

.. list-table::
   :header-rows: 1

   * - Group
     - Cause
     - Endpoints, worst slack (ns), before and after
     - Fix
   * - lane loads of the period processor (``res_early_*``, ``res_late_*``)
     - the step decode of ``cycle`` and ``slot_on`` fans out to 64 registers across 1,600 um
     - 4, -0.072 (release 4.0); 4, -0.370 (first 180 MHz placement); 2, +0.295
     - the flags of steps 0 and 1 are registered from the sequencer's next state
   * - ``m_axis_tready``
     - 67 enables of the output and skid registers behind a 3.9 ns input delay
     - 67, +0.199; 1, +0.189
     - one clock gate over the output bank (RTL changes)
   * - memory reads
     - access 5.31 to 5.48 ns at the slow corner with the derate
     - 16 to 64 a memory, +0.035 to +0.239; unchanged
     - each memory clock leads its capture registers by its macro's bound (Memory reads)
   * - read enable of ``u_cand_list``
     - a 1,359 um wire driven by a nor2_1 before any repair
     - 2, -0.279; none
     - slew and load repair at the end of placement
   * - ``rst_n`` to reset pins
     - the flow's constraints leave ``test_mode`` free, so the scan reset bypass joins the pin to
       every reset
     - none; 16, -0.088
     - none: in the functional mode the path ends at the reset synchronizer

Placed timing with the fixes is -0.088 ns at the slow corner, within 5% of the period (0.28 ns).

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Ports
   * - ``report_out``
     - The output bank (``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``) stands behind its own
       clock gate at the channel's mouth. Its enable is a beat pending and either ``m_axis_tready``
       or no beat shown, and the gate cell adds the registered core reset. TVALID can rise while the
       receiver waits for it, and falls at a core reset during a stall. The skid register keeps the
       output stage's clock.
     - unchanged
   * - ``period_proc``
     - The flags of slot steps 0 and 1 (``load_step``, ``fold_step``) are registered from the next
       state of the slot sequencer and equal ``at[0]`` and ``at[1]`` in every cycle, which an
       assertion checks in every simulation of the RTL.
     - unchanged
   * - every memory
     - keeps its one-cycle read. A two-cycle read would move the report stream, the drop rule, REPORT
       and ``irq`` under the locked bench and cases, so it is no fallback.
     - unchanged
   * - ``scheduler``
     - Every update of the candidate and hypothesis queues is qualified with ``running``. A disable
       clears the queues one edge before the engine stops, so nothing updates a queue after its
       clear.
     - CAND_QUEUE, HYP_QUEUE and ``status`` read 0 after every disable
   * - ``coarse_bank``
     - A raised code-phase table read counts as busy, so the bank's gate stays open until the read
       has cleared, and the table is released when the bank turns off.
     - lanes and the table window keep their addressed words after a disable
   * - ``reg_file``, ``ring_if``
     - The gates of the response word, its candidates and the held request frame open only for a
       load, never for a reset. The core shows itself ready to the ring only once it has seen the
       request low after a reset, and gives no answer of its own to a request that the reset left
       raised, which the ring answers not ready.
     - ``ring_out`` after a core or ring reset that cuts an access

Clock latencies before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ideal clocks, a memory read loses the lead of its macro's clock over the capture registers
(about 0.45 ns), and a clock gate's enable gains the advance of the gate's own clock pin (about
0.5 ns). Until the tree is built, the constraints therefore give clock latencies taken from the slow
corner of release 4.0's routed 16-lane layout (final DEF 22bf9cfb), whose tree gives release 2.1's
figures (skew 0.105 ns, insertion 1.649 ns):

.. list-table::
   :header-rows: 1

   * - Pins
     - Early, late (ns)
   * - every register (the clock, and each gate's output)
     - 1.438, 1.590 (mean of 6,739 registers)
   * - memory clock pins
     - ``u_cand_list`` 0.939, 1.038; ``u_code_table`` 0.927, 1.025; ``u_dwell_store`` 0.743, 0.821;
       ``u_hyp_table`` 0.816, 0.902; ``u_report_buf`` 0.766, 0.846; ``u_trig_table`` 0.949, 1.049
   * - clock gate clock pins
     - each gate its own, 0.671 to 1.469 late; the output bank's gate takes the output stage's
       (0.843 late)

The latency on a gate's output gives its registers back the registers' mean, since OpenSTA hands a
pin's latency on to every sink behind it. Once the tree is built the flow reads its constraints
again, the latencies are removed, and the propagated clocks replace them, before the ring tree is
balanced against the core tree. ``make planned-tree`` writes the figures again after ``make
release-4.0``.

Memory reads
~~~~~~~~~~~~

A read in one cycle needs the memory's clock to lead its capture registers by the access at the slow
corner with the 5% derate, plus the scan flop's setup (0.33 ns) and the setup uncertainty, less the
period, plus 0.03 ns of wire and 0.05 ns for the on-chip variation of both clock branches below the
net that the memory clock shares with its capture gate (about 0.5 ns of tree):

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Access, derated (ns)
     - Lead bound (ns)
   * - ``u_code_table``
     - 256x16
     - 5.313
     - 0.34
   * - ``u_cand_list``, ``u_trig_table``
     - 256x32
     - 5.453
     - 0.48
   * - ``u_hyp_table``, ``u_report_buf``
     - 256x64
     - 5.478
     - 0.50
   * - ``u_dwell_store``
     - 64x64
     - 5.480
     - 0.50

The access is the Liberty figure at a 0.107 ns clock slew and 0.01 pF. The own lead check holds each
memory to its bound, and the write, address and enable paths into each macro are timed against the
lead by the clock tree's arrivals.

Budgets at 5.555 ns
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - ``m_axis_tready`` to the output bank's gate
     - 5.555 - 3.9 - 0.1667, counted from the gate's own clock pin, about 0.8 ns ahead of the mean
       arrival, less the gate's enable setup (0.2 ns)
     - about 0.5 ns
   * - output register to ``m_axis``, input port to first register
     - 5.555 - 3.9 - 0.1667, and 5.555 - 3.2 - 0.1667
     - about 1.49 ns and 2.19 ns
   * - ``clk`` skew
     - 3% of the period less the 50 ps hold uncertainty
     - 0.1167 ns
   * - ``clk`` insertion below the common trunk
     - 0.1167 / (2 x 0.05)
     - 1.167 ns (release 2.1: 1.202 ns)
   * - scan ports
     - half the core period
     - 2.7775 ns

The tree builder's skew bound drops from 0.08 to 0.07 ns with the budget. The floorplan chapter's
clock-tree section gives how the tree is built against these budgets and what it reaches.

Bench at 5.555 ns
~~~~~~~~~~~~~~~~~

Half of 5.555 ns is not a whole number of picoseconds, so on the bench's 1 ps grid the clock ran at
5.556 ns and its cycle count drifted by one every 5,555 cycles. The bench runs at 100 fs precision
(the design file's bench timescale, and the same override in the project's own simulations). The
case ``reset_core`` places a core reset by ring time: it counts the frame shift ahead of the reset
at 5.555 ns (432 cycles) and waits 716 cycles before the CONTROL preload of its second part, so the
reset lands in period 4 and the fill ends in period 5 at 5.555, 6.25 and 7.142 ns.

Power
-----

Power is measured at the typical corner with the activity of each workload
simulated on the routed netlist. Idle (samples streaming, engine disabled)
must stay within 15% of full load, and tracking (coarse bank off, a
quarter of the lanes busy) within 40%. At least 90% of the flip-flops stand
behind clock gates, and idle lags and lanes are neither clocked nor follow
the sample bus at their adder inputs.
