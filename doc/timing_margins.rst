Timing margins
==============

Setup is signed off at the SS corner (0.63 V, 100 C) in the ``func`` mode,
on parasitics that OpenRCX extracts from the detailed route with the
platform's extraction rules. The stages before it time the block on an
estimate. Placement and the clock tree apply one resistance and one
capacitance per um to the Steiner length of each net (``set_wire_rc``), and
global routing applies the value of each layer to the length of each guide
(``set_layer_rc``). Each stage repairs setup to a margin above zero that
covers the error of its estimate against the extraction.

All figures below are at SS in the ``func`` mode with ``scan_en`` held at 0,
and with propagated clocks once the tree is built.

Parasitic estimates
-------------------

The resistance and capacitance per um that global routing assumes for each
routing layer must lie within 5% of what OpenRCX extracts on this block. The
flow reads the platform's setRC.tcl and then replaces M2 to M7 with the
values read on OpenRCX's network of run R6 (flow/layer_rc.tcl, since
commit 25149d4). M1 and the vias keep the platform's values, which OpenRCX
itself uses (17.2 ohm a cut on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on
V6, no via capacitance). Read as described below, they are within 1.2% of
the extraction on every signal layer of closure run R9, so the target is
met. The values fitted on R2, which the flow carried before, were 9 to 25%
light in capacitance on M2 to M6 and 4.9% light in resistance on M2
(Closure runs below).

``make rc-correlation`` extracts the routed database and reads the RC
network that OpenRCX leaves in it, resistor by resistor. OpenRCX merges wire
pieces and vias in series into one resistor of up to 50 ohm, so each
resistor is split back into its pieces by walking the routed wire. A
resistor carries its own ground capacitance, and each coupling capacitance
hangs on the node that ends the resistor whose wire it was measured on, so
both are booked to that resistor's layer. Via resistance is read on the
resistors that hold one via alone. A resistor that spans several layers is
shared out over them in proportion to length times the value of that
layer's single-layer resistors (23% of the resistors, mostly on M2 and M3).
The value of a layer is the sum over its wire divided by its routed length,
with wire ends, fringe and the coupling at pins included.

The check compares every net's summed resistance, ground and coupling
capacitance with its totals in the SPEF of the same extraction (within
0.5%) and each layer's length with the routed length (within 1%). It fails
on either, and when a signal layer from M2 to M7 is more than 5% off in
resistance or capacitance. Clock nets are listed but not judged, because
the estimate has no values of its own for the tree's non-default rule
(on R6 their capacitance per um lies within 4% of the signal value on M2
and M3 and 13 to 15% below it on M4 to M6, where the rule's wider spacing
takes off coupling).

.. csv-table:: Signal layers read on the closure routes R6 and R7
   :header: Layer, R on R6 (ohm/um), R on R7 (ohm/um), C on R6 (fF/um), C on R7 (fF/um), C R7 against R6, C in the flow against R6

   M2, 31.17, 31.17, 0.1753, 0.1753, 0.0%, 0.749
   M3, 32.38, 32.38, 0.1576, 0.1576, 0.0%, 0.908
   M4, 18.38, 18.38, 0.1898, 0.1901, +0.2%, 0.885
   M5, 19.15, 19.16, 0.1790, 0.1800, +0.6%, 0.893
   M6, 11.92, 11.93, 0.2129, 0.2117, -0.6%, 0.914
   M7, 12.56, 12.56, 0.1830, 0.1889, +3.2%, 0.995

The values read on R6 hold on R7 within 0.6% on M2 to M6 and 3.2% on M7,
whose routed length grew by 22% between the two routes, although R7 was
built with other layer values and a different clock tree. Up to R7 the
check fitted whole nets instead: the nets with 90% of their length on one
layer against that length, their via count and a constant. That fit moved
by up to 17% between the same two routes, because its constant and via
terms traded against the slope, and it put the wire ends and the coupling
at pins into the constant, which the estimate never applies. Its values lay
9 to 25% below the reading in capacitance on M2 to M6, and 4.9% below in
resistance on M2, where every wire piece adds its end extension (0.52 ohm).
The fit now runs as ``make rc-regression``. It writes the net table of the
endpoint breakdown and prints its values beside the check without judging
them.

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
     - 172.5 ps on R2, rounded up to 5 ps
   * - Clock tree
     - placement estimate
     - propagated
     - 112 ps
     - 112.3 ps on R3 (180.7 ps on R2, not applied, see below)
   * - Global route
     - global route estimate, layer values read on R6
     - propagated
     - 45 ps, repaired twice (before and after legalisation)
     - 40.9 ps on R6, timed again with the layer values read on R6 (100.3 ps on R2 with the layer values of R2, the margin until the third attempt)
   * - Detailed route
     - extracted
     - propagated
     - 0
     - sign-off

The margin of a stage is the 99th percentile of the slack at that stage less
the extracted slack, over the critical endpoints (register D pins, macro
data inputs and output ports whose extracted slack is below 100 ps). On R2
there were 2,952 critical endpoints out of 11,469. The margins give no
credit for repair in a later stage. R2 was built with margins of 50 ps at
placement and 60 ps at the clock tree and with the east-side layer values,
and ``make stage-margins`` gave:

.. csv-table:: Slack at the stage less the extracted slack on run R2 (ps)
   :header: Stage, WNS at the stage, "Median, all", "95th percentile, critical", "99th percentile, critical", "Largest, critical"

   Placement, +45.6, 54.6, 152.6, 172.5, 216.4
   Clock tree, +50.6, 23.1, 161.8, 180.7, 195.0
   Global route, +0.2, 20.5, 100.9, 114.2, 125.4

The clock tree does not take the margin that R2 asks of it. A repair to
185 ps had not ended after 38 minutes on 1,511 endpoints (run C5). The
closure route R3 asks 112.3 ps (140.1 ps at placement, 82.8 ps at global
route), and the flow takes 112 ps. Placement leaves the tree at +121.1 ps
before repair, so the repair finds nothing to do at that margin, and the
database is the same as with the 60 ps of earlier runs (run C9). Placement
and global routing keep the larger margins that R2 asked.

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

.. csv-table:: Endpoints of run R2 within 25 ps of their extracted slack
   :header: Layer values at global route, Within 25 ps, "99th percentile, critical (ps)"

   East-side sample (as routed), 56.0%, 114.2
   Fitted on R2 (in the flow), 66.0%, 100.3
   "Fitted on R2, pin and via correction, capacitance x1.02", 92.0%, 45.5

With the sample values the register endpoints fared worst (47.8% within
25 ps, macro inputs 82.8%, outputs 95.4%). Global routing times the block
fast. With the values fitted on R2 the median endpoint is 16.8 ps faster at
global route than after extraction. Most of this is pin and via
capacitance (20.9 ps at the median). The estimate carries only its own
pin-stub terms and no via capacitance, where OpenRCX gives 0.049 fF a via on
R2. The rest of the spread is coupling, which is 58.5% of the
extracted signal capacitance on R2 and varies from net to net in a way that
the guides cannot show.

The best of three attempts on R2 applies a pin and via correction and scales
all capacitance by 1.02, and reaches 92.0%. Without coupling it would reach
99.7%. The correction cannot be given to the estimator, because
``set_layer_rc`` refuses a via capacitance (EST-0206) and parasitics read
from a corrected SPEF do not follow the netlist through repair. Scaling the
layer capacitance instead (85.6% at 1.12 on every layer, 87.3% with the
best scale per layer) breaks the 5% per-layer target. The target is
therefore open at 92.0%, and the flow covers the error with the global route
margin. The run record Endpoint slack at global route against extraction
gives the breakdown by cause.

Closure run
~~~~~~~~~~~

On the closure route R5, with the layer values fitted on R2 in the flow,
and judged by the dominant-layer fit then in use, resistance holds within
1.5% on every signal layer and capacitance within
5% on M2, M3, M4 and M6. M5 reads 7.1% and M7 8.6% light (26 nets on M7),
and 68.4% of the endpoints lie within 25 ps of their extracted slack after
global routing. The stage margins that R5 asks are below those in the flow,
except at the clock tree by 1.7 ps, which the tree's own slack before repair
covers.

.. csv-table:: Slack at the stage less the extracted slack on run R5 (ps)
   :header: Stage, WNS at the stage, "Median, all", "95th percentile, critical", "99th percentile, critical", Margin in the flow

   Placement, +151.2, 54.1, 130.4, 141.7, 175
   Clock tree, +109.9, 12.7, 108.7, 113.7, 112
   Global route, +99.6, 13.1, 76.2, 78.5, 100
   Detailed route, +22.3, 0.0, 0.0, 0.0, 0

R5 has 397 critical endpoints of 11,469. The signed-off run R6 is R5 bit for
bit up to the detailed route, and its repair stage rerouted 138 nets; its RC
correlation and endpoint figures equal R5's, and its setup at SS is the same
+22.3 ps, so the table stands for R6. The run record Closure route of the
frozen RTL (runs/closure_route.rst) gives the other figures of the closure
runs.

Layer values fitted on R6 (run R7, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt at the per-layer target put the values fitted on R6 into
the flow and confirmed them on the next full route, R7. Timed again with
them, R6's global route asked a margin of 68.5 ps at the 99th percentile of
the critical endpoints (78.5 ps with R2's values), and 74.2% of its
endpoints lay within 25 ps; the flow kept its 100 ps margin for R7. On R7
resistance held within 0.1% and capacitance within 5% on M2, M3, M4 and
M6, but M5 read 15.6% heavy and M7 6.9% light, and endpoint slack after
global routing reached 76.5%.

.. csv-table:: Capacitance fitted per layer on the full routes (fF/um)
   :header: Layer, R2, R3, R6, R7

   M2, 0.1313, 0.1266, 0.1300, 0.1242
   M3, 0.1431, 0.1450, 0.1456, 0.1406
   M4, 0.1679, 0.1777, 0.1728, 0.1704
   M5, 0.1598, 0.1744, 0.1721, 0.1489
   M6, 0.1946, 0.1992, 0.1964, 0.1985
   M7, 0.1821, 0.2166, 0.1991, 0.2139

The fit over the nets with 90% of their length on one layer moves by 17%
on M5 and by 19% on M7 between routes, more than the target allows to any
single value; the cross-check fit over every net gave M5 0.1689 and 0.1684
and M7 0.1797 and 0.1869 on R6 and R7. R7's clock tree, which estimates
its wires with the M5 value, also came out with a wider spread (34.0
against 25.2 ps), its global route read 68.7 ps short before repair, and
its routed stage had four hold misses at FF whose repair took the repair
stage into its branch for added cells, which did not converge. The flow
therefore carries the values fitted on R2 again, with which R6 was signed
off, and the target stays open after two attempts (the values of R3, runs
C8 and G8, and those of R6, run R7). The runs are in the run record Closure
route of the frozen RTL.

Layer values read on R6 (third attempt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed again with the values read on R6, R6's own global route gives 84.6%
of the endpoints within 25 ps of their extracted slack (68.4% with R2's
values) and asks a global-route margin of 40.9 ps at the 99th percentile of
the critical endpoints (largest 41.6 ps). Global routing with these values
reads the placed block up to 33% heavier than before, and in scratch runs
from the same placement as R8 the repair to a 45 ps margin was followed by a hold
repair and legalisation that took setup back to +0.9 ps (run G9c). The
clock tree estimates its wires with the M5 value, so its estimate is set
apart from the layer values before they change: with the M5 value read on
R6 the register clock spread grew from 25.2 to 31.6 ps (run G9), and with
the clock estimate kept at the M5 value fitted on R2 it stayed at R6's. The
loss to +0.9 ps came from legalising the repairs' buffers, which moved
cells by up to 20.8 um; a second setup and hold repair after that
legalisation, which found three endpoints under the margin, closed global
routing at +45.1 ps and +10.0 ps of hold at FF (run G10). The values, the
pinned clock estimate and the second repair pass are in the flow since
commit 25149d4, with the repair stage's slew repair run only where a pin
breaks its limit. Closure run R9, built with them from an empty build,
reads within 1.2% of them on every signal layer from M2 to M7 on its
detailed route, so the check passes, and endpoint slack after global
routing reaches 87.18% within 25 ps. The repair stage changed nothing on
R9's route, and R9 signed off at +7.2 ps of setup at SS and +5.2 ps of
hold at FF (run record Closure route of the frozen RTL).

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make rc-correlation``
     - extracts the routed database, reads each layer's resistance and capacitance from the extracted network, and fails when a signal layer from M2 to M7 is more than 5% off, or when the network does not add up to the SPEF or to the routed lengths
   * - ``make rc-correlation-bad``
     - shows that check failing on an estimate with the M5 capacitance halved, on a SPEF with every resistance and capacitance scaled by 1.5, and on a missing database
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
``LAYER_RC`` names the file of layer values in force. The SPEF that
``estimate_parasitics -spef_file`` writes leaves the capacitance of pin
nodes out of its ``*CAP`` lines, so the checks time the global route from
the estimate in memory and use that SPEF only for net totals.
