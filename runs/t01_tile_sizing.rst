T01: tile sizing trial
======================

The tile was synthesized at the slow corner for 3, 4 and 5 candidates per tile
(``make synth-tile-cands``), each from a copy of the size header in the build
folder, with the technology LEF for wire estimates.

===== ====== ========= ============ ==========================================
CANDS cells  registers area (um2)   sector table
===== ====== ========= ============ ==========================================
3     13,625 1,569     189,454      7 macros: 12 x 36 = 432 bits of 448
4     18,265 1,804     240,691      9 macros: 576 bits, no spare bit
5     22,997 2,023     293,982      12 macros: 720 bits of 768
===== ====== ========= ============ ==========================================

The planned tile is 17,000 cells. Four candidates come nearest (7% over), and
their nine macros fit the planned arrangement of four macros at each end and one
shared in the middle. Three candidates would leave the tile 20% under its size
and need a seven-macro arrangement that the outline has no place for; five
would need twelve macros, three more than the ends hold. ``CANDS`` stays 4.

Before the LEF was read, synthesis fell back to the library's wire-load model and
the five-candidate tile missed 8.51 ns by 6.3 ns, so every later synthesis reads
the technology LEF.
