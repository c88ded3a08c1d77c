Top scan chains, run 1
======================

``flow/top/scan.tcl`` turned the spine's flops into scan flops on the placed
top (``3_place.odb`` from ``make top-place`` with the twelve-chain tiles),
stitched the spine's twelve chains by location, buffered the scan enable and
legalised. ``scripts/scan_shift_sim.py --level top`` then shifted a pattern
through all 60 chains of the block, the tiles' 48 included. The stitched
database is ``build/top/scan/3_scan.odb`` and its chain list
``build/top/scan/chains.txt``.

Swap and split
--------------

The placed top has 9,680 DFFHQN flops in the spine. 9,668 became SDFH flops
of the same drive and threshold flavour, in place. The twelve first stages of
the spine's ``nma_sync`` instances (``u_irq.u_clear_sync`` and
``u_ring_master.u_core_sync``) stay plain flops, and so do the four flops of
the two ``nma_reset_sync`` instances, which have asynchronous resets. None of
the sixteen is on a chain, so no chain can end on a synchronizer's first
stage. Their second stages are on the chains like any other flop.

The spine's ring domain is the ring master (135 flops) and the ring reset
pipeline (2), 137 flops in all, so it fits one chain, and the core domain's
9,531 flops share the other eleven. That is the split of the specification
(section Scan). Ten core chains would have 953 or 954 flops each, close to
the limit of 1,000, while eleven leave 13% spare for flops that later
stages add.

.. list-table::
   :header-rows: 1

   * - scan port bit
     - clock
     - flops
     - stitch wire (um)
   * - 48 to 58
     - ``core_clk``
     - 866 or 867
     - 1,022 to 1,638, and 2,606 on chain 57
   * - 59
     - ``ring_clk``
     - 137
     - 364

The chains follow a serpentine over bands of eight rows, as in the tile, and
each domain's list is cut into equal runs.

Netlist changes
---------------

* ``scan_in[59:48]`` had no net before stitching. Each now drives its chain's
  first flop, through the repair buffers that follow for long runs.
* ``scan_out[59:48]`` keep the twelve output buffers from synthesis
  (``_39071_`` to ``_39082_``). Their inputs moved from the tie-low net to the
  last flop of each chain. The TIELO cell that fed them (``_39070_``) also
  ties four of the tiles' ``tile_id`` pins, so it stays with those loads and
  no tie cell was removed.
* Every scan flop's SE pin is on ``scan_en``. The functional constraints hold
  ``scan_en`` at 0, and ``repair_design`` leaves a constant net unbuffered,
  so the script lifts that case while it repairs. It inserted 510 buffers on
  35 nets. 402 of them form the scan enable's tree, which now drives all
  9,740 of its loads (the 9,668 scan flops, the spine's 68 clock gates and
  the four tiles), 24 sit on the long scan inputs, and 84 on other nets.
* Cell area grew from 100,723 to 101,576 um2 (853 um2). The swap accounts for
  705 um2 (9,668 x 0.27 um x 0.27 um), the buffers for the rest.

``detailed_placement`` moved cells by 0.1 um on average, and no existing
cell by more than 8.9 um (response registers of the SE station, inside their
fence). ``check_placement`` passed.

Timing
------

With placement parasitics, ideal clocks and the functional constraints at SS:

.. list-table::
   :header-rows: 1

   * - measure
     - placed top
     - stitched top
   * - worst setup slack, register to register (ps)
     - +126.7
     - +98.6
   * - worst setup slack, all but the scan ports (ps)
     - +110.2
     - +98.6
   * - worst hold slack (ps)
     - -15.5
     - -7.9
   * - worst setup slack to ``scan_out`` (ps)
     - (tied)
     - -2,032.6
   * - slew and capacitance violations
     - 80
     - 15

The scan flop's input mux costs the worst register path 28 ps (a rank
request register). The hold misses are on paths from the rank response pins
and were there before. Register to register, every hold check has at least
36 ps of slack with ideal clocks, scan inputs included. The functional constraints give ``scan_in`` and
``scan_out`` 2,000 ps of external delay in a 1,250 ps ``core_clk`` period.
Once the chains are stitched, every spine scan port path misses by up to
2 ns in functional mode (TNS -28.2 ns, all of it on scan ports), and
``scan_out[59]``, which a ``ring_clk`` flop drives, is timed against
``core_clk`` only. With the shift-mode constraints (10 ns) the same database
has +1,115.8 ps of setup slack and -7.3 ps of hold. The remaining slew
violations are on ``test_mode``, which the case analysis also keeps
unbuffered (709 ps at the reset muxes), and on a few placement buffers
within 26 ps of the limit.

Shift simulation
----------------

The script wrote the stitched top from ``3_scan.odb`` and the stitched tile
from ``build/tile/scan/5_scan.odb`` with ``write_verilog``, traced each chain
through both netlists against the chain lists, and shifted 931 random bits
through every chain for 1,798 cycles in Icarus (27.6 minutes on one core).
Every chain showed its pattern after exactly its listed length and with the
inversion that its QN stages imply::

   scan shift of 3_scan.odb: 1798 cycles, 931 pattern bits a chain, icarus run 1653.6 s
   chain  part       clock     listed  seen at length  result
      11  u_tile_sw  ring_clk     627             627  pass
      48  spine      core_clk     866             866  pass
      59  spine      ring_clk     137             137  pass
   scan_shift_sim: PASS

.. list-table::
   :header-rows: 1

   * - chains
     - part
     - length
     - result
   * - 0 to 11, 12 to 23, 24 to 35, 36 to 47
     - ``u_tile_sw``, ``u_tile_se``, ``u_tile_nw``, ``u_tile_ne``
     - 830 or 831, and 627 on the ring chain
     - all pass
   * - 48 to 58
     - spine
     - 866 or 867
     - all pass
   * - 59
     - spine
     - 137
     - pass

Verilator, which runs the tile's simulation, had not finished elaborating
the top after 18 minutes on one core and was stopped, so the top uses
Icarus.

Failing case
------------

``tests/cases/top_scan_skip_flop.tcl`` makes spine chain 53 skip its flop at
position 200 before the netlist is written. The trace reports the second
load on the skipped flop's scan input, the shift shows the chain one flop
short, and the script exits 1 (Icarus run 1,615 s)::

   scan_shift_sim: chain 53 position 200: _06271_ feeds ['u_crossbar.g_tile[0].u_write_fifo.g_entry[0].value[86]$_DFF_P_', 'u_crossbar.g_tile[0].u_write_fifo.g_entry[1].value[28]$_DFF_P_'], not u_crossbar.g_tile[0].u_write_fifo.g_entry[0].value[86]$_DFF_P_
      53  spine      core_clk     866             865  FAIL (459 of 931 bits wrong)
   scan_shift_sim: FAIL: 1 of 60 chains miss in the shift, 1 differ from the chain list in the netlist

The other 59 chains passed in that run. ``flow/top/scan.tcl`` also refuses a
placed top that is older than the twelve-chain tiles. On the trial global
route from the earlier placement, whose top had 52 scan ports, it stopped
with ``top_scan: build/top/4_groute.odb has no scan_in[59]; the placement is
older than the netlist``.

The tile's own simulation still passes with the extended script (Verilator,
one thread, 8 minutes 52 s in all), with every chain at its listed length.

Not checked
-----------

The simulation has no delays, so it shows connectivity, order and polarity
only. Nothing here times the stitched scan paths after the clock tree, and
there is no reordering after it. The tiles' chains are the stitched placement
of the tile, not the routed tile. Capture, ATPG and the reset bypass in
``test_mode`` are not simulated.

Run 2: chains by clock branch, on the 70 um spine
=================================================

The spine's chains were stitched again on the placement with the 70 um
spine, each chain running through one clock branch's flops before the next
(see "Top: clock trees, runs 4 and 5"): 11 ``core_clk`` chains of 866 or 867
flops (1,317 to 3,873 um of chain wire each) and the ``ring_clk`` chain of
137.

The first shift simulation of this stitch shifted all 60 chains but failed
its netlist trace in 4 places, such as::

   netlist: chain 49 position 116: _02077_ feeds no scan input, not u_rank1.u_response.out_data[5]$_DFF_P_

The chain is intact there: placement's repair had put wire buffers on the
long hop from the crossbar's ``rd_credit[2]`` to the first flop of rank 1's
branch, and the trace followed buffers only at the chain's ends. It now
follows them between flops too. Written again with the skipped-flop edit
(``tests/cases/top_scan_skip_flop.tcl``), the trace still fails::

   chain 53 position 200: _08014_ feeds ['u_rank2.u_request.spare_data[38]$_DFF_P_', 'u_rank2.u_request.spare_data[73]$_DFF_P_'], not u_rank2.u_request.spare_data[73]$_DFF_P_

The second simulation (``make top-scan-sim``, Icarus, one core) passed: all
60 chains shift their patterns and the trace finds nothing
(``scan_shift_sim: PASS``).
