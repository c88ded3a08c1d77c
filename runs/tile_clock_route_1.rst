=================================
Tile clock tree and route, run 1
=================================

This is the first pass of ``nma_tile`` from the placed database through the
clock trees, timing repair at both corners and global routing. It ran as
``make tile-cts tile-route`` on ``build/tile/5_place.odb`` as the placement
flow left it (placed WNS +40 ps at SS with ideal clocks, 53% utilization).
Both corners are loaded in one session, with SS for setup and FF for hold,
each with the kit's LVT, RVT and SLVT Liberty and the SRAM's typical view.

Clock trees
===========

The tree builder gets both clocks with the SRAM clock pins taken off
``core_clk``. It splits ``core_clk`` into a tree for the 87 clock gates and
one for the 2,212 ungated flops, builds a subtree below each gate and then
balances the two by four delay buffers at the root of the flop tree. This
cost 1,415 clock buffers and 962 dummy loads in all::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 87 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2212 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 31 delay buffers

Each SRAM then gets a BUFx8 beside its clock pins, tapped from a nearby net of
the flop tree. The tap is chosen so that the SRAM is clocked 50 ps ahead of
the mean flop at SS, and the choice is corrected twice by the buffer delay
measured behind it. The buffer and its wire take about 65 ps, so the taps sit
about 225 ps from the root.

.. list-table::
   :header-rows: 1

   * - figure (after repair)
     - SS
     - FF
   * - ``core_clk`` insertion, latest flop
     - 379 ps
     - 222 ps
   * - ``core_clk`` mean flop arrival
     - 339 ps
     - 198 ps
   * - ``core_clk`` spread of flop arrivals
     - 79 ps
     - 50 ps
   * - ``ring_clk`` insertion, latest flop
     - 144 ps
     - 84 ps
   * - ``ring_clk`` spread of flop arrivals
     - 6 ps
     - 5 ps
   * - SRAM clock pins (24)
     - 286 to 299 ps
     - 163 to 174 ps
   * - SRAM lead on the mean flop
     - 47.5 ps
     - 29.0 ps

The insertion stays well under the 600 ps limit. The lead shrinks at FF
because the SRAM branch has fewer stages than the flop tree, and every stage
scales down at FF. The clock gates are clocked about 180 ps before the flops
(one gate and two levels of subtree), so every enable path into a gate loses
that much. The worst setup paths after the tree were of that kind::

   -95.7 ps  u_aggregator.u_dispatch.update_valid[0] ->
             u_aggregator.g_bank[0].u_queue.g_slot[5].u_data_gate.u_icg/ENA

Timing repair
=============

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the mean flop arrival. Repair then runs for setup and
for hold with a 5 ps margin over the SDC's 10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS at SS
     - -95.7 ps
     - +9.7 ps
   * - setup TNS at SS
     - -469.5 ps
     - 0
   * - hold WNS at SS
     - -75.8 ps
     - +18.7 ps
   * - hold WNS at FF
     - -50.7 ps
     - +3.8 ps
   * - hold buffers
     - 0
     - 2,562 (187 um2)
   * - hold buffers on SRAM inputs
     -
     - 0
   * - utilization
     - 53%
     - 56%

Setup repair needed 6 buffers and 28 resized cells for the 15 failing
endpoints. Hold repair found 934 endpoints and fixed them with 2,562 buffers,
1.9% of the cell area against the target of 8%. None of them is on an SRAM
input, so the early SRAM branch takes the macros' 50 ps input hold as
planned. Most chains start at a flop output (624) and end at a flop's D pin
or a gate in front of one, which is the spread between gated and ungated
flops.

Global routing
==============

Global routing on M2 to M5, at the kit's usual derating of 25% on every
layer, ended with overflow after its 50 extra iterations (25 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              505925        235495           46.55%             3 /  0 / 32
   M3              705151        379841           53.87%             0 /  1 /  1
   M4              543306        148084           27.26%             3 /  0 / 52
   M5              519969        126207           24.27%             1 /  0 /  1
   Total          2274351        889627           39.12%             7 /  1 / 86
   [ERROR GRT-0116] Global routing finished with congestion.

The tile as a whole uses 39% of its tracks. Of the 37 congested cells, 35 lie
at x = 148 to 149 um and y = 0 to 21 um, a few microns inside the east edge,
where the ``rsp_data`` pins of the core band come in on M4 at two tracks'
pitch. Their wires fill half the M4 tracks there before they turn, and the
input flops beside them add their own horizontal wiring. The other two are
at the mouth of the gap between the east line-buffer macros.

The cure is more horizontal capacity at the east edge. How it was found is in
the record of runs 2 to 4.

Not checked
===========

This run did not reach detailed routing, so there is no DRC count, extracted
timing or GDS yet. The hold figures rest on placement parasitics. The kit's
RVT XOR, XNOR and half-adder cells have arcs at FF that their SS views lack
(28 STA-1111 warnings when both corners are read). Synthesis maps to LVT,
and the only RVT cells in the design are the 87 clock gates, so none of
them is used.
