Q01: global-route overflow of the top
=====================================

Layout P02 was routed in detail with 10,326 tracks of global-route overflow
(5.1% of the die) at the south-west channel mouth and over the west macro rows,
while the east end, its mirror image, was clean. These trials judge each
change at global route (``make grt-top``, eight threads, from the RTL of the
commit named in each row), from the router's congestion report drawn with
``scripts/congestion_map.py`` and from the nets in the overflowing gcells,
each traced back through repair buffers to the register or port that drives it.

===== ======== ================================================== ======== ====== ====== =====
trial commit   change                                             overflow west   middle east
===== ======== ================================================== ======== ====== ====== =====
Q1    16117c4  copy per macro group, reset register per tile,     31,965   17,418 4,855  9,692
               ring nodes held beside their pins, spare gates
Q2    16117c4  as Q1, ring nodes left to the placer               10,950   5,082  3,601  2,267
Q3    3c1ab0a  copy per macro row, held beside its capture strips 13,415   9,017  3,996  402
Q4    0671609  tile's bundle and shared quarter at the mouth      7,238    2,593  3,482  1,163
Q5    0671609  as Q4, symbol store held in the logic band and     59,531   4,612  47,926 6,993
               above the buffers, side merges' cells in a band
               across the middle of each side gap
Q6    0671609  as Q4, side merges' band alone                     14,535   3,238  9,367  1,930
Q7    0671609  as Q4, symbol store's region alone                 65,935   --     --     --
Q8    0671609  as Q4, side gaps held to 50% of cells              --       --     --     --
Q9    b6aa8be  as Q4, end macros' address registers beside their  13,146   7,952  2,511  2,683
               macros, repeaters every 800 um before global route
===== ======== ================================================== ======== ====== ====== =====

Overflow is in tracks, summed over the gcells of each third of the die (west
end, middle with both side gaps, east end). Q2 ran on 16117c4 with the ring
nodes' guide taken out, as committed in 3c1ab0a.

Q1. Holding the three ring nodes in the west end of the north channel made
the ring's own byte short, but every field that the nodes exchange with the
middle (the 64-bit write and read words, the weight shadows, the status) then
ran through the north channel and over the west rows. Ring-node nets were the
largest named group in the overflowing gcells there, so the nodes were left
to the placer again (Q2), which puts them in the middle's logic band.

Q2. Over the west rows the overflow is vertical, on TopMetal1, the only
upright layer above the macros. Of the 241 nets in those gcells, 67 came from
the write-word copies: the two rows of an end face opposite channels, so a
copy for the whole end fed one row across the other. The kappa pipeline (50
nets) and the broadcast registers followed.

Q3. With one copy per row, placed beside its row's capture strips, the east
end fell to 402 tracks. The west end rose, and the placed layout showed why:
718 of the kappa pipeline's 808 registers stood west of the middle, strung
along the west channels toward the tiles' symbol-bundle pins in the middle of
each tile's south edge. The tile's pins were moved (bundle and shared
quarter at the end next to the channel mouth), and the tile was laid out
again.

Q4. The west end fell to 2,593 tracks. The rest is in the two side gaps
(vertical, Metal2, Metal4 and TopMetal1), where the side merges' minima run,
and in the south channels next to their mouths. In the west side gap the
symbol store's stream lists (390 of 1,299 net entries) sat beside the symbol
buffers, and the side merges' registers were spread over the whole height of
the gap, so that both tiles' minima crossed most of it.

Q5 to Q8 each took one of these two causes on. Holding the symbol store's
stream lists in the logic band and above the buffers (Q5, and alone in Q7)
sent their wires to the symbol buffers' pins and the estimate pins over the
buffers, and the middle overflowed everywhere (Q7 was stopped after the
router's first pass, at the figure shown). Gathering each side merge's cells
in a 240 um band across the middle of its gap (Q6) doubled the middle's
overflow: the minima still crossed the gap, now crowded above and below the
band. A partial blockage of 50% over each side gap (Q8) left detailed
placement 32,281 sites short, so it never reached global route.

Q4 is the best layout of these trials, with 7,238 tracks of overflow (3.5%
of the gcells), vertical on Metal2, Metal4 and TopMetal1. The rest sits in
the two side gaps, where each side merge's 384-bit minima from two tiles and
the logic that feeds the middle cross a 242 um gap, and in the south channels
beside their mouths. Three further attempts made it worse, so Q4 was taken on
to detailed routing with this overflow, against the rule of routing only
with none. It is listed in signoff/pending as an open item with this figure.

The congestion picture of Q4 is doc/images/sdm_top_congestion.png, made by
``scripts/congestion_map.py`` from the router's report of that trial.

Q9 came after the sign-off of P03, which missed setup on the kappa broadcast
and slew on two address nets. Repeaters on every wire longer than 800 um
(1,647 buffers in 1,498 nets) eased the side gaps but crowded the south
channels beside their mouths, where the bundle and the address words enter,
and the overflow rose to 13,146 tracks. It was not routed, and its two
changes were not committed (the address registers came back in P04).
