First placement of the final RTL
================================

Run P3 took commit b059f7b from RTL through synthesis, floorplan, scan swap,
power grid and placement on 8 threads in 20 minutes (``make place``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (macros apart)
     - 55,709
   * - Placed instances (taps apart)
     - 56,720, of which 2,128 SLVT (3.8%)
   * - Die
     - 198.072 x 132.030 um (3:2)
   * - Utilization at floorplan (scan flop area)
     - 52.7%
   * - Keep-out
     - 45.738 x 45.630 um, 7.98% of the die, centred at 45.0% and 60.0%
   * - Bank channels
     - 14.05 um, 27 to 52% filled
   * - Scan chains
     - eight of 1,043 to 1,044 flops on ``clk``, one of 194 on ``ring_clk``
   * - WNS, TNS
     - -4.5 ps, -6.0 ps (ideal clocks)

The two violating endpoints are both in the select loop, which leaves the
issue's bound of about 5% of the period (-55 ps) with room. The layout check
passes all its items (place_layout_check.txt) and ``signoff run --early``
passes lock, placement (taps), exceptions, constrained and sdc.

Global placement stopped at a congestion estimate of about 1.04 against its
target of 1.01, so the band south of the keep-out must be watched at global
routing. No clock tree, routing, IR drop or hold analysis has been run.
