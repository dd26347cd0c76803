Pilotfish-RTC interface
=======================

Pilotfish-RTC takes one complex sample per `clk` cycle from the decimator,
correlates it against the transmitted code, and sends a two-beat report for
every range-rate hypothesis that it has tracked over a dwell. Software
configures it through a serial register ring on its own clock. This page
gives everything that is visible at the ports and in the registers. The
arithmetic behind the reports is in the specification (Function and
Arithmetic).

Ports
-----

All inputs are driven from registers of the neighbouring logic. Port
budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 160 MHz (6.25 ns) in release 2.0, 140 MHz (7.142 ns)
       before
   * - ``rst_n``
     - in
     - 1
     -
     - west
     -
     - core reset, active low, asynchronous
   * - ``s_axis_tdata``
     - in
     - 16
     - clk
     - west
     - input 3.2
     - sample, {Q, I}, 8-bit two's complement each (I in bits 7:0)
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - input 3.2
     - sample valid; there is no TREADY
   * - ``period_strobe``
     - in
     - 1
     - clk
     - west
     - input 3.2
     - marks the first sample of a code period, read with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - east
     - output 3.9
     - report beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - output 3.9
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - output 3.9
     - high on the second beat of a report
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - input 3.9
     - receiver ready
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     -
     - register-ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - north
     -
     - ring reset, active low, asynchronous
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - north
     - input 20
     - frame data in
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - north
     - input 20
     - shift the frame by one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - north
     - input 20
     - hand the frame to the core
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - north
     - output 20
     - frame data out
   * - ``status``
     - out
     - 8
     - clk
     - north
     - output 2.9
     - the STATUS register, bits 7:0
   * - ``irq``
     - out
     - 1
     - clk
     - north
     - output 2.9
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - tester
     - south
     - 50% of 40
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - tester
     - south
     - 50% of 40
     - bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - tester
     - south
     - 50% of 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester
     - south
     - 50% of 40
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held low.

Sample stream
-------------

A sample is taken at every rising edge of ``clk`` at which
``s_axis_tvalid`` is high. The code period is 255 valid samples. The
sample that carries ``period_strobe`` high is chip 0 of a period, and
``period_strobe`` is ignored while ``s_axis_tvalid`` is low. A gap in
``s_axis_tvalid`` lengthens a period and never shortens one.

Samples are ignored while the engine is disabled or filling the code-phase
table. Once the engine is enabled it seeks the strobe (state *seeking*).
The first strobe taken into the port register at the fifth rising edge of
``clk`` after the edge that sets CONTROL.ENABLE (or the edge that ends the
fill), or at a later edge, starts period 0 (state *running*). An earlier
strobe is ignored. From then on every 255th valid sample must carry the
strobe. A strobe on any other sample (misplaced) or a chip-0 sample without
it (missing) is a sync error. The error clears CONTROL.ENABLE, sets
IRQ_STATUS.SYNC_ERROR and disables the engine as a software disable does
(see Disabling the engine).

A sample passes exactly four registers, so it is in the accumulators after
the fourth rising edge of ``clk``, counting the edge that takes it into the
port register. Range cell 0 is therefore the sample that carries the
strobe, whatever gaps follow.

Report stream
-------------

Every completed dwell gives one report of two 64-bit beats, sent in order
with ``m_axis_tlast`` high on the second. Bits 63:56 of each beat hold its
beat type, so that a receiver can recognize a report that a core reset has
cut.

.. list-table:: Header beat (``m_axis_tlast`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - beat type, 0xA5
   * - 55:24
     - final delay, 8.24 chips: the delay after the last period's advance
   * - 23:12
     - dwell length in periods (64 to 2,048)
   * - 11:8
     - lane
   * - 7:0
     - hypothesis index: the hypothesis-table word that the lane took

.. list-table:: Sums beat (``m_axis_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - beat type, 0x5A
   * - 55:28
     - Q sum, 28-bit two's complement
   * - 27:0
     - I sum, 28-bit two's complement

The dwell sums are 32 bits inside the block. A report saturates each to the
28-bit range (-2^27 to 2^27 - 1). With a proper cos/sin table a dwell of
2,048 periods stays below 2^27, so saturation shows a table or data fault.

``m_axis_tvalid`` never falls before its beat is taken. Reports leave in the
order in which they are written into the report buffer. The output stage
takes the oldest report out of the buffer as soon as it is free and holds
both of its beats, so a stalled receiver finds 128 reports waiting in the
buffer and one more in the output stage (256 and one in the 512-word
derivative, below). A report that finds fewer than two
free words in the buffer is dropped whole and counted in REPORT_DROPS. The
engine never waits for the receiver.

The interval between a header beat and its sums beat is not part of the
interface, and a receiver must take the sums beat whenever it comes. The
stream timing figures of the specification hold with the output stage
empty. After a stall the interval depends on what waited in the output
stage and on report writes and ring accesses that meet the read of the sums
word.

Register ring
-------------

The ring is a 48-bit frame register in the ``ring_clk`` domain. At a rising
edge of ``ring_clk`` with ``ring_shift`` high the frame shifts left by one
bit, taking ``ring_in`` into bit 0. ``ring_out`` is bit 47 of the frame
register, so a frame is shifted in and out most significant bit first, and
the response to the previous access comes out while the next request goes
in.

.. list-table:: Request frame
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - operation: 01 read, 10 write, 00 and 11 none
   * - 45:32
     - address
   * - 31:0
     - write data

At a rising edge with ``ring_update`` high and ``ring_shift`` low, a read
or write is handed to the core and bits 47:46 of the frame register become
00 (busy). An update of a frame whose operation is 00 or 11 is ignored,
and the frame register keeps its contents. An update while an access is
still open, or with ``ring_shift`` high, is also ignored. When the access
ends, at the first edge with ``ring_shift`` low, the frame register is
loaded with the response.

.. list-table:: Response frame
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - status: 00 busy, 01 done, 10 not ready, 11 rejected
   * - 45:32
     - address of the access
   * - 31:0
     - read data; for a write, the write data of the request, all 32 bits
       as sent; zero when not ready; no meaning for a rejected read

An access ends within 8 ``ring_clk`` cycles of its update while ``clk``
runs and the core is out of reset. The host waits that long with
``ring_shift`` low before it shifts the response out. The status codes
mean:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 01 done
     - the access took effect
   * - 10 not ready
     - the core was in reset, or a reset of either domain cut the access;
       a cut write to a register is lost with the reset, and a cut write to
       a table may or may not have taken effect
   * - 11 rejected
     - the address is not mapped, is read only (a write), or is locked in
       the engine's present state; nothing changed
   * - 00 busy
     - no response yet

The status codes share their values with the operations, so an update of a
frame that still holds a response executes it. A done response is taken as
a read of its address, and a not ready response as a write of zero to its
address. The host therefore shifts a whole new request in before every
update, a retry included.

The request frame that the core reads, and the response word that the ring
reads, are held stable by the handshake and are never reset, so a reset of
one domain alone never changes data that the other side is sampling. The
frame is loaded only by an accepted update, and the response word only at
the edge that raises the acknowledge, so whenever the acknowledge is high
the word holds the access's answer. Neither is clocked while its domain is
in reset. Only the request, acknowledge and ready registers are reset. A
core reset clears the acknowledge while the ring's synchronizer may still
carry it, so an access acknowledged just before the reset, or at the edge
at which the reset asserts, can still end with its own response. After a core reset the core shows itself ready, and takes
requests, only after it has seen the request line low once. A request that
the reset left raised is therefore answered not ready by the ring itself,
and the core never executes it. An access that the core has taken is
executed exactly once.

Registers
---------

Addresses are word addresses in the 14-bit ring address space. Unlisted
addresses below 0x2000 are rejected. *Locked* means that the register
rejects writes while CONTROL.ENABLE is set or the code-phase table is being
filled. Reads are always accepted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CAPABILITY
     - read only
     - 0x5046_02xx
     - 7:0 ``LANES``, 15:8 version (0x02; release 1.0 reads 0x01), 31:16
       0x5046
   * - 0x0001
     - CONTROL
     - read, write
     - 0
     - 0 ENABLE, 1 COARSE_EN. While ENABLE is set, a write changes only
       ENABLE
   * - 0x0002
     - STATUS
     - read only
     - 0x04
     - see Status bits
   * - 0x0003
     - POLY
     - locked
     - 0xB8
     - 7:0 feedback taps; a write starts a table fill
   * - 0x0004
     - SEED
     - locked
     - 0x01
     - 7:0 first eight chips; a write starts a table fill
   * - 0x0005
     - THRESHOLD
     - locked
     - 0x1FFFF
     - 16:0 coarse magnitude threshold
   * - 0x0006
     - DWELL
     - locked
     - 0
     - 4:0 M; the dwell is 64 (M + 1) periods
   * - 0x0007
     - LANE_MASK
     - locked
     - all lanes
     - one bit a lane; bits at and above ``LANES`` read 0
   * - 0x0008 to 0x000B
     - TEMPLATE0 to TEMPLATE3
     - locked
     - 0
     - 15:0 rate (signed, 2^-24 chips per period), 31:16 phase step
   * - 0x000C
     - TEMPLATE_MASK
     - locked
     - 0x1
     - 3:0 one bit a template
   * - 0x000D
     - CAND_QUEUE
     - locked
     - 0
     - 7:0 head, 16:8 count (0 to 256) of the candidate list
   * - 0x000E
     - HYP_QUEUE
     - locked
     - 0
     - 7:0 head, 16:8 count of the hypothesis queue
   * - 0x000F
     - REPORT_QUEUE
     - read only
     - 0
     - 7:0 head word, 16:8 count of words in the report buffer (the 512-word
       derivative: 8:0 and 18:9, see below)
   * - 0x0010
     - IRQ_STATUS
     - write 1 to clear
     - 0
     - 0 SYNC_ERROR, 1 REPORT, 2 CAND_DROP, 3 REPORT_DROP, 4 SWEEP,
       5 FILL_DONE
   * - 0x0011
     - IRQ_ENABLE
     - read, write
     - 0
     - 5:0, one bit for each IRQ_STATUS bit
   * - 0x0012
     - CAND_DROPS
     - read, write clears
     - 0
     - 15:0 candidates dropped, saturating
   * - 0x0013
     - REPORT_DROPS
     - read, write clears
     - 0
     - 15:0 reports dropped, saturating
   * - 0x0014
     - REPORTS
     - read, write clears
     - 0
     - 15:0 reports written, saturating
   * - 0x0015
     - SWEEPS
     - read, write clears
     - 0
     - 15:0 coarse sweeps completed, saturating
   * - 0x0016
     - PERIODS
     - read, write clears
     - 0
     - 23:0 periods started in every run since the last write or core
       reset, saturating; an enable does not clear it
   * - 0x0017
     - IRQ_COALESCE
     - read, write
     - 0x0001
     - 7:0 COUNT, 15:8 TIMEOUT; see Report interrupt coalescing. Release
       1.0 rejects this address

Unused bits read 0 and are ignored on write. ``irq`` is high while any bit
is set in both IRQ_STATUS and IRQ_ENABLE. IRQ_STATUS bits are set by the
events below and stay set until software clears them.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - SYNC_ERROR
     - a misplaced or missing strobe disables the engine
   * - REPORT
     - enough reports have been written into the report buffer, or the
       first of them has waited long enough (see Report interrupt
       coalescing); at the reset value of IRQ_COALESCE, every report
   * - CAND_DROP
     - a candidate is dropped because the candidate list is full
   * - REPORT_DROP
     - a report is dropped because the report buffer is full
   * - SWEEP
     - a coarse sweep of 16 groups completes
   * - FILL_DONE
     - a code-phase table fill completes, one cycle after STATUS.FILL
       clears

Report interrupt coalescing
---------------------------

At the throughput goal a copy writes a report every 1,020 cycles, so
IRQ_STATUS.REPORT would be set about 137,000 times a second. IRQ_COALESCE
lets software set REPORT once for a batch of reports (COUNT), or once the
first report of a batch has waited a number of code periods (TIMEOUT). At
its reset value (COUNT 1, TIMEOUT 0) REPORT is set by every report, exactly
as in release 1.0. A COUNT of 0 acts as 1, and a TIMEOUT of 0 turns the
timeout off. The register is never locked, so the rate can be changed while
the engine runs.

Coalescing keeps two internal counters, which software cannot read and
which are independent of REPORTS and REPORT_DROPS:

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Counts
     - Cleared by
   * - pending reports (P)
     - 8 bits, saturating at 255
     - reports written into the report buffer
     - a write of 1 to IRQ_STATUS.REPORT while REPORT is set, a core reset
   * - elapsed periods (E)
     - 8 bits, saturating at 255
     - periods that start while P is not 0
     - a write of 1 to IRQ_STATUS.REPORT while REPORT is set, a core reset

The counters and REPORT change at the same rising edge of ``clk``. For the
edge that ends a cycle, let P' and E' be the counters after it, and COUNT',
TIMEOUT' and ENABLE' the register fields after it, so that a write of
IRQ_COALESCE or CONTROL in that cycle, or a sync error, counts at once:

A cycle clears REPORT if it carries a write of IRQ_STATUS with bit 1 set
while REPORT is set. A write of 1 to REPORT while REPORT is clear changes
nothing: not REPORT, not P and not E (release 1.1 cleared P and E at such a
write; see below).

* P' is P plus one for a report written in the cycle, starting from 0 if
  the cycle clears REPORT.
* E' is 0 if the cycle clears REPORT. Otherwise E' is E plus one if a
  period starts in the cycle and P is not 0, so a period that starts in the
  cycle of the first report is not counted.
* REPORT is set if P' is not 0 and at least one of these holds: P' is at
  least COUNT' (at least 1), TIMEOUT' is not 0 and E' is at least TIMEOUT',
  or ENABLE' is 0.

With the engine disabled, reports that are counted set REPORT at once, so
the last reports before a disable or a sync error are never held back by a
timeout that no period will end. A report counts once, at the edge at which
REPORTS counts it, and a dropped report never counts. The timeout counts code
periods, so while the sample stream is stopped no period starts and counted
reports wait; software that stops the stream polls REPORT_QUEUE or disables
the engine. REPORT, once set, stays set until software clears it, whatever
the counters do. ``irq`` follows REPORT and IRQ_ENABLE.REPORT one cycle
later, as for every other bit.

The acknowledge is idempotent from release 1.2: a host that repeats an
access whose response it did not read writes 1 to REPORT a second time,
after the first write has cleared it, and the second write keeps the
reports counted since the first. In release 1.1 that second write cleared
P and E, so those reports set REPORT only after COUNT more, or never if
the stream stopped. Software still writes 1 only to the IRQ_STATUS bits
that it read as set: a report that sets REPORT between the read and the
write is cleared with its batch, whatever the release, so a write of all
ones is not a safe acknowledge. CAPABILITY reads version 0x02 in both
releases, since the rule for software is the same; the chip's own revision
identifies release 1.2.

Status bits
-----------

The ``status`` port carries STATUS bits 7:0, registered.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ENABLED
     - CONTROL.ENABLE
   * - 1
     - RUNNING
     - the engine is aligned to the strobe
   * - 2
     - FILL
     - the code-phase table is being filled
   * - 3
     - SWEEPING
     - the coarse bank is sweeping
   * - 4
     - TRACKING
     - at least one lane holds a hypothesis
   * - 5
     - CANDIDATES
     - the candidate list is not empty
   * - 6
     - HYPOTHESES
     - the hypothesis queue is not empty
   * - 7
     - REPORTS
     - the report buffer is not empty

Tables
------

The six memories are reached through address windows at 0x2000 and above.
Bits 12:10 of the address select the table, bits 9:1 the word and bit 0 the
half (0 for bits 31:0, 1 for bits 63:32). Every table access is locked.
A word number beyond the table's depth, or half 1 of a table of 32 bits or
fewer, is rejected.

.. list-table::
   :header-rows: 1

   * - Select
     - Table
     - Words x bits
     - Word format
   * - 0
     - code-phase table
     - 256 x 16
     - bit j of word k is the chip of lag k + j at sample 0
   * - 1
     - candidate list
     - 256 x 32
     - 7:0 lag, 24:8 magnitude, 31:25 sweep tag
   * - 2
     - hypothesis table
     - 256 x 64
     - 31:0 delay (8.24 chips), 47:32 rate, 63:48 phase step
   * - 3
     - cos/sin table
     - 256 x 32
     - 11:0 cos, 27:16 sin, each Q1.10 two's complement; other bits are
       stored and read back, and the engine ignores them
   * - 4
     - dwell store
     - 64 x 64
     - four words for each lane; the layout is internal, and words written
       through the window do not affect later dwells, which start from
       their hypotheses
   * - 5
     - report buffer
     - 256 x 64
     - report beats, as sent

For a 64-bit table a write of half 0 is held in a staging register and a
write of half 1 writes the whole word, so half 0 is written first. A read
of half 0 reads the whole word and returns bits 31:0, and a read of half 1
returns bits 63:32 of the word that the last half-0 read fetched. All three
64-bit tables share one staging register and one fetch register, and a read
of half 0 leaves the staging register unchanged. For the smaller tables
half 0 reads and writes the word directly.

Memory contents are never reset. The code-phase table is filled by the
block itself after every core reset and every POLY or SEED write, which
takes about 280 cycles. A write to the code-phase table through the window
is accepted but is overwritten by the next fill. The cos/sin table must be
loaded by software before the engine is enabled. A core reset keeps the
contents of the other five memories and empties the three queues. Software
may preload the hypothesis queue or the candidate list while the engine is
disabled, by writing the words and then the queue's head and count.

Operation
---------

Enabling. Software writes the cos/sin table, the templates, DWELL,
LANE_MASK, THRESHOLD and the queues, then sets CONTROL.ENABLE (with
COARSE_EN for a sweep). If a fill is still running, the engine waits for
it. The engine then seeks the strobe and runs from period 0.

Modes of operation. With ENABLE clear the block is idle: samples are
ignored, and every unit behind the input register has its clock stopped.
With COARSE_EN clear the coarse bank stays stopped and the lanes track the
queued hypotheses (tracking). With both set the coarse bank sweeps and
feeds the lanes (full load). Lanes outside LANE_MASK are never clocked.

Disabling the engine. Clearing ENABLE, or a sync error, stops the engine at
once. Dwells in flight are abandoned without reports, both queues are
emptied (head and count set to 0), and every lane becomes idle. Reports
already in the report buffer are still sent. A report whose write had begun
is completed.

Reset behaviour
---------------

Each reset is asserted and released synchronously to its own clock through
a two-stage synchronizer, so every register, SRAM pin and output changes
only at a clock edge. A domain leaves reset at the second rising edge of its
clock after its reset input rises, and takes its inputs from the third.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - samples are ignored, ``m_axis_tvalid``, ``status`` and ``irq`` are
       low, every register returns to its reset value (IRQ_COALESCE to
       0x0001, and both coalescing counters to 0), ring accesses end with
       not ready unless the core acknowledged them just before, when they
       end with their own response. The ring keeps running
   * - ``rst_n`` rises
     - the core starts a table fill; a report cut in mid-transfer is not
       resumed, so the receiver sees a header beat where it expected sums.
       The ring learns that the core is ready through a synchronizer, and
       until then it refuses an update with not ready and without passing it
       to the core. That takes at most three ``ring_clk`` cycles, counted
       from the ring's answer to a request that the reset left raised if
       there was one
   * - ``ring_rst_n`` low
     - ``ring_shift`` and ``ring_update`` are ignored and the frame register
       reads not ready (0b10 in bits 47:46, zeros below). The core keeps its
       configuration, IRQ_COALESCE and the coalescing counters included,
       and keeps running. An access that the core had
       already taken completes in the core; the ring reports nothing for it
   * - ``ring_rst_n`` rises
     - the ring takes ``ring_shift`` and ``ring_update`` from the third
       ``ring_clk`` edge; a first-edge update is ignored

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring access to a locked register or a table while the engine runs
     - rejected, nothing changes; the engine is never disturbed
   * - ring write to CONTROL during a fill
     - accepted; the engine starts when the fill ends
   * - ring access to the report buffer while reports are being sent
     - served; the report stream waits a cycle
   * - report write and an output-stage read of the report buffer in one
       cycle
     - the write; the read waits a cycle
   * - a lane whose dwell ends at the boundary where it is reassigned
     - the next hypothesis starts at that boundary with no idle period
   * - several lanes need a hypothesis at one boundary
     - served in increasing lane number from the head of the queue
   * - hypothesis queue empty when a lane needs one
     - the lane idles for that period and asks again at the next boundary
   * - hypothesis queue without room for all hypotheses of a candidate
     - the candidate waits in the candidate list
   * - candidate list full when the coarse bank writes
     - the candidate is dropped and counted in CAND_DROPS
   * - report buffer full when a dwell ends
     - the report is dropped and counted in REPORT_DROPS
   * - counter write and count in one cycle
     - the write wins
   * - IRQ_STATUS clear and event in one cycle
     - the event wins
   * - clear of IRQ_STATUS.REPORT and a report in one cycle
     - the report is the first of a new batch (P' = 1); REPORT is set
       again only if COUNT' is 0 or 1, or the engine is disabled
   * - write of 1 to IRQ_STATUS.REPORT while REPORT is clear, in any cycle
       (with a report that reaches COUNT', a period start that brings E'
       to TIMEOUT', or a sync error)
     - nothing is cleared: P and E count on, and REPORT is set by that
       cycle's own rule as if there were no write (release 1.1 cleared P
       and E)
   * - period start in the cycle of the first report of a batch
     - not counted towards TIMEOUT
   * - write of IRQ_COALESCE while reports are counted or the timeout runs
     - P and E are kept and compared with the new fields at that edge;
       REPORT is set at the write if they already reach them
   * - COUNT written below the reports already counted
     - REPORT is set at the write
   * - TIMEOUT written to 0 while the timeout runs
     - the timeout stops; REPORT waits for COUNT
   * - report dropped because the report buffer is full
     - not counted by P; REPORT_DROP is set as before
   * - engine disabled by software or by a sync error with reports counted
     - REPORT is set at the edge that clears ENABLE
   * - report written after the engine was disabled (a write already begun)
     - counted, and REPORT is set at once
   * - P or E at 255
     - holds at 255 until REPORT is cleared
   * - CONTROL write and sync error in one cycle
     - the sync error wins: ENABLE' is 0, SYNC_ERROR is set, and REPORT is
       set if P' is not 0

512-word report buffer derivative
---------------------------------

The derivative ``pilotfish_rb512`` (Pilotfish-RTC specification, Release 4.0) has the ports, clocks,
modes and register map above, with these differences. Everything not listed here is as above.

.. list-table::
   :header-rows: 1

   * - Item
     - 512-word derivative
   * - report buffer
     - 512 words, 256 reports; a stalled receiver finds 257 reports kept, one in the output stage
       and 256 behind it; a report that finds fewer than two free words is dropped whole and counted
       in REPORT_DROPS. Behind a stalled receiver the output stage also holds the next report's header,
       so REPORT_QUEUE counts 2n - 1 words for n reports waiting (511 behind a full stall), and 2n - 2
       while the receiver, having taken a header, holds its sums beat
   * - REPORT_QUEUE (0x000F), read only
     - 8:0 head word, 18:9 count of words waiting (0 to 512), 31:19 read 0
   * - REPORT_DEPTH (0x0018), read only
     - reads 0x0000_0200 (512 words); a write is rejected. The 256-word grades reject a read or write
       of 0x0018, which they do not map
   * - table window, select 5
     - words 0 to 511; the response of a read comes one core cycle later, within the same ring frame
   * - report stream
     - beats in the same order with the same contents and ``m_axis_tlast``; a header beat is taken 8
       cycles after its word is written (256-word grades: 7), its sums 2 cycles later; in a drain a
       report leaves every 4 cycles (256-word grades: 5)
   * - STATUS.REPORTS (bit 7)
     - set while words wait in the buffer, so it falls when the output stage has read the last word,
       at the derivative's drain rate

Reset with reports waiting
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low with more than 128 reports waiting
     - the queue and the output stage are emptied (REPORT_QUEUE reads 0) and the waiting reports are
       lost; the memory keeps its words, which the table window still reads once the engine is
       disabled
   * - ``ring_rst_n`` low with more than 128 reports waiting
     - the core keeps its queue; the reports keep draining to a ready receiver, and the ring answers
       not ready until it leaves reset

Requests that meet on the report buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro is read in two cycles and never in the cycle after a read. The period processor's writes
go first, then the ring's table access, then the output stage's reads:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - report write and an output stage read in one cycle
     - the write; the read waits
   * - ring access and an output stage read in one cycle
     - the ring access; the output stage waits, and then waits one cycle more after a ring read
   * - output stage read in the cycle after a ring read or after its own read
     - waits one cycle
   * - ring access in the cycle after an output stage read
     - waits one cycle
   * - ring access to the report buffer while reports are being sent
     - served; the report stream waits up to two cycles
   * - ring access to a table while the engine runs
     - rejected, as above
