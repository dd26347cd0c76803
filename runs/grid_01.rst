Grid with Metal5 straps over the rows
=====================================

The plan asked for sparse horizontal Metal5 straps over the core, 2 um wide every 113.4 um, beside
the Metal1 rails and the TopMetal1 straps. The grid builder stopped on every such strap. It reported
a band of about 15.6 um around each strap in which the Metal1 rails of one net had no via stack to
TopMetal1, and it could not repair the band with the layers of the grid::

   Remaining channel (4.8000, 166.1000) - (1605.1200, 181.6600) on Metal1 for nets: VDD
   Remaining channel (4.8000, 222.8000) - (1605.1200, 238.3600) on Metal1 for nets: VSS
   Unable to repair all channels.

Narrower straps (1.0 and 0.5 um), straps centred on a rail of their own net or between two rails,
a direct Metal1 to Metal5 connection and single-row vias to TopMetal1 all left the same bands. The
same happened with the platform's technology LEF, which lacks the wide-metal spacing table of the
kit's.

Fix. Metal5 carries supply only in the macro grids, across the SRAMs' Metal4 pins. The rails join
the TopMetal1 straps (4 um every 75.6 um) directly. Every rail segment is then at most 37.8 um from
a via stack. The drop is judged at sign-off, which has not been run on a routed layout yet.

=====================  ===========================  ==========================
Grid                   Result                       check_power_grid
=====================  ===========================  ==========================
Metal5 over the rows   stopped, bands unconnected   not reached
Metal5 over SRAMs      built                        all shapes connected
=====================  ===========================  ==========================
