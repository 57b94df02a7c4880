Runs
====

Every run below went from the synthesized netlist through the flow in ``flow/`` on 8 threads.
Setup and hold are the flow's own figures at the end of the run (SS setup, FF hold, extracted
wires) unless the run was signed off, where the sign-off figures are given. Overflow is what
global routing left over the adjusted capacity, DRC what the router reported, area the cell
area without macros.

===  ==========  =========  ============  ========  ====  ========  ==========================  ====  ==========
run  instances   RTL        stage         WNS (ps)  TNS   hold ps   overflow                    DRC   cells um2
===  ==========  =========  ============  ========  ====  ========  ==========================  ====  ==========
1    4           03672c0    placement     +14.8     0     -5 (1)    not routed                  --    22,663 (2)
2    4           03672c0    clock tree    --        --    --        not routed                  --    --
3    4           03672c0    GDS           +62.0     0     +9.4      53 edges, 1 track, free     0     23,906 (2)
4    4           ec11854    GDS, ECO      +53.9     0     +15.3     --                          0     23,906 (2)
5    3           ec11854    sign-off      +76.2     0     +9.6      49 edges, 1 track, free     48    19,593 (2)
6    3           ec11854    GDS           +80.8     0     --        58 edges, 1 track, free     0     19,590 (2)
7    3           f54b790    sign-off      +86.9     0     +9.6      103 edges, 1 track, free    0     12,958
8    3           f54b790    sign-off      +80.6     0     +10.0     111 edges, 1 track, free    0     12,983
===  ==========  =========  ============  ========  ====  ========  ==========================  ====  ==========

(1) before the clock tree, on macro inputs only. (2) design area with the macros.

Records: runs 1 and 2 in "First placement at four instances" and "First clock tree", runs 3
and 4 in "Routed at four instances", runs 5 and 6 in "Three instances, first whole sign-off",
run 7 in "Signed-off layout at three instances", and run 8 in "Core tree window at nominal
arrival".
