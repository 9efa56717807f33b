Endpoint slack at global route against extraction
==================================================

The flow must bring 95% of the endpoints within 25 ps of their extracted
slack after global routing. On run R2 the check read 56.0%. This record
breaks the error down by cause on R2 and measures three fixes. Every figure
is at SS in the ``func`` mode (``scan_en`` at 0) with the SDC's 5% derates
and propagated clocks, over 11,469 endpoints. The global-route side is
``estimate_parasitics -global_routing`` on R2's 7_groute.odb, the extracted
side R2's 7_route.spef. With that SPEF, 7_groute.odb reproduces the routed
slack of every endpoint exactly, so the two netlists match.

Causes
------

``scripts/endpoint_breakdown.tcl`` takes the extracted parasitics of each
net and puts back one estimated component at a time (per-layer capacitance,
length, coupling, pins and vias, net shape, clock nets), then times the
block again. The error is the global-route slack less the extracted slack,
with the full-route layer values of flow/layer_rc.tcl in place.

.. list-table::
   :header-rows: 1

   * - Cause
     - Median (ps)
     - 5th to 95th percentile (ps)
     - RMS (ps)
     - Within 25 ps without it
   * - Pin and via capacitance
     - +20.9
     - +3.0 to +48.5
     - 27.2
     - 91.5%
   * - Net shape (far-sink detours)
     - +2.1
     - -2.5 to +30.3
     - 12.8
     - 79.1%
   * - Coupling, per net
     - +0.4
     - -22.2 to +16.0
     - 11.7
     - 67.7%
   * - Length, guides against wires
     - -0.7
     - -23.5 to +2.6
     - 8.6
     - 66.2%
   * - Per-layer capacitance left over
     - -4.7
     - -9.9 to +1.1
     - 5.7
     - 56.3%
   * - Clock nets
     - 0.0
     - -7.3 to +7.4
     - 4.1
     - 68.1%
   * - All together
     - +16.8
     - -10.4 to +64.4
     - 31.5
     - 66.0%

The global route is optimistic. The estimate carries no via capacitance
(OpenRCX gives 0.049 fF and 15.8 ohm a via) and only its own pin-stub
terms, which makes the median endpoint 21 ps fast. Guides are 1.22 times the
routed length (1.74 on M2, 1.34 on M3), which partly cancels it. Coupling is
58.5% of the extracted signal capacitance, and its spread from net to net
cannot be seen before detailed routing. The clock arrives 20.9 ps later at
global route (median), but launch and capture move together. The worst
endpoints (``u_scoreboard.state[44..56]``, about 110 ps off) sit behind long
nets with about 20% more capacitance and one 34-load net whose far sink
takes 79 ps of wire against 50 estimated.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change at global route
     - Within 25 ps
     - Critical endpoints within 25 ps
     - Critical 99th percentile (ps)
   * - Layer values fitted on the full route (now in the flow)
     - 66.0%
     - 23.6%
     - 100.3
   * - Every layer's capacitance x1.12
     - 85.6%
     - 74.3%
     - 56.3
   * - Best per-layer scale (M2 x1.08 to M7 x1.20)
     - 87.3%
     - 84.9%
     - 50.1
   * - Pin and via correction, all capacitance x1.02
     - 92.0%
     - 91.4%
     - 45.5

Critical endpoints are the 2,952 with extracted slack below 100 ps. None of
the three fixes reaches 95%. Scaling the layer capacitance puts every layer
6 to 20% above OpenRCX's value per um, which breaks the 5% correlation
target that the flow must also meet, so the flow keeps the fitted values.
The pin and via correction (-0.105 fF a pin, +0.068 fF a global-route via,
-0.03 fF a net) cannot be given to the estimator: ``set_layer_rc`` refuses a
via capacitance (EST-0206), and parasitics read from a corrected SPEF do not
follow the netlist through repair. It was measured by writing the estimate to
SPEF, adding the correction and reading it back. Removing coupling as well
would give 99.7%, so the rest of the gap is coupling, which a global-route
estimate cannot see.

Result
------

The target is missed after three attempts and stays open with its best
figure (92.0%, pin and via correction) and its cause. The flow instead
repairs setup at global route with a 100 ps margin, the 99th percentile of
the error at the critical endpoints with the fitted layer values. Every
value was fitted and judged on R2 alone, and at SS only.

Later figures. With the layer values read on R6 in the flow (commit
25149d4), closure run R9 has 87.18% of its 11,469 endpoints within 25 ps
(registers 87.4%, macro inputs 85.9%, outputs 96.6%; median difference
-5.2 ps on registers and -10.7 ps on macro inputs, the estimate
pessimistic). The ten worst differences, 48 to 55 ps, are register inputs
in the selector and the configuration block, with about 50 ps less slack
at global route than extracted, so the estimate errs to the safe side
there. Global
routing now repairs setup to a 45 ps margin, read at the 99th percentile
of the critical endpoints with those values (Timing margins). The target
stays open.
