==========================
Tile route, runs 8 to 10
==========================

These runs start from the clock-tree database of run 5 (stitched chains,
7,649 hold buffers, setup +54.3 ps) and change only the route stage. The
tree's nets are routed as signals: the clocks are deleted from the timer
while the router runs, since the router takes its clock nets from them, and
the SDC is read back afterwards. The first global route of each run came out
the same::

   Total          2551906        867443           33.99%             0 /  0 /  0
   slack: global setup SS -124.9 (tns -4017.4), hold SS -28.3, hold FF -52.0

Run 8: hold repair at global route
==================================

Repair of slews, setup and hold on global-route parasitics added 213
buffers for slews, 12 for setup and resized 29 cells, then worked for 25
minutes on 1,037 hold endpoints. The fresh global route after it ended in
congestion::

   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Hold is therefore repaired after detailed routing, on extracted parasitics,
by the ECO stage (``flow/tile/eco.tcl``), and the route stage repairs slews
and setup only.

Run 9: a fresh route allowed to overflow
========================================

With setup repaired (+21.0 ps at SS on global-route parasitics), the second
global route ran with ``-allow_congestion``. It left nets without a route to
some pins (EST-0026 on a net of several hundred loads), and the timer then
crashed with a segmentation fault in ``sta::dbNetwork::vertexId``.

Run 10: incremental reroute
===========================

Run 10 brackets the repair with ``global_route -start_incremental`` and
``-end_incremental``, so that only the nets that repair touched are routed
again, and then routes in detail. The repair was the same as in run 9, but
detailed placement after it moved enough cells to raise the wire length by
2% (HPWL 386,061 to 393,611 um), and the incremental reroute then ran on one
core for over 50 minutes without ending. The run was stopped there, since
detailed routing could no longer finish in the session.

Both ways of rerouting after repair have now failed on this tile. Two ways
remain: route in detail straight from the first global route and leave
setup as well as hold to the ECO stage on extracted parasitics, where the
kit reads 20 to 45 ps better than at global route, or keep the repair small
enough that detailed placement moves few cells. Neither has been tried.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
     - run 10
   * - setup WNS at SS, global route, before repair
     - -124.9 ps
     - -124.9 ps
     - -124.9 ps
   * - setup WNS at SS, global route, after repair
     - not reported
     - +21.0 ps
     - not reported
   * - second global route
     - GRT-0232
     - crash
     - incremental, stopped after 50 minutes
