=======================
Tile: sign-off, run 2
=======================

Tile run 17 ("Tile runs 16 and 17: detailed route to the end, and the
threshold-voltage ECO") after its threshold-voltage ECO, final stage and
views, through the sign-off command: ``signoff run signoff/nma_tile.toml
-j 8``, every group, from a work tree of the project at ``8456360`` whose
build folder held run 17's databases. It took about 35 minutes (``rtl``
the longest group, 2,111 s). There is no lock folder beside that work tree,
so the lock check was not applicable there; CI compares it.

Verdict::

   SIGNOFF FAIL nma_tile (not signed off): 19 passed; failed: drc, record;
   open: routing, ir, lvs, slack, clocks, electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, goals, faults

The two failures are of the project's bookkeeping, not of the layout:

- drc: the kit's deck found nothing in the GDS (``drc_violations`` 0), so
  the pending row for the tile's DRC matched no failure and had to go. It
  is gone.
- record: the figures differ from the first run's in ``runs/signoff.csv``
  (setup +0.0139 ns against -0.1628, hold -0.0103 against -0.2241, wire
  length 494,429 um against 510,560). A run with ``--record`` follows.

What stays open, each with its pending row:

.. list-table::
   :header-rows: 1

   * - check
     - run 1 (tile run 12)
     - run 2 (tile run 17)
   * - routing
     - 4 of 26 rules pass; 2,169 detailed-route markers
     - 4 of 20 rules pass; 88 violations and 32 shorts, nearly all at x 125
       to 126 um, y 45 to 48 um (the east line-buffer gap)
   * - drc
     - 72 markers in 5 rules on 52 of 256 windows
     - none
   * - lvs
     - 177 shorts, one of them VDD to VSS
     - 18 shorts (VSS to three signal nets, VDD to two, the rest between
       signals); no supply-to-supply short
   * - slack
     - setup -162.8 ps at SS; hold -46.2 ps at FF; shift hold -224.1 ps
     - setup met in both modes at every corner (+13.9 ps at SS); hold
       -8.8 ps at SS (1 endpoint) and -10.3 ps at FF (44 endpoints, 129.4 ps
       in all), the worst ``scan_in[4]`` into the writer's ``word_data[59]``
       scan input, in both modes
   * - electrical
     - 268 pins over the slew limit at SS; 42 unbuffered ports
     - 139 pins over at SS (worst 444 ps); 4 scan ports unbuffered
       (``scan_in[6]``, ``scan_out[3]``, ``[8]``, ``[11]``)
   * - clocks
     - 16 clock pins over 60 ps of slew at TT
     - 6 pins over (64.9 ps at TT); port skew 69.3 ps at SS against 62.5
       (5 of 1,625 port registers, the aggregator's bank 0)
   * - ir
     - VDD 0.74%, VSS 0.55%
     - VDD 0.59%, VSS 0.57% (at most 0.5%), worst at an aggregator gated
       clock buffer and an SRAM clock buffer

Passed: design, bench (16 runs), coverage (lines 99.8%, branches 99.5%),
mutants (28 of 30 and 19 of 20), gatesim, size (67,763 cells), equiv, rtl,
structure, crossings (527), placement (58.3% utilization), macros, grid,
power (34.3 mW, an estimate on the SRAM's run-time view), corners,
parasitics, sdc, constrained (41,632 endpoints timed), exceptions (18).

The project's own checks on the same databases (``make checks``,
``make flat-timing``, the shift simulation) are in "Top: threshold-voltage
ECO and sign-off on the routed tile". The tile's shift simulation on
``final.odb`` passes through all 12 chains (11 of 830 or 831 flops on
``core_clk``, one of 627 on ``ring_clk``).

The whole run again, with ``--record``
======================================

With the DRC row gone, the whole run was repeated with ``--record``
(``-j 12``, about 34 minutes), which wrote the tile's figures to
``runs/signoff.csv`` (setup +0.0139 ns, hold -0.0103 ns, cell area
10,109.5 um2, power 34.3 mW among them)::

   SIGNOFF OPEN nma_tile (not signed off): 20 passed; open: routing, ir,
   lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record

Every failure now stands on the pending list; the open groups read as in
the first run.
