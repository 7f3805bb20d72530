O01: the nets through the top's global-route overflow
======================================================

The top's global route leaves 7,017 tracks of overflow in the router's own
count (7,238 summed over the overflowing gcell edges of its congestion
report), in the two side gaps and the south channel mouths. The bus record
shows the sector word and the minima taking at most 15 % of a layer at the
mouths, so the overflow is mostly other nets. ``make overflow-groups-top``
reads the congestion report and the final DEF, follows each net through its
buffers to a named register, port or tile pin, and counts the nets that
cross the overflowing edges by group and by region. This record is of the
layout of runs S02 and R01 (the same global route, which repeats exactly).

Overflow tracks, split over the nets that cross each edge:

=======================  =========  ==========  =========  ==========  ====
group                    west gap   west mouth  east gap   east mouth  die
=======================  =========  ==========  =========  ==========  ====
tiles' minima (other)    1,310      26          454        154         2,269
table address and words  85         185         13         178         1,445
broadcast bundle         239        152         39         51          954
ring                     108        43          4          44          684
scan chains              54         19          4          12          556
symbol store             328        0           0          0           449
LLR buffer and format    0          0           148        40          397
clock nets               50         6           8          9           251
scan enable              30         4           8          2           119
reset trees              11         1           0          0           47
=======================  =========  ==========  =========  ==========  ====

Sums per region: west gap 2,216, west mouth 439, east gap 690, east mouth 493,
die 7,238 tracks. In the group "other", 1,027 nets come from the tiles'
``min_metric`` outputs, 29.6 % of all crossings of the die.

Diagnosis
---------

The side gaps are the only way between the north and south halves of each
end below Metal5, and the west minima bus crosses its gap from north to
south to meet at ``u_merge_west``. The gaps also carry the symbol store's and
the LLR buffer's macro pins. The mouths carry the capture words of the end
macros (``u_sector_table.g_capture[*].word``), kappa's divider pipeline, which
the placer spread across the west mouth, and the ring's table write words on
their way to the write copies. Scan, scan enable, resets and clocks together
take about 13 % of the overflow, so reordering chains or steering the trees
would gain little.

Attempt
-------

The minima buses were held to Metal5 and above before global routing, where
the gaps have free tracks (run R01, layout E). The global route's overflow
fell from 7,017 to 5,339 tracks, but detailed routing stalled at 50,797
violations on Metal5 and TopMetal1, which carry the macro grid's straps, and
the layout was dropped. The overflow stays listed in ``signoff/pending``.
Detailed routing of the layout of record starts with it and closes with no
violation.

Not tried: moving the capture words or kappa's pipeline out of the mouths,
which needs placement regions in the middle band, and a narrower result bus
from the tiles, which is an RTL change.
