Global and detailed routing
===========================

The global route stage routes the tree-stage database on Metal2 to Metal5 (clocks on Metal3 to
Metal5), repairs limits, setup and hold on the routed estimates, and repairs antennas. Detailed
routing follows, then fill (sg13g2_fill cells only, no decap), the final database, DEF, netlist and
an extraction with the kit's rules for the final timing.

Overflow at the dwell store
---------------------------

The first global route, with 65%, 50% and 15% of Metal2, Metal3 and Metal4/5 kept back, ended with
147 tracks over the kept capacity on 112 gcell edges. Lowering the reserve to 50% and 40% left 41
tracks, all in two places: the west end of the dwell store and the 4.8 um die margin east of it::

   violation type: Vertical congestion
       srcs: net:u_dwell_store.rdata[48] net:u_report_buf.rdata[40] net:u_report_buf.rdata[54] ...
       comment: capacity:11 usage:13 congestion:2
       bbox = (1663.2000, 828.0000) - (1674.7200, 835.2000) on Layer -

The dwell store closes Metal1 to Metal4 over its full width, and it stood flush with the east edge.
Every vertical wire between the report channel and the period processor below (the report buffer's
write data from the period processor, the capture registers' paths to the register file's read
mux, which was placed south of the dwell store, and the scan links of the strips that cross it) had
to pass one of its two ends.

The dwell store now stands 40 um off the east edge, and a strip narrower than 60 um between a macro
and the core edge is kept free of cells. A gap of 20 um still overflowed along its whole height. The
hot spot then moved to the area west of the report channel's mouth, where the register file's
access paths to all six memories meet (110% of the routing capacity). Cell density there is held
to 55% by a partial placement blockage. Routability-driven global placement and 100 congestion
rounds in place of the default each changed the overflow by a few tracks at most.

==========================================  ================  ===============================
Change                                      Overflow          Tightest area
==========================================  ================  ===============================
first route, reserve 65/50/15%              147 tracks        (763, 864) dwell store west
reserve 50/40/15%                           41 tracks         (763, 864) dwell store west
dwell store 20 um off the east edge         81 tracks         (691, 820), strip east of it
dwell store 40 um off the east edge         25 tracks         (691, 849), 108%
routability-driven placement                18 tracks         (691, 849), 110%
density 55% west of the channel mouth       24 tracks         (1108, 648), 101%
reserve 40/30/15%                           13 tracks         (835, 907), 102%
reset synchronizers kept whole, ring tree   6 tracks          dwell store south-west corner
==========================================  ================  ===============================

Global routing ends with 6 tracks over the kept capacity on 5 gcell edges, at the south-west
corner of the dwell store, where the router reports free tracks on every such edge. Detailed routing
completes with no violation in 7 s on 14 threads, and cures 90 antenna violations with 103 jumpers.
The router's own antenna check after global routing found none.

Results
-------

=====================================  ==========  ==========
Figure                                 slow        fast
=====================================  ==========  ==========
Setup WNS, global route (estimated)    +1.190 ns   +2.317 ns
Hold WNS, global route (estimated)     +0.255 ns   +0.102 ns
Setup WNS, final (extracted)           +0.662 ns   +2.292 ns
Hold WNS, final (extracted)            +0.201 ns   +0.062 ns
TNS, setup and hold                    0           0
Router violations                      0
=====================================  ==========  ==========

The extracted figures use the kit's extraction rules with the capacitance scaled by 1.12 at the slow
and 0.88 at the fast corner, as sign-off does. The worst setup end after extraction is the ring
read response (``u_reg_file.response[11]``), which collects the read data of all six memories.

.. image:: route_01_layout.png

The whole flow from synthesis to the GDS takes about 90 s on 14 threads. This run was made with the
thread count set to 14 on the command line. The Makefile now pins 8 threads for every layout step,
and the flow at 8 threads gave the same slacks and the same routed picture, byte for byte (runs
cts_02 and signoff_05), in 40 s from an empty build.
