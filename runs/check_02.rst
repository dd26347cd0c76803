Checks of the tree and final stages on bad input
================================================

The tree and final stages end with checks of their own (``flow/reports.tcl``). Each was seen to
fail once:

=====================  ======================================================  ==========================
Check                  Bad input                                               Seen
=====================  ======================================================  ==========================
memory clocks          the first tree, with the memories balanced like          real run (cts_01)
                       registers
port buffers           the hold repair of an early run, and a copy of the      real run (cts_01) and
                       tree database with ``s_axis_tvalid`` wired to a NAND     a copy
scan enable tree       the tree database checked against a fanout limit of 4    a copy
feed points            the final DEF with its TopMetal1 straps removed          a copy
GDS merge              via cells taken for unmerged masters, before the check   real run
                       left them out
=====================  ======================================================  ==========================

The messages::

   Error: cts.tcl, 48 memory clocks: the clock reaches u_cand_list at slow, u_cand_list at fast, u_code_table at slow, ... after its capture registers
   caught: port buffers: 1 ports meet logic directly, such as s_axis_tvalid
   caught: scan enable tree: a net of the scan_en tree drives 8 loads
   power_sources: VDD has no full TopMetal1 strap
   gds: no layout for 16 masters, such as ['VIA_Via1_XY', 'VIA_Via1_YY', 'VIA_Via1_s', 'VIA_Via2_YX', 'VIA_Via3_XX']

The GDS merge also fails on a DEF whose top cell is not ``pilotfish``. That case was not tried.
