Runs
====

Every run that decided something, newest last. Figures are at the slow corner
(setup) and the fast corner (hold) unless a record says otherwise; a dash is a
figure the run did not reach.

===== ======== ============== ========= ========= ========== ========= ===== ============ ===============
run   level    stage reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC   area (um2)   record
===== ======== ============== ========= ========= ========== ========= ===== ============ ===============
T01   sdm_tile synthesis      --        --        --         --        --    240,691      t01_tile_sizing
T02   sdm_tile placement      -0.63     --        --         --        --    278,835      t02_tile_place
T03   sdm_tile placement      0.00      0.00      +0.06      --        --    278,835      t02_tile_place
T04   sdm_tile sign-off       +0.811    0.00      +0.063     0         0     288,292      t04_tile_signoff
P01   sdm_top  global route   -2.89     -84.54    -0.77      9.2%      --    656,806      p01_top_floorplan
F01   both     function       --        --        --         --        --    --           f01_mutants
T05   sdm_tile sign-off       +0.989    0.00      +0.056     0         0     287,870      t05_tile_signoff_pass
P02   sdm_top  sign-off       +0.243    0.00      +0.067     5.1%      0     817,000      p02_top_route
Q1    sdm_top  global route   --        --        --         31,965    --    --           q01_top_congestion
Q2    sdm_top  global route   --        --        --         10,950    --    --           q01_top_congestion
Q3    sdm_top  global route   --        --        --         13,415    --    --           q01_top_congestion
Q4    sdm_top  global route   --        --        --         7,238     --    --           q01_top_congestion
Q5    sdm_top  global route   --        --        --         59,531    --    --           q01_top_congestion
Q6    sdm_top  global route   --        --        --         14,535    --    --           q01_top_congestion
Q7    sdm_top  global route   --        --        --         65,935    --    --           q01_top_congestion
Q8    sdm_top  global route   --        --        --         --        --    --           q01_top_congestion
Q9    sdm_top  global route   --        --        --         13,146    --    --           q01_top_congestion
P03   sdm_top  sign-off       -0.114    -0.224    +0.094     7,238     0     829,800      p03_top_route
P04   sdm_top  sign-off       -0.170    -0.170    +0.019     7,645     --    --           p04_top_margins
S01   sdm_tile sign-off       +0.624    0.00      +0.073     0         0     287,586      s02_clean_signoff
S02   sdm_tile sign-off       +0.624    0.00      +0.073     0         0     287,586      s02_clean_signoff
S02   sdm_top  sign-off       -0.114    -0.224    +0.094     7,238     0     829,800      s02_clean_signoff
C01   both     correlation    --        --        --         --        --    --           c01_correlation
A     sdm_top  sign-off       -0.035    --        +0.065     7,017     0     --           r01_route_repair
B     sdm_top  sign-off       -0.158    --        +0.088     7,910     0     --           r01_route_repair
C     sdm_top  sign-off       +0.041    0.00      +0.097     7,017     0     --           r01_route_repair
E     sdm_top  detailed route --        --        --         5,339     50797 --           r01_route_repair
O01   sdm_top  global route   --        --        --         7,238     --    --           o01_overflow_groups
S03   sdm_tile sign-off       +0.624    0.00      +0.073     0         0     287,586      s03_release
S03   sdm_top  sign-off       +0.109    0.00      +0.088     7,017     0     831,559      s03_release
E01   eco      sign-off       +0.108    0.00      +0.088     --        0     831,559      e01_credit_eco
S04   sdm_tile sign-off       +0.624    0.00      +0.073     0         0     287,586      s04_release
S04   sdm_top  sign-off       +0.109    0.00      +0.088     7,017     0     831,559      s04_release
S04   eco      sign-off       +0.108    0.00      +0.088     --        0     831,559      s04_release
B01   sdm_top  analysis       --        --        --         --        --    831,559      b01_area_power
O02   sdm_top  global route   --        --        --         54        --    --           o02_floorplan_r13
S05   sdm_tile sign-off       +0.208    0.00      +0.058     0         0     286,866      s05_release
S05   sdm_top  sign-off       +0.345    0.00      +0.073     54        0     843,997      s05_release
BL1   sdm_tile sign-off       +0.208    0.00      +0.058     0         0     286,866      bl1_window_baseline
BL1   sdm_top  sign-off       +0.345    0.00      +0.073     54        0     843,997      bl1_window_baseline
W01   both     analysis       --        --        --         --        --    --           w01_register_activity
S06   sdm_tile sign-off       +0.208    0.00      +0.058     0         0     286,866      s07_release
S06   sdm_top  sign-off       +0.159    0.00      +0.052     18        0     813,836      s07_release
H1    sdm_top  detailed route -0.020    -0.03     +0.047     18        --    810,266      s07_release
H2    sdm_top  detailed route -0.020    -0.03     +0.034     18        --    796,309      s07_release
H3    sdm_top  detailed route +0.035    0.00      +0.034     18        --    796,393      s07_release
I     sdm_top  detailed route +0.054    0.00      +0.032     16        --    808,780      s07_release
J     sdm_top  detailed route +0.067    0.00      +0.031     37        --    806,417      s07_release
K     sdm_top  detailed route +0.087    0.00      +0.032     81        --    801,061      s07_release
L     sdm_top  detailed route +0.033    0.00      +0.032     29        --    795,903      s07_release
M     sdm_top  detailed route +0.038    0.00      +0.031     42        --    803,745      s07_release
S07   sdm_tile sign-off       +0.208    0.00      +0.058     0         0     286,866      s07_release
S07   sdm_top  sign-off       +0.148    0.00      +0.036     18        0     796,393      s07_release
A01a  sdm_top  detailed route +0.148    --        +0.003     34        --    782,710      a01_area_route
G7    sdm_top  global route   --        --        --         0         --    --           a01_area_route
A01b  sdm_top  detailed route +0.080    --        +0.027     0         0     782,830      a01_area_route
S08   sdm_tile sign-off       +0.208    0.00      +0.058     0         0     286,866      s08_release
S08   sdm_top  sign-off       +0.080    0.00      +0.027     0         0     782,827      s08_release
B20   sdm_tile sign-off       -0.302    -2.429    +0.058     0         --    286,866      b20_baseline
B20   sdm_top  sign-off       -0.430    -39.22    +0.027     0         --    782,827      b20_baseline
K2    sdm_top  sign-off       +0.176    0.00      +0.011     6         --    789,490      s09_release
K3    sdm_top  sign-off       +0.137    0.00      +0.049     1         0     787,392      s09_release
K4    sdm_top  global route   --        --        --         4         --    --           s09_release
K5    sdm_top  global route   --        --        --         10        --    --           s09_release
K6    sdm_top  global route   --        --        --         6         --    --           s09_release
K7    sdm_top  global route   --        --        --         2         --    --           s09_release
K8    sdm_top  global route   --        --        --         1         --    --           s09_release
K10   sdm_top  global route   --        --        --         2         --    --           s09_release
K11   sdm_top  global route   --        --        --         5         --    --           s09_release
K12   sdm_top  global route   --        --        --         1         --    --           s09_release
K13   sdm_top  global route   --        --        --         6         --    --           s09_release
K14   sdm_top  global route   --        --        --         0         --    --           s09_release
K15   sdm_top  global route   --        --        --         3         --    --           s09_release
S09   sdm_tile sign-off       +0.240    0.00      +0.080     0         0     291,730      s09_release
S09   sdm_top  sign-off       +0.057    0.00      +0.034     0         0     790,133      s09_release
M01   both     function       --        --        --         --        --    --           m01_bench_mend
C02   sdm_top  analysis       --        --        --         --        --    --           c02_correlation_tree
T1    sdm_top  sign-off       +0.010    0.00      +0.045     0         --    790,748      c02_correlation_tree
T3    sdm_top  sign-off       +0.228    0.00      +0.032     0         --    791,623      c02_correlation_tree
T4    sdm_top  sign-off       +0.313    0.00      +0.051     0         --    794,669      c02_correlation_tree
T5    sdm_top  sign-off       +0.253    0.00      +0.048     0         --    792,434      c02_correlation_tree
T7    sdm_top  sign-off       +0.241    0.00      +0.040     0         --    791,640      c02_correlation_tree
S10   sdm_tile sign-off       +0.240    0.00      +0.080     0         0     291,730      s10_signoff
S10   sdm_top  sign-off       +0.253    0.00      +0.048     0         0     792,434      s10_signoff
M02   both     function       --        --        --         --        --    --           m02_random_status
N01   sdm_top  function       --        --        --         --        --    --           n01_ring_collect
S11   sdm_tile sign-off       +0.240    0.00      +0.080     0         0     291,730      s12_release
S11   sdm_top  sign-off       +0.416    0.00      +0.058     0         0     817,944      s12_release
W02   sdm_top  analysis       --        --        --         --        --    --           s12_release
E02   sdm_top  sign-off       +0.241    0.00      +0.048     0         --    --           s12_release
S12   sdm_tile sign-off       +0.240    0.00      +0.080     0         0     291,730      s12_release
S12   sdm_top  sign-off       +0.241    0.00      +0.048     0         0     793,085      s12_release
X01   sdm_top  analysis       --        --        --         0         --    793,085      a02_antennas
D1    sdm_top  sign-off       +0.199    0.00      +0.054     0         --    801,680      a02_antennas
D2    sdm_top  detailed route --        --        --         --        --    --           a02_antennas
D3    sdm_top  sign-off       +0.266    0.00      +0.057     --        --    801,560      a02_antennas
D4    sdm_top  sign-off       +0.211    0.00      +0.063     1         --    806,340      a02_antennas
S13   sdm_tile sign-off       +0.240    0.00      +0.080     0         0     291,730      a02_antennas
S13   sdm_top  sign-off       --        --        --         1         0     809,660      a02_antennas
D5    sdm_top  detailed route --        --        --         0         0     --           a02_antennas
D6    sdm_top  sign-off       +0.175    0.00      +0.062     0         0     807,320      a02_antennas
D7    sdm_top  sign-off       +0.247    0.00      +0.057     0         0     808,770      a02_antennas
S14   sdm_tile sign-off       +0.240    0.00      +0.080     0         0     291,730      s14_release
S14   sdm_top  sign-off       +0.247    0.00      +0.057     0         0     808,771      s14_release
===== ======== ============== ========= ========= ========== ========= ===== ============ ===============

Area is the standard-cell area of the level's own logic (macros and tiles
excluded). Overflow is the global router's, as a share of the die for P01 and
P02 and in tracks for the Q trials and later; Q8 stopped in detailed placement.
A, B, C and E are layouts of run R01, judged by sign-off's slack and
electrical checks only; E stopped in detailed routing with 50,797 violations.
``eco`` is ``sdm_top_eco``, the top of Release 1.2: Release 1.1's routed top
with the credit-depth change in metal, which has no global route of its own
(its 24 nets are routed incrementally); E01 failed only sign-off's record
check, before the configuration had a row in runs/signoff.csv.
H1 to M are trial layouts of Release 1.4's top (run record S07), judged at the
flow's own readings after the post-route repair (setup at the slow corner,
hold at the fast one, each on sign-off's parasitics as the flow scales them);
H3 is the layout of S07.
A01a and A01b are trials A and B of run record A01, judged by sign-off's
placement, slack, electrical and corners checks; G7 is the one of A01's nine
global routes on trial A's clock tree that the flow took. S08 was made twice
on this machine, on commits 39bf462 and 96a4167, with the same layout and
figures (run record S08).

B20 is Release 1.4's layouts of run S08 timed at 8.0 ns, the 125 MHz
grade's period, by sign-off's placement, slack, clocks and power checks;
all rows above it are at 8.51 ns.

K2 to K15 are trial layouts of Release 2.0's top at 8.0 ns (run record
S09), judged at global route and, for K2 and K3, by sign-off's placement,
slack, electrical and clocks checks; K1 and K9 were not kept. S09 is the
layout of K14.

T1 to T7 repeat S09's top from the post-route repair with other repair
settings (run record C02), judged by sign-off's placement, slack,
electrical, clocks and power checks; T5 is what the flow now builds. M01 ran
sign-off's bench, coverage, mutant and gate-level checks on S09's build with
the mended testbench. S10 is the whole sign-off of T5's flow from a clean
checkout, which rebuilt T5's layout; it is no release. M02 ran the random
test's sweeps and sign-off's function checks with the mended testbench on
S10's build.

N01 is the ring nodes' collect fix and its check (``make ring-collect``),
with sign-off's function checks on the mended RTL. S11 is the whole sign-off
of a fresh layout of the mended RTL from a clean checkout; its top failed the
clock and goal checks. W02 is S10's flow built again on this machine and
read by sign-off's power check on the renewed testbench. E02 is the ECO of
the netlist of record onto W02's routed top, judged by sign-off's layout and
timing checks. S12 is the whole sign-off of the ECO flow from a clean
checkout, Release 2.1.

X01 is Release 2.1's commit built again and its GDS read by the strict
antenna check. D1 to D7 are trial layouts of the top with the antenna diodes,
from global routing on (D7 after the post-route repair alone), each judged by
some of sign-off's checks, D3, D4 and D6 also by the strict antenna check.
S13 is the whole sign-off of D4's flow with the merged list from a clean
checkout; its top failed the port skew and area goal, and two own checks.
S14 is the whole sign-off of D7's flow from a clean checkout, Release 2.2.
