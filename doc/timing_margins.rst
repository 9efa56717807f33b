Timing margins
==============

Setup is signed off at the SS corner (0.63 V, 100 C) in the ``func`` mode,
on parasitics that OpenRCX extracts from the detailed route with the
platform's extraction rules. The stages before it time the block on an
estimate. Placement and the clock tree apply one resistance and one
capacitance per um in each routing direction to the Steiner tree of each net
(``set_wire_rc``), and global routing applies the value of each layer to the
length of each guide (``set_layer_rc``). Each stage repairs setup to a margin
above zero that covers the error of its estimate against the extraction.

All figures below are at SS in the ``func`` mode with ``scan_en`` held at 0,
and with propagated clocks once the tree is built.

Parasitic estimates
-------------------

The resistance and capacitance per um that placement and global routing
assume must lie within 5% of what OpenRCX extracts on this block, for each
layer where the stage takes a value per layer and for each direction where
it takes one value per direction. The estimates are set in
flow/layer_rc.tcl.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Values
   * - Global route
     - ``set_layer_rc`` on M2 to M7
     - read on OpenRCX's network of run R6
   * - Placement and clock tree, signal nets
     - ``set_wire_rc -signal``, horizontal and vertical
     - means of the layer values, weighted by R6's routed signal length on each layer
   * - Clock tree, clock nets
     - ``set_wire_rc -clock``, one value
     - the M5 value fitted on run R2
   * - Every stage
     - M1 and the vias
     - the platform's (17.2 ohm a cut on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6, no via capacitance), which OpenRCX also uses

.. csv-table:: Signal layers on the detailed route of run R10
   :header: Layer, Routed length (um), R extracted (ohm/um), R in the flow, C extracted (fF/um), C in the flow, C flow over extracted

   M2, "77,860", 31.18, 31.17, 0.1737, 0.1753, 1.009
   M3, "121,593", 32.39, 32.38, 0.1564, 0.1576, 1.008
   M4, "104,348", 18.37, 18.38, 0.1863, 0.1898, 1.019
   M5, "71,208", 19.14, 19.15, 0.1766, 0.1790, 1.014
   M6, "113,252", 11.91, 11.92, 0.2091, 0.2129, 1.018
   M7, "10,819", 12.55, 12.56, 0.1732, 0.1830, 1.057

Resistance holds within 0.1% on every layer and capacitance within 1.9% on
M2 to M6. M7 reads 5.7% heavy in capacitance, so the target is missed on
that layer. M7 carries 2% of the signal wiring, and its capacitance follows
its neighbours: it read 0.1830 fF/um on R6 and 0.1889 fF/um on R7 (Closure
route of the frozen RTL, in runs/).

.. csv-table:: Placement and clock-tree estimates on the detailed route of run R10
   :header: Nets, Direction, Layers, Routed length (um), R extracted (ohm/um), R estimate, C extracted (fF/um), C estimate, R ratio, C ratio

   signal, horizontal, "M2, M4, M6", "295,459", 19.27, 19.10, 0.1917, 0.1951, 0.991, 1.018
   signal, vertical, "M3, M5, M7", "203,619", 26.70, 26.20, 0.1644, 0.1671, 0.981, 1.017
   clock, horizontal, "M2, M4, M6", "12,810", 23.22, 19.01, 0.1716, 0.1598, 0.818, 0.931
   clock, vertical, "M3, M5, M7", "8,866", 27.99, 19.01, 0.1490, 0.1598, 0.679, 1.072

The signal estimate of placement and the clock tree holds within 2% in both
directions. The platform's single value, which the flow applied before R10,
reads 1.68 and 1.21 times the extracted resistance in the two directions
(``make rc-correlation-bad``).

The clock estimate is one value for both directions, taken from M5, where
the trunks run. Most of the clock wiring runs on M2 to M4 (79% of
its length on R10), where the resistance is up to 1.7 times M5's, so the
estimate reads 18.2% and 32.1% light in resistance and misses the target.
The tree is built with that value, and global routing and extraction time
it with the wiring as routed, so the miss shows in the tree's balance and
in the clock-tree stage's own timing, which its margin covers (R10 asks
92.8 ps of the 112 ps). A value per direction read on R10
(23.2 and 28.0 ohm/um, 0.172 and 0.149 fF/um) would meet the target on a
route like R10's, but it builds another tree, and it is not in the flow
until a layout has been made with it.

``make rc-correlation`` extracts the routed database and reads the RC
network that OpenRCX leaves in it, resistor by resistor. OpenRCX merges wire
pieces and vias in series into one resistor of up to 50 ohm, so each
resistor is split back into its pieces by walking the routed wire. A
resistor carries its own ground capacitance, and each coupling capacitance
hangs on the node that ends the resistor whose wire it was measured on, so
both are booked to that resistor's layer. Via resistance is read on the
resistors that hold one via alone. A resistor that spans several layers is
shared out over them in proportion to length times the value of that
layer's single-layer resistors. The value of a layer is the sum over its
wire divided by its routed length, with wire ends, fringe and the coupling
at pins included. The value of a direction is the mean of its layers from
M2 to M7, weighted by their routed length.

The check compares every net's summed resistance, ground and coupling
capacitance with its totals in the SPEF of the same extraction (within
0.5%) and each layer's length with the routed length (within 1%). It fails
on either, when a signal layer from M2 to M7 is more than 5% off in
resistance or capacitance, and when the signal or clock estimate of
placement and the clock tree is more than 5% off in either direction.
Clock nets are not judged per layer, because global routing has no layer
values for the tree's non-default rule.

Stage setup margins
-------------------

Each stage repairs setup to the margin below, which is the slack that its
worst endpoint must keep for the block to close after extraction without
help from a later stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Clocks
     - Margin in the flow
     - Derived from
   * - Placement
     - ``set_wire_rc -signal``
     - ideal
     - 175 ps
     - 172.5 ps on R2 with the platform's single value, rounded up to 5 ps; R10 asks 123.6 ps
   * - Clock tree
     - placement estimate, clock nets with ``set_wire_rc -clock``
     - propagated
     - 112 ps
     - 112.3 ps on R3; R10 asks 92.8 ps
   * - Global route
     - global route estimate
     - propagated
     - 45 ps, repaired twice (before and after legalisation)
     - 40.9 ps on R6 timed again with the layer values read on R6; R10 asks 33.9 ps
   * - Detailed route
     - extracted
     - propagated
     - 0
     - sign-off

The global-route margin was set when the layer values read on R6 came into
the flow, the third attempt at the per-layer target (run record Closure
route of the frozen RTL).

The margin of a stage is the 99th percentile of the slack at that stage less
the extracted slack, over the critical endpoints (register D pins, macro
data inputs and output ports whose extracted slack is below 100 ps). It
gives no credit for repair in a later stage. ``make stage-margins`` gives on
run R10:

.. csv-table:: Slack at the stage less the extracted slack on run R10 (ps)
   :header: Stage, WNS at the stage, "Median, all", "95th percentile, all", "95th percentile, critical", "99th percentile, critical", "Largest, critical", Margin in the flow

   Placement, +148.8, 45.5, 101.0, 121.4, 123.6, 124.0, 175
   Clock tree, +119.5, 9.2, 56.7, 91.7, 92.8, 93.8, 112
   Global route, +61.9, -10.2, 14.4, 32.6, 33.9, 34.0, 45
   Detailed route, +37.4, 0.0, 0.0, 0.0, 0.0, 0.0, 0

R10 has 162 critical endpoints of 11,469, and its detailed route is the
route before the repair stage. Every stage's margin covers what R10 asks of
it. The placement margin was derived on R2 with the platform's single
value. With the correlated estimate, R10 asks 123.6 ps at placement, and
the 175 ps in the flow covers it with 51 ps to spare. The margins stay as
they are until a route asks more than one of them.

Endpoint correlation after global routing
-----------------------------------------

After global routing, at least 95% of the endpoints must lie within 25 ps of
their setup slack on the extracted layout. ``make endpoint-slack`` times the
global-routed database with ``estimate_parasitics -global_routing`` and the
routed database with its extracted SPEF. Scan inputs are left out, because
their paths are one short hop from the previous flop and would pad the share
with endpoints that cannot miss. The check fails when a database or the SPEF
is missing, when a net with a load has no extracted parasitics, or when the
two endpoint sets differ by more than 2%.

On the detailed route of R10, 85.74% of the endpoints lie within 25 ps,
so the target is missed (87.18% on R9).

Global routing times the block fast. Most of the difference is pin and via
capacitance, for which the estimate carries only its own pin-stub terms and
no via capacitance, where OpenRCX gives 0.049 fF a via. The rest is
coupling, which is 58.5% of the extracted signal capacitance (run R2) and
varies from net to net in a way that the guides cannot show. A pin and via
correction with all capacitance scaled by 1.02 reached 92.0% on R2, and
without coupling the share would reach 99.7%. The correction cannot be given
to the estimator, because ``set_layer_rc`` refuses a via capacitance
(EST-0206) and parasitics read from a corrected SPEF do not follow the
netlist through repair. Scaling the layer capacitance instead (85.6% at 1.12
on every layer, 87.3% with the best scale per layer) breaks the 5% per-layer
target. The target therefore stays open, and the global-route margin covers
the error. The run record Endpoint slack at global route against extraction
gives the breakdown by cause.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make rc-correlation``
     - extracts the routed database, reads each layer's resistance and capacitance from the extracted network, and fails when a signal layer from M2 to M7 or a direction of the placement and clock-tree estimates is more than 5% off, or when the network does not add up to the SPEF or to the routed lengths
   * - ``make rc-correlation-bad``
     - shows that check failing on an estimate with the M5 capacitance halved, on a SPEF with every resistance and capacitance scaled by 1.5, on the platform's single placement value and on a missing database
   * - ``make rc-regression``
     - fits the extracted net totals against routed length, vias and a constant, prints the per-layer fit and the whole-net ratios without judging them, and writes the net table of the endpoint breakdown
   * - ``make endpoint-slack``
     - compares the setup slack of every endpoint at global route with its extracted slack, and fails below 95% within 25 ps
   * - ``make endpoint-slack-bad``
     - shows that check failing on a SPEF with every resistance and capacitance scaled by 1.5, on a slack table without a tenth of its endpoints, on a SPEF without every fiftieth net, and on a missing SPEF
   * - ``make stage-margins``
     - prints the slack at each stage less the extracted slack from the placed, clock-tree, global-routed and routed databases
   * - ``make endpoint-breakdown``
     - splits the error at global route by cause

The databases are ``PLACE_DB``, ``CTS_DB``, ``GROUTE_DB`` and ``ROUTE_DB``
(by default the stage checkpoints under ``build/gneiss_ctx``), and
``LAYER_RC`` names the file of estimates in force. The SPEF that
``estimate_parasitics -spef_file`` writes leaves the capacitance of pin
nodes out of its ``*CAP`` lines, so the checks time the global route from
the estimate in memory and use that SPEF only for net totals.
