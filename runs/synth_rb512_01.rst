Synthesis of the three configurations
=====================================

Run synth_rb512_01: ``make synth``, ``make l12-synth`` and ``make rb512-synth`` on a clean clone of
commit 5e52a88, each from an empty build folder.

The 256-word grades
-------------------

The RTL now takes the report buffer's depth from ``PILOTFISH_REPORT_WORDS`` (default 256), and the
512-word derivative defines it in ``design_rb512.json``. Neither 256-word configuration defines it,
and both netlists are the files of run signoff_15:

=========================  ==================================================================
Netlist                    SHA-256
=========================  ==================================================================
16 lanes (build/synth)     1580d37ec0f7781bb48f0b373dfcf56715c03115691c06498a16216ff2efc78f
12 lanes (build/l12)       6512a05632832f472bf7447946cc6abbdcc76b3f40066efb6c3f2b7d12e1206b
=========================  ==================================================================

The same two files came from the RTL commit dc02a1c on its own, synthesized in a scratch copy.

512-word derivative
-------------------

=====================================  =====================  =====================
Figure                                 512 words              256 words (16 lanes)
=====================================  =====================  =====================
Cells                                  29,769                 29,516
Standard cells                         29,763                 29,510
Registers                              6,916                  6,841
Clock gates (sg13g2_slgcp_1)           137                    137
Cell area with macros (um2)            976,433                914,015
Report buffer macro (um2)              150,102 (512x64)       93,181 (256x64)
SHA-256 of the netlist                 c39244e1...            1580d37e...
=====================================  =====================  =====================

The 75 registers more, counted by name in the netlist: the output stage's second skid register (64
data bits, tlast and valid: 66), the wrapper's second read flop (1), the third stage of the output
stage's read and tlast pipes (2), and one bit more in each of the output stage's head, count, tail
and read address, the period processor's write address and the ring's table address (6). The netlist is the one that the layout of the derivative was built from (the same SHA-256
as ``build/rb512/synth/pilotfish.v`` of the working build). After the layout's scan swap the
standard cells take 656,085 um2 (floorplan chapter, 512-word report buffer derivative).

Synthesis estimated the clock as met with 0.12 ns to spare, with the two-cycle read's multicycle
path in the constraints; without it (a scratch synthesis of the RTL commit before the constraint),
the macro-to-capture path missed the clock by 0.90 ns.
