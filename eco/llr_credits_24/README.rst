Credit depth 24 (Release 1.2)
=============================

These files run at Release 1.2's commit, 102af79, with that commit's
``mk/eco.mk``, ``mk/eco_checks.mk``, ``signoff/sdm_top_eco.toml`` and
``tools/eco_route.tcl``. The layout has not needed them since Release 1.3,
which carries the depth in the RTL, and neither the build nor CI reads them.

The decoder's input buffer is 24 words, so the top's credit depth ``LLR_CREDITS``
is 24 in Release 1.2: the credit counter starts at 24 after ``rst_n``, a credit
that would raise it above 24 is dropped and sets the sticky credit overflow bit,
the status word reads the true count, and a word is sent only while the count is
above zero. Throughput and latency are those of Release 1.1.

Release 1.1's base layers are frozen, so the change is made in metal alone, on
its routed top, with the spare gates that the top carries. The frozen design's
RTL, bench, flow and scripts stay as they are, and ``make signoff`` builds
Release 1.1 from them before it makes this change.

Files
-----

=================== ==================================================================
file                content
=================== ==================================================================
``rtl.patch``       the RTL: ``LLR_CREDITS`` = 24 in ``sdm_top`` and ``sdm_llr_buffer``
``bench.patch``     the bench: the tests of the new depth (interface specification,
                    section Credit link)
``eco.tcl``         the change on the routed database of Release 1.1
=================== ==================================================================

``make eco-src`` applies the patches in name order, with no fuzz, to a copy of
``rtl/``, ``tb/``, ``tests/`` and ``designs/`` in
``build/eco/llr_credits_24/src``; ``make eco-design`` writes the design
description that points sign-off at that copy, and ``make synth-eco``
synthesizes it as the base is synthesized (sign-off's ``files.synth``).
``make final-eco`` runs ``eco.tcl`` on the base's final database and then the
flow's final report and GDS merge as a variant of their own (``eco``), and
copies the DEF and GDS to ``build/eco/llr_credits_24``. Its sign-off
configuration is ``signoff/sdm_top_eco.toml``, with the limits of ``sdm_top``
and a frozen table that holds the base layers, pins, pin order, outline and
clock tree of Release 1.1.

The change in the netlist
-------------------------

In Release 1.1 the counter ``u_llr_buffer.credits[5:0]`` resets to 32. Its
flops reset to 0, so synthesis stores bit 5 inverted and bits 0 to 4 as they
are. A reset value of 24 (binary 011000) needs bits 3 and 4 stored inverted and
bit 5 stored as it is, which is also how synthesis stores the patched RTL. Each
of those three flops gets a spare gate wired as an inverter on its D input and
one on its Q output, so that every gate that read the count before still reads
the true count: the zero test ahead of the send, the increment and decrement,
and the status word. The scan data input that a flop fed stays on the flop's own
output, so the chains shift as before.

The one gate whose function changes is the compare with the limit, the nor2b
that tested ``credits == 32``. ``credits == 24`` is
``~credits[5] & credits[4] & credits[3] & (credits[2:0] == 0)``. A spare nor
of the stored bits 3 and 4 gives ``credits[4] & credits[3]``, a spare nand
takes it with the existing test of bits 2 to 0 at zero, and the nor2b then reads
that nand on its A input and ``~credits[5]`` on B_N.

The script finds the counter's flops, the zero test of bits 2 to 0 and the
compare by query and stops if the netlist is not the one described here. Each of
the eight roles takes the nearest free spare of a kind that can serve it, with
a handicap for gates slower than an inverter. Every net whose pins changed loses
its wire and is routed again; no cell is added, removed, moved or resized, and
the script stops if one is. It writes what it did, and setup and hold before and
after, to ``reports/.../eco/6_eco.rpt`` in the top's flow folder. Run record
E01 gives the result.
