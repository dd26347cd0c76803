# Release 1.2: metal-only fix on the routed and filled release-1.1 database

# layers whose fill the respin makes anew; TopMetal1 keeps the fill of release 1.1
set respin_fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
