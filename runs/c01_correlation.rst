C01: the flow's post-route timing against sign-off's
=====================================================

Sign-off extracts the routed layout once with the kit's nominal rules and
the cut resistances of the technology LEF, and scales every capacitance by
1.12 for the slow corner and by 0.88 for the fast one. Up to Release 1.0 the
post-route repair extracted with the nominal rules at both corners, and with
the flow's wire settings, which give each cut a tenth of the LEF's
resistance. It read the kappa broadcast 0.41 ns better than sign-off (run
P03) and stopped short of it.

We now time the routed layout at each corner on the parasitics that sign-off
reads (``flow/scripts/signoff_parasitics.tcl``). The post-route repair
extracts with a run-time copy of the rules whose capacitance columns are
scaled by 1.12, and with the LEF's cut resistances. ``make correlation-top``
compares, on one routed layout, the router's timer on its own scaled
extraction with sign-off's endpoint slacks, one corner a session as sign-off
loads them.

Timer and extractor
-------------------

On the tile's final layout (run S02 layout, slow corner), with the same SPEF
file, the router's timer and the open timer agree within 1.2 ps
(+0.5254/+0.5266 ns on the router's extraction, +0.6235/+0.6245 ns on
sign-off's). The difference is in the extraction. Per net, the router's
extraction gives the 200 largest nets the same total capacitance and
resistance as sign-off's (median ratios 0.999 and 0.997), but small nets
2.6 % more capacitance, and it distributes the RC of a net differently, so
logic paths read slower. Its older extraction versions come nearer on total
capacitance (1.011) but still read the tile's worst path 63 ps worse.

At the top the comparison read as follows, on layout A of run R01 (S02's
placement with the first correlated repair) and on the layout of record
(run S03, the same placement with the repair of this record):

============================================ =========================== ===========================
compared figures, flow minus sign-off        layout A                    layout of record (S03)
============================================ =========================== ===========================
setup, 50 worst endpoints, slow              -205 to +7 ps, mean -116    -181 to -61 ps, mean -114
hold, 50 worst endpoints, fast               -12 to +12 ps, mean +0.5    -17 to +17 ps, mean +2.2
slew, 20 macro inputs nearest limit, slow    up to +18 ps, mean +2.9     up to +13 ps, mean +1.7
slew, 20 macro inputs nearest limit, fast    up to +13 ps, mean +1.9     up to +9 ps, mean -0.7
============================================ =========================== ===========================

The full tables, with every endpoint and pin and the broadcast bundles at
each tile, are written by ``make correlation-top`` to
``build/layout_checks/correlation/table.rst``.

A single capacitance factor does not remove the setup residual. Scaling the
router's slow extraction by 1.07 in place of 1.12 centres it (mean -4.7 ps)
but reads one path 115 ps optimistic; 1.04 and 1.00 read 61 and 148 ps
optimistic on average. We keep sign-off's own factor, so that the flow reads
setup pessimistic and never more than 7 ps optimistic.

A second residual came from the constraints. Port budgets count from a
register that the constraints choose by its clock arrival. Read before the
parasitics, they chose another register than sign-off does, and the flow read
hold at the symbol store's estimate inputs 94 ps better (layout B of run
R01). Read after the parasitics, as sign-off reads them, the hold residual
fell to 21 ps on that layout. The post-route repair now reads the
constraints again once the routed clock wires are extracted.

Margins
-------

The repair's margins follow from these residuals, not from the worst path:
setup 0.01 ns (the flow is at most 7 ps optimistic), hold 0.03 ns (at most
21 ps either way), and slew and load 20 % of each limit. ``make
correlation-top`` fails where a compared figure reads more optimistic than
these margins cover. It was seen to fail on a copy of the flow's slow report
read 0.3 ns better (``make correlation-top-bad``), and on layout B before the
constraint fix (3 hold endpoints, +94 ps).

Not reached: a setup residual within 30 ps. The router's extraction is not
sign-off's, and no factor or version of it brings every path within 30 ps.
The remaining residual is on the safe side, so it costs some repair effort
but no sign-off miss.

Since Release 2.0
-----------------

Run S09's layout broke the margin at one tile-to-top end (31 ps against 30).
Run record C02 traces it to the router's extraction of the top's clock
trunks, which the tiles' models do not share. The check now compares every
endpoint at both corners, and the repair keeps 0.10 ns of setup and 0.07 ns
of hold, set from those residuals.
