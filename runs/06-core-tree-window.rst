Core tree window at nominal arrival
===================================

Run 8 rebuilt the frozen RTL (f54b790) at three instances from a clean build folder on a new
machine, with the layout scripts of commit 76d3ad3. It changes one thing against run 7.

Sign-off takes a clock's latency as the arrival midway between the early and late analyses,
which with our symmetric 5% derates is the nominal arrival. Our tree check read the late,
derated arrival instead, so run 7's core tree passed it at 306.2 to 339.4 ps while its nominal
arrivals were 291.6 to 323.2 ps. Sign-off's own mean at the core port registers in run 7 was
295.4 ps, and the encoder and host PCS, balanced to the 300 to 350 ps window, would have met
a tree that was 5 ps early on average and 8 ps early at its first sinks.

The tree check now reads the nominal arrival of every clock pin, and its bad input still fails
it (``make check-selftest``). The window buffer behind the core clock mux aims at an estimated
mean of 318 ps in place of 300 ps. The estimate comes out 307.1 ps without it, so the flow
added one buffer (326.1 ps estimated). The routed and extracted tree comes out about 12 ps
below the estimate, as the comment in ``flow/cts_post.tcl`` says.

Clock trees at SS (``make check-trees``, nominal arrivals, the flow's parasitics):

.. code-block:: text

   clock      sinks  min (ps)  max (ps)    skew  target                 result
   core_clk   16238     304.3     334.7    30.4  300-350, skew <= 80    pass
   rxclk0       726     112.5     120.6     8.1  <= 350, skew <= 80     pass
   rxclk1       726     114.0     119.0     5.0  <= 350, skew <= 80     pass
   rxclk2       726     119.1     126.5     7.3  <= 350, skew <= 80     pass
   rxclk3       726     121.6     125.3     3.7  <= 350, skew <= 80     pass

With the sign-off run's SS parasitics the same check reads 309.9 to 341.1 ps for core_clk
(31.2 ps of skew) and 111.0 to 125.2 ps for the rx trees.

Gray pointer buses at SS (``make check-gray``, the flow's parasitics):

.. code-block:: text

   bus                                           bits  skew (ps) delay (ps)  result
   u_lane_buffer0.rd_gray                           7       41.8      111.9  pass
   u_lane_buffer0.wr_gray                           7       16.2      129.7  pass
   u_lane_buffer1.rd_gray                           7        5.4      116.3  pass
   u_lane_buffer1.wr_gray                           7       13.5      127.3  pass
   u_lane_buffer2.rd_gray                           7       30.0      143.9  pass
   u_lane_buffer2.wr_gray                           7        3.3      111.4  pass
   u_lane_buffer3.rd_gray                           7        4.2      117.0  pass
   u_lane_buffer3.wr_gray                           7        5.8      116.5  pass

On the sign-off parasitics the buses read at most 41.6 ps of skew and 141.2 ps of delay.

The whole sign-off run on this layout passed, with every check of run 7 and the record
check, which compares the main figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       34 of 34 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   port_skew/func/SS/core_clk | 0.0074987 ns (at most 0.0457), ... mean 0.3159
   SIGNOFF PASS fuling_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run with ``--record`` in a clean clone at 76d3ad3 gave the same figures, which are now
in ``runs/signoff.csv``, and a last whole run at 807edc5 (``make signoff``, the same layout)
passed the lock and record checks with the rest, 29 checks in all.

The sign-off figure ``clock_latency_ns`` (371.3 ps) is the largest mean arrival of any clock in
any mode. It belongs to ``scan_clk`` at lane 3's mux in ``shift``, which crosses the die from
the west edge and has no window.

==============================================  ============  ============
item                                            run 7         run 8
==============================================  ============  ============
window buffers behind the core clock mux        0             1
core tree, nominal, flow parasitics (ps)        291.6-323.2   304.3-334.7
core tree, nominal, sign-off parasitics (ps)    299.4-330.0   309.9-341.1
core port registers, sign-off mean at SS (ps)   295.4         315.9
setup at SS, sign-off (ps)                      +86.9         +80.6
hold at FF, sign-off (ps)                       +9.6          +10.0
static drop VDD / VSS (%)                       2.12 / 2.09   2.19 / 2.09
power on the workload run (mW)                  122.5         122.6
gcell edges over adjusted capacity              103           111
==============================================  ============  ============

Run 7's nominal tree figures are its late arrivals divided by the 1.05 late derate, since
every cell and net on a clock path carries that derate. They were not measured directly.
Sign-off's DRC runs the deck on 79 of the die's 392 windows, drawn by a seed. Besides the
whole run (seed 1), ``signoff run --only drc --seed N`` with seeds 2 to 5 passed on this layout,
each with no violation beyond the rules that stock blocks break too. We did not work out how
many distinct windows the five draws cover. The ECO stage (``make eco``) ran on the routed
database and found nothing to repair (setup +81.6 ps, hold +13.1 ps in the flow's own view).

The own checks all pass on run 8: SLVT 0.0%, starting utilization 48.0%, the floorplan and
scan targets, all 16 chains in the scan shift simulation, and no unknown control output in the
four-state reset simulation.

The whole build and sign-off were repeated from a clean clone at commit 2fd3f4b, starting
from an empty build folder (``make signoff``, 30 minutes on 8 threads). It ended in SIGNOFF
PASS with every figure of the report equal to run 8's, apart from the simulator's run time,
and all own checks passed again. The four-instance bench (``make -f tests/bench.mk bench4``)
passed its twelve runs on the same commit.
