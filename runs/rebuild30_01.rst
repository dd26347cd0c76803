Release 3.0 rebuilt from its commit
===================================

``make release-3.0`` on main (commit 9876072) exported the release commit 5f7e3f6 into
``build/release_3.0`` and ran that commit's ``make signoff``: both configurations laid out side by
side at 8 threads, then each one's whole sign-off with its own checks beside it. It exited 0 after
47 min 29 s (own checks and sign-off 1,508 s for the 16-lane grade and 1,280 s for the derivative).
Two earlier starts did not count: the first passed an empty time-out (the release rule read the
variable before its definition, fixed in 9876072) and was stopped after a minute; the second found
files that a process of the first had written into the export's sign-off folder (``SIGNOFF ERROR``,
give another --out) and was stopped. This run started from an empty export with no process of
either left.

Sign-off
--------

::

    SIGNOFF PASS pilotfish_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pilotfish_l12: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both record checks passed (19 of 19), so every recorded figure of both grades came out as run
signoff_14 recorded it: power_mw 30.174 and 25.232 mW, setup +0.607 and +0.431 ns, hold +0.049 and
+0.051 ns, die 1,873,811 and 1,771,566 um2. The lock check had nothing to compare in the export,
which lies outside the project's tree.

Own checks
----------

Every own check of both grades passed, among them::

    POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
    POWER PASS: cells 36.116 mW at full load, idle 5.5%, tracking 32.6%
    CLOCKS PASS: utilization 59.37%, clk skew 0.107 ns insertion 1.609 ns uncommon 1.176 ns, ...
    long_lanes8: PASS, ... 0 port mismatches, 350 s
    long_lanes16: PASS, ... 0 port mismatches, 440 s
    long_lanes12: PASS, ... 0 port mismatches, 301 s

Port-comparison time-out
------------------------

The release rule put ``PORT_COMPARE_TIMEOUT=1370`` on the exported make's command line, the time-out
that this tree derives on 15 cores (Pilotfish-RTC own checks, Checks). The exported commit sets
``PORT_COMPARE_TIMEOUT ?= 900``, and its port-comparison recipe does not print the figure. In the
same export, with the same command line, the exported makefile and a make below it both read 1,370,
and 900 without it::

    $ make -s -C build/release_3.0 --eval '...' show-timeout PORT_COMPARE_TIMEOUT=1370
    exported make: PORT_COMPARE_TIMEOUT=1370
    sub-make: PORT_COMPARE_TIMEOUT=1370
    $ make -s -C build/release_3.0 --eval '...' show-timeout
    without: 900

The long cases took 301 to 440 s here, below both figures.

SHA-256 of the netlists and final DEFs
--------------------------------------

The rule's log lists them::

    1580d37ec0f7781bb48f0b373dfcf56715c03115691c06498a16216ff2efc78f  build/synth/pilotfish.v
    22bf9cfbfb3da2f034e7d5121dfca8aac704c58111650cf34279cd3268a5878a  build/flow/final.def
    6512a05632832f472bf7447946cc6abbdcc76b3f40066efb6c3f2b7d12e1206b  build/l12/synth/pilotfish.v
    68ab496dfd74e664ba29ed7a438560cdce286f801e7a84a749d41b696686a70f  build/l12/flow/final.def

The working tree of commit bcf74ce, built on main beside this run, gave the same SHA-256 for both
netlists and for the 16-lane final DEF, with the grid, macro and settings changes of release 3.1 in
place; its 12-lane final DEF differs, since that is the new outline.
