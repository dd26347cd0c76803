Report stream timing of the 512-word derivative
===============================================

``make rb512-stream-timing`` and ``make rb512-stream-timing-mutant`` with the RTL and case files of
commit 487ea4d, beside a sign-off run. Both exited 0::

   workload: PASS, write_to_header 48 (8 to 8), header_to_sums 48 (2 to 2), drain 0, 16 s
   tracking: PASS, write_to_header 12 (8 to 8), header_to_sums 12 (2 to 2), drain 0, 16 s
   idle: PASS, write_to_header 0, header_to_sums 0, drain 0, 2 s
   registers: PASS, write_to_header 0, header_to_sums 0, drain 94 (4 to 4), 57 s
   lags: PASS, write_to_header 8 (8 to 8), header_to_sums 8 (2 to 2), drain 0, 12 s
   backpressure: PASS, write_to_header 4 (8 to 8), header_to_sums 4 (2 to 2), drain 137 (4 to 4), 72 s
   gaps: PASS, write_to_header 12 (8 to 8), header_to_sums 12 (2 to 2), drain 0, 11 s
   reset_core: PASS, write_to_header 4 (8 to 8), header_to_sums 3 (2 to 2), drain 0, 56 s
   reset_ring: PASS, write_to_header 3 (8 to 8), header_to_sums 3 (2 to 2), drain 129 (4 to 4), 34 s
   coalesce_count: PASS, write_to_header 48 (8 to 8), header_to_sums 48 (2 to 2), drain 254 (4 to 4), 82 s
   coalesce_timeout: PASS, write_to_header 26 (8 to 8), header_to_sums 26 (2 to 2), drain 0, 41 s
   coalesce_meet: PASS, write_to_header 14 (8 to 8), header_to_sums 14 (2 to 2), drain 0, 28 s
   STREAM TIMING PASS: 12 of 12 runs
   stream timing took 123 s with 4 jobs

   first_report_late workload: stream timing FAIL, bench passes, 1 misses, 0 errors
       write_to_header: report 0 header taken at cycle 38676, 9 cycles after its write, 8 specified
   first_report_late reset_ring: stream timing FAIL, bench passes, 1 misses, 0 errors
       write_to_header: report 0 header taken at cycle 27624, 9 cycles after its write, 8 specified
   STREAM TIMING MUTANT PASS
   mutant check took 74 s

Every timed interval equals the specified figure. The drain is timed only in the four runs that
drain a queue to a ready receiver. The first rule for a steady drain interval, from the earlier
header beat, failed the working RTL in registers: a ring read refused the earlier report's sums read
before its header beat, which delayed the next header by two cycles with nothing in the window. The
window now opens at the buffer read of the earlier header. A scratch copy whose output stage read
only with fewer than two words held failed reset_ring with 130 drain intervals of 6 cycles; it is
not kept as a target.

Not checked: the 256-word grades' 7 and 5 cycles (the target refuses those configurations, and
their stream is compared cycle for cycle with release 1.2), reports written into a queue that is not
empty, and a ring write into a queued report word, which would fail the check's data pairing with no
timing fault.
