==================================================================
Tile run 19: scan-input hold margin, and make signoff in one go
==================================================================

Tile run 19 is the tile part of ``make signoff`` started on a fresh clone
of the project at ``f3c85fd`` (later commits of the same run touched only
the top's stages), with an empty build folder: the tile on cores 0 to 7 at
eight threads, the top on cores 8 to 13 at six, the tile's sign-off beside
the top's stages. From synthesis to the final database about 50 minutes
(the final database at 14:41, detailed route 14:06 to 14:35), the views by
about 14:45, and the tile's whole sign-off run ended at 15:02. This
machine ran the same stages about twice as fast as the one of run 18.

What changed against run 18
===========================

One change to the tile: the flow repairs the scan inputs' hold against a
least input delay 30 ps below the SDC's 15 ps (``flow/tile/scan_ports.tcl``),
since run 18 missed hold from ``scan_in[1]`` and ``scan_in[4]`` by 14.5 and
11.2 ps at FF, the chains' head flops being clocked late against the mean
arrival that the port budgets count from. Sign-off reads the SDC's.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - run 18
     - run 19
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +39.6, +17.6, +7.6 ps; 6,831 hold buffers (4.99%)
     - +39.6, +17.6, +7.6 ps; 6,845 hold buffers (5.00%, 114 on SRAM inputs)
   * - tree: insertion and spread at SS
     - 364.8, 90.0 ps
     - 364.8, 90.0 ps
   * - global route (setup SS, hold SS, hold FF)
     - -46.1, +1.6, -6.2 ps
     - -41.7 (tns -240.9), +2.4, -7.3 ps; no overflow
   * - detailed route: markers after rounds 0 to 12
     - 30,228 ... 44 (1 h 2 min)
     - 29,807, 5,550, 4,202, 643, 375, 206, 187, 164, 140, 117, 67, 61, 61
       (29 min)
   * - routed, extracted (setup SS, hold SS, hold FF; flow's margins)
     - -61.1, -11.2, -14.5 ps
     - -59.4 (tns -236.4), +12.6, -11.7 ps
   * - routed: insertion and spread at SS (FF)
     - 393.2, 100.5 ps (247.2, 72.4)
     - 393.0, 97.6 ps (244.9, 68.7); SRAM clocks 50.5 ps ahead at SS, 30.2
       at FF
   * - threshold-voltage ECO
     - 213 faster, 873 slower: setup +11.7 ps
     - 140 faster, 726 slower: setup +12.1, hold +16.1 (SS), -11.7 (FF)
       with the flow's scan margin

The flow's worst hold paths after routing are still the scan inputs
(``scan_in[4]`` into ``wr_req_data[62]``, -11.7 ps at FF), but they read
against the flow's -15 ps input delay: against the SDC's +15 ps they have
about 18 ps to spare, and sign-off finds none of them. Of the 61 markers,
31 stand at the lower pin corners of bank 0's key and sum memories (x 15
to 40 um, y 25 to 35 um), where the bank's record bus (``bank_record``)
meets their pins, and 14 at the mouth of the east line-buffer gap (x 125
um, y 30 to 40 um); 29 are shorts. Run 18 had 28 at the same bank corner.
Why bank 0, and not the other three banks, draws them was not looked into.

Sign-off
========

``make signoff`` ran the sign-off command on the tile (``-j 8``, about 17
minutes), with the pending list of the clone's commit, which still held the
row ``nma_tile:clocks``::

   SIGNOFF FAIL nma_tile (not signed off): 20 passed; failed: clocks,
   record; open: routing, ir, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - tile run 18
     - tile run 19
   * - drc
     - 5 markers in 3 rules at bank 0's sum memory
     - passes (3 of 3 items)
   * - clocks
     - every item passes
     - every item passes; the stale pending row fails, and is gone since
       ``7b1f7fd``
   * - slack
     - hold -13.2 ps (SS), -14.4 ps (FF, 36 endpoints), scan inputs first
     - setup met; hold -2.3 ps at FF, 3 of 20,109 endpoints (5.6 ps in
       all), ``u_job_control.res_addr[14]`` into
       ``u_write_port.next_addr[14]``, both modes
   * - routing
     - 4 of 18 rules pass; 44 markers
     - 4 of 17 rules pass; the 61 markers, 30 shorts
   * - lvs
     - 9 shorts
     - 16 shorts (VDD to ``net9531`` and to ``u_scan_path.read_data[39]``,
       the rest between signals)
   * - electrical
     - 34 slew pins at SS, 82 at FF
     - 39 pins at SS, 73 at FF (worst 374.7 ps at ``_102543_/B``)
   * - ir
     - VDD 0.64%, VSS 0.66%
     - VDD 0.644% at ``clkbuf_sram_6``, VSS 0.657% at
       ``delaybuf_0_core_clk``
   * - record
     - runs/signoff.csv held run 17's figures
     - wire length 484,440 um against run 17's 494,430 recorded; a run with
       ``--record`` was started on the same build

The scan-input misses are gone, and the routed flops' spread (97.6 ps at
SS) is under the 100 ps of the hierarchy's skew, so the row
``tile_clock_skew`` goes. The detailed route's markers rose from 44 to 61,
and LVS shorts from 9 to 16, on the same floorplan.

The layout picture is ``tile_run_19.png``.
