Synthesis of both configurations
================================

Run synth_l12_01: ``make synth`` and ``make l12-synth`` on commit ad56442, and ``make synth`` on an
export of commit 062ab81, the last commit before the configurations, each from an empty build
folder.

16-lane grade
-------------

The lane count now comes from ``PILOTFISH_LANES`` when the configuration defines it, and synthesis
reads the configuration's macros. The 16-lane configuration defines none, and its netlist is the
same file as before the change:

==========================  ==================================================================
Commit                      SHA-256 of ``build/synth/pilotfish.v``
==========================  ==================================================================
062ab81 (before)            1580d37ec0f7781bb48f0b373dfcf56715c03115691c06498a16216ff2efc78f
ad56442 (configurations)    1580d37ec0f7781bb48f0b373dfcf56715c03115691c06498a16216ff2efc78f
==========================  ==================================================================

The cell reports of the two runs are equal byte for byte: 29,516 cells (29,510 standard cells and
six macros), 6,841 registers, 137 clock gates, 914,015 um2.

12-lane derivative
------------------

``make l12-synth`` builds the same RTL with ``PILOTFISH_LANES=12`` into ``build/l12/synth``:

=====================================  ======================  ======================
Figure                                 LANES = 12              LANES = 16
=====================================  ======================  ======================
Cells                                  26,525                  29,516
Standard cells                         26,519                  29,510
Registers (flops to swap for scan)     6,085                   6,841
Clock gates (sg13g2_slgcp_1)           117                     137
Cell area, Liberty (um2)               491,088                 550,061
Cell area, cell outlines (um2)         491,222                 550,199
Cells after the scan swap (um2)        579,547                 not rebuilt here
Macros (um2)                           363,954                 363,954
Setup margin estimated by synthesis    0.07 ns                 0.17 ns
=====================================  ======================  ======================

The scan swap replaces each of the 6,085 flops one for one, so the cell count stays 26,525, and adds
88,325 um2 (14.5 um2 a flop). The area after the swap is measured by the floorplan check on the
swapped netlist of the first 12-lane placement (run outline_01). The architecture's figure for the
first RTL at 12 lanes, 578,630 um2 after scan, is 0.2% below it.
