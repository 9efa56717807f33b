First placement of the final RTL
================================

Run P3 took commit b059f7b from RTL through synthesis, floorplan, scan swap,
power grid and placement on 8 threads in about 17 minutes (``make place``).
A clean checkout of the next commits, run the way CI runs it, placed the same
netlist with WNS 0.0 ps. The floorplan logs showed why: the two macros of a
bank had been sorted by their database handles, so rs1 and rs2 changed sides
from one run to the next::

  < Macro bank\[0\].u_bank.u_macro_rs2.u_ram placed. Bounding box (1.080um, 97.200um) ... Orientation MY
  > Macro bank\[0\].u_bank.u_macro_rs1.u_ram placed. Bounding box (1.080um, 97.200um) ... Orientation MY

Commit 8af54d4 sorts them by name, and run P4 repeats it from the floorplan
on. A clean checkout of commit 5fed41a, run as CI runs it (21 minutes),
placed it again at exactly WNS -1.9 ps and TNS -3.0 ps. The table gives P4,
which the README quotes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (macros apart)
     - 55,709
   * - Placed instances (taps apart)
     - 56,868, of which 2,118 SLVT (3.7%)
   * - Die
     - 198.072 x 132.030 um (3:2)
   * - Utilization at floorplan (scan flop area)
     - 52.7%
   * - Keep-out
     - 45.738 x 45.630 um, 7.98% of the die, centred at 45.0% and 60.0%
   * - Bank channels
     - 14.05 um, 28 to 52% filled
   * - Scan chains
     - eight of 1,043 to 1,044 flops on ``clk``, one of 194 on ``ring_clk``
   * - WNS, TNS
     - -1.9 ps, -3.0 ps (ideal clocks; P3 gave -4.5 and -6.0)

The violating endpoints are in the select loop, from a scoreboard ``parked``
flag to the quota state of the arbiter, which leaves the
issue's bound of about 5% of the period (-55 ps) with room. The layout check
passes all its items (place_layout_check.txt) and ``signoff run --early``
passes lock, placement (taps), exceptions, constrained and sdc.

Global placement stopped at a congestion estimate of about 1.04 against its
target of 1.01, so the band south of the keep-out must be watched at global
routing. No clock tree, routing, IR drop or hold analysis has been run.
