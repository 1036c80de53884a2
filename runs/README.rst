..
   ===========================================================================
   runs/README.rst
   Table of the flow runs
   ===========================================================================

=====================
GFR chip: flow runs
=====================

1. Runs
=======

Each run that decided something is listed in the following table, with its
record. Slack is at the slow corner (1.08 V, 125 C) with 5 % OCV. Runs 1 to 3
give the placement estimate with ideal core and receive clocks, runs 4 and 5
the estimate of the stage named, and runs 6 to 8 the whole sign-off run on
extracted parasitics (run 8 without a DRC verdict, as two decks had not finished). Run 9 is
``make signoff`` in one piece from a clean checkout. Hold is the worst over slow and fast. DRC is the
detailed router's count; the kit's decks are reported by sign-off.

===  ==========  ==============  ===================  ========  =======  =========  ========  =====  ============  ===============
No.  Commit      Stage reached   WNS (ns)             TNS (ns)  Hold     Overflow   DRC       Cells  Area (um2)    Record
===  ==========  ==============  ===================  ========  =======  =========  ========  =====  ============  ===============
1    2461402     placement       -49.74               -48,028   --       --         --        41699  2,342,250     trial_placement
2    2461402+    placement       -4.65                -104      --       --         --        40941  2,337,244     trial_placement
3    326d2cb     placement       -1.78 (tx pins),     -26.5     --       --         --        41098  2,337,208     trial_placement
                                 +0.03 (core_clk)
4    aa5a283     clock tree      -1.41 (rx_ready)     -1.9      -0.91    --         --        42586  2,397,731     first_layout
5    0d24c35     global route    -3.43 (slews)        -22.6     -0.37    0          --        --     2,418,647     first_layout
6    81e9d65+    sign-off        -3.98 (tap array)    -90.4     -0.15    0          0         --     --            first_layout
7    d0abcac     sign-off        -3.73 (tap array),   -93.8     -0.17    0          0         --     2,446,913     first_layout
                                 -0.38 (rx_ready)
8    85e681a     sign-off        -1.04 (receive       -7.1      -0.079   0          0         41568  2,409,869     placement,
                                 FIFO read),                                                                       routed_repair
                                 -0.37 (rx_ready)
9    48fec38     sign-off        -8.06 (receive       -119.4    -0.157   0          0         43726  --            clock_tree
                                 FIFO read behind
                                 shift hold cells),
                                 -0.071 (rx_ready)
10   b35dc5c     repair (trial)  -1.08 (tap array)    -29.3     -0.827   0          0         --     --            clock_tree
11   ff21878     repair (trial)  -1.28 (tap array)    -32.2     -0.862   0          0         --     --            clock_tree
12   ff21878     repair (trial)  -0.446 (tap array)   -3.35     -0.166   0          0         --     --            clock_tree
13   ff21878+    repair, first   -0.131 (repair's     -0.54     --       --         --        --     --            clock_tree
                 session         own figure)
14   d903b0b     sign-off        -0.308 (weight       -2.25     +0.044   0          0         42558  2,419,549     closing_run14
                                 SRAM read),
                                 -0.071 (rx_ready)
15   5f89c8f-    repair (trial)  +0.062 (core_clk),   0         +0.096   0          0         --     --            closing_run16
                                 -0.071 (rx_ready)
16   5f89c8f     sign-off        -0.117 (tap array),  -0.143    -0.157   0          0         43174  2,427,669     closing_run16
                                 -0.071 (rx_ready)              (shift)
17   5f89c8f+    repair (trial)  +0.104 (core_clk),   0         -0.214   0          0         --     --            closing_run16
                                 -0.071 (rx_ready)              (shift)
18   33dc8aa     repair (trial)  +0.104 (core_clk),   0         +0.066   0          0         --     --            closing_run16
                                 -0.071 (rx_ready)
19   83ff646     sign-off        -0.413 (receive      -2.689    +0.081   0          0         42891  2,424,027     closing_run23
                                 link words),
                                 -0.071 (rx_ready)
20   7d63b26     repair (trial)  +0.078 (core_clk),   0         +0.080   0          0         --     --            closing_run23
                                 -0.071 (rx_ready)
21   7d63b26     sign-off        +0.066 (core_clk),   0         +0.080   0          0         42932  2,425,143     closing_run23
                                 -0.071 (rx_ready)
22   60530f6     repair (trial)  +0.093 (core_clk),   0         +0.080   0          0         --     --            closing_run23
                                 -0.071 (rx_ready)
23   60530f6     sign-off        +0.138 (core_clk),   0         +0.090   0          0         42847  2,423,998     closing_run23
                                 -0.071 (rx_ready)
24   88df2c4     sign-off        +0.061 (core_clk),   0         +0.080   0          0         41939  2,405,096     closing_run27
                                 -0.135 (rx_ready)
27   7095a68     sign-off        +0.071 (core_clk),   0         +0.090   0          0         42035  2,407,102     closing_run27
                                 -0.075 (rx_ready)
28   c4ea278     sign-off        +0.061 (core_clk),   0         +0.056   0          2 shorts  41818  2,403,772     closing_run28
                                 -0.075 (rx_ready)
29   6f01c13     sign-off        +0.061 (core_clk),   0         +0.082   0          0         41986  2,406,795     closing_run29
                                 -0.075 (rx_ready)
30   9657e1a     sign-off        +0.070 (core_clk),   0         +0.089   0          0         42131  2,407,788     closing_run29
                                 -0.075 (rx_ready)
31   a02b38c     global route    --                   --        --       --         --        --     --            repeatability
                 (stopped,
                 GRT-0183)
32   65d2fb7     sign-off        +0.142 (core_clk),   0         +0.083   0          0         41866  2,404,758     release_1_1
                                 -0.072 (rx_ready)
33   65d2fb7     sign-off        +0.142 (core_clk),   0         +0.083   0          0         41866  2,404,758     release_1_1
                                 -0.072 (rx_ready)
34   a86d0cd     sign-off        +0.050 (core_clk),   0         +0.038   0          0         42122  2,408,318     release_1_1
                                 -0.072 (rx_ready)
35a  c9f38d8     ECO sign-off    +0.142 (core_clk),   0         +0.083   --         0         41880  2,404,921     eco1
                                 -0.072 (rx_ready)
35b  c9f38d8+    ECO, part       -0.072 (rx_ready)    --        --       --         --        --     --            eco1
35c  1a427f0     ECO, part       -0.072 (rx_ready)    --        --       --         --        --     --            eco1
36   c9f38d8     ECO layout      --                   --        --       --         --        --     --            eco1
37   4e07e76     ECO sign-off    +0.142 (core_clk),   0         +0.083   --         0         41881  2,404,927     eco1
                                 -0.072 (rx_ready)
38   5f57aa9+    ECO layout      --                   --        --       --         --        41881  --            spares
                 (rebuild)
39a  699cf11     spares          -0.072 (rx_ready)    --        --       --         0         --     --            spares
                 sign-off, part
39b  01ff160     spares, part    --                   --        --       --         0         --     --            spares
39c  01ff160+    spares, part    --                   --        --       --         0         --     --            spares
39d  eb7d247     spares, part    --                   --        --       --         0         --     --            spares
39e  d9c91da     spares layout   --                   --        --       --         0         --     --            spares
40   f2bcef7     spares          +0.127 (core_clk),   0         +0.082   --         0         42486  2,415,654     spares
                 sign-off        -0.072 (rx_ready)
41   --          extra DRC,      --                   --        --       --         --        --     --            spares
                 release 1.2
42   --          extra DRC,      --                   --        --       --         --        --     --            spares
                 release 1.3
43   37fb49a     releases 1.1    as run 40            --        --       --         0         --     --            eco2
                 to 1.3
44a  d0b576e     ECO 2 patch     --                   --        --       --         --        --     --            eco2
44b  22b3526     ECO 2 routed    -5.399 (rx_parser)   -73.1     -0.200   --         0         --     --            eco2
44d  2c29895     ECO 2 routed    -4.694 (rx_parser)   -23.4     -0.177   --         0         --     --            eco2
44e  ad4a4fb     ECO 2 routed    -1.768 (rx_parser)   -4.1      -0.082   --         0         --     --            eco2
44f  a5de630     ECO 2 routed    -1.409 (rx_parser)   -2.9      -0.081   --         0         --     --            eco2
45   a5de630     ECO 2           -1.409 (rx_parser),  -2.8      -0.081   --         0         --     --            eco2
                 sign-off        -0.072 (rx_ready)
46   b79423f     global route    -0.912 (rx_ready)    0         -0.734   0          --        --     --            release_2_0
47   f77dfd2     clock tree      --                   --        --       --         --        --     --            release_2_0
48   dc1386a     chip sign-off   +0.050 (core_clk),   0         +0.058   0          0         42966  2,417,072     release_2_0
                                 -0.074 (rx_ready)
48   fb23e64     spares          +0.050 (core_clk),   0         +0.058   --         0         43568  2,427,741     release_2_0
                 sign-off        -0.074 (rx_ready)
49   c3d6515     repair passes   -0.045 (rx_ready)    0         0        0          0         --     --            release_2_1
49   3e12a29     chip sign-off   +0.059 (core_clk),   0         +0.052   0          0         42856  2,414,840     release_2_1
                                 -0.045 (rx_ready)
49   7d7e6bf     spares          +0.060 (core_clk),   0         +0.052   --         0         43431  2,424,633     release_2_1
                 sign-off        -0.045 (rx_ready)
50   746e631     clock trim      -0.045 (rx_ready)    -0.045    0        0          0         --     --            release_2_2
51   02c795a     chip sign-off   +0.059 (core_clk),   0         +0.052   0          0         42856  2,414,840     release_2_2
                                 -0.045 (rx_ready)
51   02c795a     spares          +0.060 (core_clk),   0         +0.052   --         0         43431  2,424,633     release_2_2
                 sign-off        -0.045 (rx_ready)
===  ==========  ==============  ===================  ========  =======  =========  ========  =====  ============  ===============

Runs 50 and 51 are release 2.2, release 2.1 with the core ring's TopMetal2
loops 5 um apart for rule TM2.bR (runs/release_2_2.rst): run 50 with 5 um
on both ring layers, from an empty build folder to the clock trim stage,
whose tree came out 0.450 ns apart at fast, and run 51, the release, with
5 um on TopMetal2 only, which repeated run 49's figures at every stage.
Run 50's row is the trim stage's own reports.

Run 49 is release 2.1, the whole flow from the RTL with the repair of tx_sol
at a reset (runs/release_2_1.rst): its first row is the repair passes'
own reports (flow constraints, slow, one mode a session), its second the
chip's sign-off after the clock trim stage, whose versions were tried on
the repaired database of this run and of run 48, and its third the spares'
sign-off.

Runs 46 to 48 are release 2.0, the whole flow from the RTL with both late
changes (runs/release_2_0.rst): run 46 from an empty build folder, stopped
in its first repair pass after routing with the die grown to 1,862 um and
a hold miss at global route that its repair left, run 47 a trial of the
clock gate move on run 46's placement, stopped at global route, and run 48
the release run, with its chip's sign-off on the first row and the spares'
on the second. Run 46's hold figure is the global route's repair at fast.

Runs 43 to 45 are functional ECO 2 on release 1.3's database
(runs/eco2.rst): run 43 the rebuild of releases 1.1 to 1.3 from an empty
build folder, identical to the byte to run 40's, the attempts 44a to 44f of
the ECO stage on it (44c stopped in its repair session and is not listed),
timed by the stage's own reports, one mode and corner a session, and run
45 sign-off's whole run and the own checks on 44f's database. Hold is the
worst over slow and fast.

Runs 38 to 42 are the spare cells on release 1.2's database
(runs/spares.rst): run 38 the rebuild of releases 1.1 and 1.2 in the
working tree from an empty build folder, trials 39a to 39e of the spare
stage on run 38's database (39a with a sign-off run stopped before DRC and
LVS, 39b to 39d judged by ``signoff run --only``, 39e by the fill check), run 40 ``make signoff``
of f2bcef7, release 1.3, and runs 41 and 42 sign-off's drc check with the
kit's extra rules on the GDS of release 1.2 and 1.3. Their figures are of
the spares' database. Runs 35 to 37 are functional ECO 1 on release 1.1's final database
(runs/eco1.rst): trials 35a to 35c of the ECO stage on run 32's database in
the working tree (35b with the fanout-aware patch, whose equivalence check
failed; 35b and 35c judged by ``signoff run --only``), run 36 ``make
signoff`` of c9f38d8, which rebuilt release 1.1 and stopped at the ECO's
layout step, and run 37 ``make signoff`` of 4e07e76, release 1.2. Their
figures are of the ECO's database; the ECO has no global route of its own,
so overflow is left out. Runs 31 to 34 come from a repeatable flow (runs/repeatability.rst). Run 31
is two builds of a02b38c from clean checkouts, identical up to global
route, where both stopped on the same router fault. Runs 32 and 33 are two
builds of 65d2fb7 from clean checkouts, side by side, identical at every
stage and in every sign-off figure; run 32 is release 1.1. Run 34 is
a86d0cd, the same flow without the clock change of 65d2fb7, built beside
them. Runs 10 to 13 are trials on databases of earlier runs (run 10 and 11 from
run 9's clock stage and repair, run 12 from run 9's placement, run 13 from
run 12's routed database with an uncommitted balance target), timed by
``signoff run --only`` or by the repair's own reports. Runs 14, 16, 19, 21, 23, 24, 27 to 30 and 32 to 34 are ``make
signoff`` in one piece from a clean checkout; run 23 is release 1.0. Run 28's DRC
figure is sign-off's routing check: the router's own count had also ended at 4
markers (runs/closing_run29.rst, section 1). Runs 25 and 26 were stopped before their repair had ended (runs/closing_run27.rst). Runs 15, 17, 18, 20 and 22 are trials of
the repair after routing on the routed databases of runs 14, 16 and 19 (run 15
with 5f89c8f's repair before its electrical lookup was corrected, run 17
with a third pass, run 18 the shift session on run 17's database, runs 20 and
22 the second and third pass on run 19's first-pass database), timed by ``signoff run --only``. TNS is of core_clk's register paths; rx_ready's -0.071 ns is apart. The hold figures of runs 16 and 17
are of the shift mode's scan input; the functional mode met hold. Runs 1, 2 and 6 used uncommitted edits on top of their commit, which are described in the record. Cells are the placed standard cells, including 9,798 buffers and inverters and
5,572 tie cells in run 3. Area is cells and macros, 54.5 % of the core.
