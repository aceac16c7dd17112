.. ======================================================================
.. r03_placement.rst   Placement density, padding and soft blockages
.. ======================================================================

==================================================
R3: placement density, padding and soft blockages
==================================================

1 Question
==========

The placed design fills the corridors and the strip below the index row
to 35 to 53%, and leaves the north-east (9%) and the strip south of the
keep-out (4%) nearly empty. The probes asked whether a placement that
spreads the cells, or keeps them out of the strip, frees enough of it.
Each probe placed the design again from the power grid's database with
one change, legalized it, repaired it as the flow does and routed it
globally without a tree.

2 Results
=========

The overflow of each probe, in all and in the strip between y 990 and
1100, is given below.

====================================================  ========  ========
Change                                                Overflow  In strip
====================================================  ========  ========
None (density 0.60)                                   31,271    19,622
Density 0.45                                          27,430    19,656
Density 0.50                                          31,511    21,016
Padding of 2 sites each side in global placement      27,857    19,821
Routability aim 0.8, swelling up to 4                 33,908    19,978
Density at most 20% in the strip and the index        34,047    23,393
channels (on the netlist before the last RTL change,
against 23,336 without)
====================================================  ========  ========

No change moved the strip's overflow. Keeping cells out of the strip
made it worse, since the nets that pass it stay and the cells around it
pack tighter. The global routes of R1 show why: of the 2,856 nets with a
horizontal stretch in the strip, 1,013 stay inside it and 774 never
reach north of it. These run along the strip between the corridors, the
bank channels and the cells in the strip. Most of the rest join a corridor
to the region north of the index row.

3 Decision
==========

No placement setting was changed. The traffic is set by where the
corridors open, not by where cells stand.
