Spare cells
===========

Both levels now place clusters of 17 spare cells with their logic (the mix
and its reasons are in the specification's physical design part). These runs
chose where the clusters go and how far apart. Each was a build to the final
layout at six threads, judged by ``scripts/check_spares.py`` on the final
DEF and by the flow's final report. Bounds: a whole cluster within 30 um of
every logic cell in the bank and within 40 um at the top.

Bank
----

The clusters go in after the timing-driven global placement, ahead of the
first repair, at centres picked greedily over the placed cells.

A cover radius of 21 um gave 14 clusters (238 cells, 0.98% of the placed
cells) and a worst reach of 36.0 um, at a port buffer (``input2225``) that
repair had placed after the clusters. The port pins now count as cells when
the centres are chosen. Radius 21 then gave 17 clusters and a worst reach of
28.9 um at a repair buffer on the die's south edge, too close to the bound
for a flow whose later steps move cells, so the radius went to 19 um.

Hold at the fast corner read +1.8 ps after detailed routing in the first of
these builds, against +9.5 ps on the global routes after repair. The worst
paths ran from the input ports into port registers whose clock came 9 to
14 ps after the mean arrival that the port budgets count from. Hold is now
repaired to 14 ps on the global routes (8 ps before).

.. list-table::
   :header-rows: 1

   * - Build
     - Clusters
     - Spare cells
     - Worst reach
     - Setup, SS
     - Hold, FF
   * - radius 21, hold margin 8 ps
     - 14
     - 238 (0.98%)
     - 36.0 um (miss)
     - +21.1 ps
     - +1.8 ps
   * - radius 21, pins counted, hold margin 14 ps
     - 17
     - 289 (1.15%)
     - 28.9 um
     - +21.5 ps
     - +11.0 ps
   * - radius 19, pins counted, hold margin 14 ps
     - 23
     - 391 (1.56%)
     - 22.7 um
     - +6.9 ps
     - +11.9 ps

The last build is the flow's. Its setup margin in the flow's report fell
from +21.5 to +6.9 ps. The worst path now runs from
``g_pipe[0].u_pipe.s2_elapsed[11]`` to ``s3_product_high[20]`` through the
product adders, and its launch clock arrives 33 ps after its capture clock
(228.5 against 195.4 ps). The clusters moved the logic around them and the
clock tree with it, and no single cause was found in the time given. With one
cluster dropped (``make spare-check-negative``, cluster 21) the check fails:

.. code-block:: text

   drop_cluster: without cluster 21 the farthest logic cell is 34.4 um from a whole cluster
     MISS  every logic cell has a whole cluster within 30 um (worst 34.4 um, hold5520 to cluster 06)
   check_spares: FAIL, 1 misses

Top
---

.. list-table::
   :header-rows: 1

   * - Build
     - Clusters
     - Spare cells
     - Worst reach
     - Setup, SS
     - Hold, SS / FF
   * - after global placement, radius 34
     - 27
     - 459 (1.8%)
     - 99.5 um (miss)
     - +19.3 ps
     - +26.0 / +9.0 ps
   * - after the first repair, radius 35
     - 33
     - 561 (2.2%)
     - 41.1 um (miss)
     - +25.5 ps
     - +25.8 / +9.6 ps
   * - after the first repair, radius 33, pins not counted
     - 37
     - 629 (2.5%)
     - 53.8 um (miss)
     - +4.5 ps
     - -4.9 / +9.5 ps
   * - after the first repair, radius 34
     - 34
     - 578 (2.3%)
     - 40.7 um (miss)
     - +17.0 ps
     - +18.7 / +9.0 ps
   * - after both repairs, radius 35
     - 31
     - 527 (2.1%)
     - 39.9 um
     - +22.8 ps
     - +29.5 / +9.3 ps

Placed after global placement, 179 cells ended more than 40 um from a
cluster, all of them repeaters that repair puts on the long wires across the
spine and to the ports (81 ``max_length``, 50 ``load_slew``, 44
``rebuffer``) and four clock buffers. The clusters therefore go in after
repair. Without the pins counted, port buffers added later by the tree step
ended 54 um out. With the clusters placed after the first repair alone, one
repeater moved 6 um in the second repair and ended 41 um out, so they now go
in after both repairs. The slow corner's hold figure at the top is the
forwarded clock's early side. In the third build its window closed to +4.5
and -4.9 ps, because the delay buffer ahead of ``core_clk_out`` did not help
and was taken out again. In the last build it keeps +31.5 and +34.3 ps.

The top's spare share is 2.1% of its placed cells, a little above the plan's
1 to 2%, because the clusters must also reach the repeaters far from the
logic. Its worst reach is 39.9 um, against the bound of 40 um, at the
repeater ``max_length998`` near the north edge. The same inputs at the same
thread count give the same layout, so the release build repeats it, but any
change to the top's placement can move that cell.

``make spare-check-negative`` on the release 1.3 build drops each level's
weakest cluster and runs the check again, which must fail, and does:

.. code-block:: text

   drop_cluster: without cluster 23 the farthest logic cell is 79.5 um from a whole cluster
     MISS  every logic cell has a whole cluster within 40 um (worst 79.5 um, max_length1107 to cluster 19)
   check_spares: FAIL, 1 misses

The sign-off command's verdict on the kept layouts is in the release 1.3
record.
