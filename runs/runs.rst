Runs
====

Every run below went from the synthesized netlist through the flow in ``flow/`` on 8 threads.
Setup and hold are the flow's own figures at the end of the run (SS setup, FF hold, extracted
wires) unless the run was signed off, where the sign-off figures are given. Overflow is what
global routing left over the adjusted capacity, DRC what the router reported, area the cell
area without macros.

===  =========  =======  ============  ===================  ==============  ==================  ========================  =========  ===============
run  instances  RTL      stage         WNS (ps)             TNS             hold ps             overflow                  DRC        cells um2
===  =========  =======  ============  ===================  ==============  ==================  ========================  =========  ===============
1    4          03672c0  placement     +14.8                0               -5 (1)              not routed                --         22,663 (2)
2    4          03672c0  clock tree    --                   --              --                  not routed                --         --
3    4          03672c0  GDS           +62.0                0               +9.4                53 edges, 1 track, free   0          23,906 (2)
4    4          ec11854  GDS, ECO      +53.9                0               +15.3               --                        0          23,906 (2)
5    3          ec11854  sign-off      +76.2                0               +9.6                49 edges, 1 track, free   48         19,593 (2)
6    3          ec11854  GDS           +80.8                0               --                  58 edges, 1 track, free   0          19,590 (2)
7    3          f54b790  sign-off      +86.9                0               +9.6                103 edges, 1 track, free  0          12,958
8    3          f54b790  sign-off      +80.6                0               +10.0               111 edges, 1 track, free  0          12,983
9    4          ea2a323  GDS           +42.4                0               --                  --                        0          --
10   4          ea2a323  GDS           +60.8                0               --                  --                        0          --
11   4          ea2a323  GDS           +62.2                0               --                  --                        0          --
12   4          ea2a323  GDS           +12.0                0               --                  --                        0          --
13   4          ea2a323  sign-off      +57.9                0               +2.3                45 edges, 1 track, free   0          15,835
14   3          f54b790  GDS           +47.3                0               --                  --                        0          --
15   4          f54b790  GDS           --                   --              --                  --                        0          --
16   3          f54b790  GDS           +84.4                0               --                  --                        0          --
17   3, 4       f54b790  GDS           --                   --              --                  --                        0          --
18   3, 4       f54b790  clock tree    --                   --              --                  not routed                --         --
19   4          f54b790  clock tree    --                   --              --                  not routed                --         --
20   3, 4       f54b790  GDS           +78.8                0               +7.4                --                        0          --
21   3          f54b790  sign-off      +67.4                0               +12.3               297 edges, free           0          11,971
21   4          f54b790  sign-off      +60.9                0               +11.8               100 edges, free           0          14,343
22   3          f54b790  sign-off      +65.2                0               +12.0               264 edges, free           0          12,041
23   3          f54b790  GDS, ECO      +52.3                0               +12.1               --                        0          --
24   4          f54b790  GDS           +40.2                0               +8.8                --                        0          --
25   3, 4       f54b790  GDS           +82.6                0               +10.3               --                        0          --
26   3          f54b790  sign-off      +68.5                0               +12.2               224 edges, free           0          12,047
26   4          f54b790  GDS, ECO      +39.3                0               +12.7               --                        0          --
27   4          f54b790  GDS, ECO      +40.5                0               +12.1               --                        0          --
28   4          f54b790  GDS, ECO      +55.0                0               +8.7                --                        0          --
29   4          f54b790  sign-off      +48.9                0               +8.2                71 edges, free            0          14,419
30   3          ef6a4ec  sign-off      +28.4                0               +12.2               308 edges, free           0          12,095
30   4          ef6a4ec  sign-off      +127.9               0               +7.1                73 edges, free            0          14,414
30   4          ef6a4ec  sign-off (3)  +17.4                0               +7.1                as above                  as above   as above
31   4          ef6a4ec  sign-off      +120.0               0               +10.6               73 edges, free            0          14,415
31   4          ef6a4ec  sign-off (3)  +9.5                 0               +10.6               as above                  as above   as above
32   4          9f1f3b8  fill (3)      -0.0                 0               +10                 --                        0          --
33   3          0144818  GDS           +60                  0               +10                 --                        0          --
33   4          0144818  GDS (3)       -0.0                 0               +10                 --                        0          --
34   3          a519856  slack check   +37.1                0               +12.4               --                        0          --
34   4          a519856  slack check   +119.0               0               +11.5               --                        0          --
34   4          a519856  slack (3)     +8.5                 0               +11.5               as above                  as above   as above
35   3          9af6c17  sign-off      +26.1                0               +12.1               258 edges, free           0          12,105
35   4          9af6c17  sign-off      +123.7               0               +12.6               127 edges, free           0          14,433
35   4          9af6c17  sign-off (3)  +13.2                0               +12.6               as above                  as above   as above
36   4          9af6c17  sign-off      +124.1               0               +12.7               125 edges, free           0          14,431
36   4          9af6c17  sign-off (3)  +13.6                0               +12.7               as above                  as above   as above
37   3          7e1e91e  sign-off      +19.0                0               +12.0               237 edges, free           0          12,144
37   4          7e1e91e  slack check   +105.8               0               +10.2               64 edges, free            0          --
37   4          7e1e91e  slack (3)     -4.7                 -13.4           +10.2               as above                  as above   as above
38   4          7e1e91e  sign-off      +117.1               0               +7.7                64 edges, free            0          14,430
38   4          7e1e91e  sign-off (3)  +6.6                 0               +7.7                as above                  as above   as above
===  =========  =======  ============  ===================  ==============  ==================  ========================  =========  ===============

(1) before the clock tree, on macro inputs only. (2) design area with the macros. (3) the same
layout at 800 ps, sign-off level ``fuling_frm_400g_fast``.

Records: runs 1 and 2 in "First placement at four instances" and "First clock tree", runs 3
and 4 in "Routed at four instances", runs 5 and 6 in "Three instances, first whole sign-off",
run 7 in "Signed-off layout at three instances", run 8 in "Core tree window at nominal
arrival", runs 9 to 13 in "Four-instance build", and the release runs, which repeat runs 8
and 13 from a clean clone, in "Release runs". Runs 9 to 12 give setup from the
project's SDC at SS on the flow's extracted parasitics, and run 12 ran on 4 threads. Commit
ea2a323 only adds the build defines to the top, and leaves the default netlist as it was.
Runs 14 to 22, release 1.1, are in "Clock gating". They run the gated netlists of the same
RTL, runs 14 to 20 on 4 to 6 threads. Run 20's figures are those of the default build in sign-off's
slack check. Run 21 of the default build failed its whole sign-off run on
the slew of the scan enable tree alone, and run 22 is its repeat with that tree rebuilt.
Runs 23 to 29, release 1.2, are in "Spare cells and the metal revision". They add the spares
and the planned scan enable tree to the same netlists, and run 25 gives the worse build's
figures. Runs 26 (default) and 29 (four instances) are the 1.2 base layouts, and their
figures are those of the base's whole release run. The metal revision on each final database
is in the same record.

Release 2.0 starts with "Run 11: the 1.25 GHz grade on the release 1.2 layout", which timed run
29's layout at 800 ps and made no layout of its own. "Run 12: the 2.0 layouts and the
configuration window" records the layouts of the retimed RTL before run 30, judged by
sign-off's timing groups alone, with the configuration box, the closure step and the hold
margin of the configuration inputs. Run 30 is the pair of 2.0 layouts after the last change to
the placement boxes, and its figures are those of the whole sign-off runs with ``--record`` at
commits 8f33ef0 and 20f806f, which "Run 13: whole sign-off of the three 2.0 levels" gives.
Run 31 is run 30's four-instance layout with the closure step's hold cells, in "Run 14: hold
cells on the four-instance layout (run 31)". Its setup, hold, area and wire figures come from
sign-off's slack, placement and routing checks with ``--record``, and the default build's
layout is the one of run 30. The release run of 2.0, in "Run 15: release run of 2.0", rebuilt
run 30 of the default build and run 31 from a clean clone and gave the same figures.

Release 2.1 starts with run 32, whose fill stage stopped for lack of an SLVT filler and went
through after the closure step's fix, and run 33, whose 16-unit payload queues took the
starting utilization over its target. Run 34 is the pair of layouts with 14-unit queues,
judged by sign-off's slack check alone, and run 35 the release layouts after the review of the
deskew rules, whose figures are those of the sign-off record at commit 10304cb. Run 36 is the
four-instance layout with a window buffer in its core tree, whose figures are those of the
release run of 2.1 at commit 4318896; that run gave run 35's figures again for the default
build. All five are in "Run 16: the 2.1 layouts (runs 32 to 36)". Runs 32 and 33 give the
flow's own figures.

Release 2.2 has runs 37 and 38, in "Run 17: the 2.2 layouts (runs 37 and 38)". Run 37 is the
pair of layouts of the 2.2 RTL. Its default layout is the release layout, and its
four-instance layout failed sign-off's slack check at 800 ps on four configuration response
bits behind hold cells, in a release run that was stopped there; its figures are those of
that run's timing reports. Run 38 is the four-instance layout with the closure step's setup
floor at 12 ps. The figures of run 37's default layout and of run 38 are those of the
release run of 2.2 at commit 8260576, where all three levels ended in SIGNOFF PASS. The run
at 2482e2e before it gave the same figures and failed the record check of the four-instance
levels alone.
