RC correlation
==============

The flow's wire estimates were compared with OpenRCX on the placed, clock-tree
and global-routed databases of a route trial of the current flow scripts
(WNS -1.9 ps at placement, -19.6 ps after the clock tree and -0.8 ps at
global route, in the ``func`` mode at SS). The trial's detailed route did not
finish, so no routed database of the full block exists yet. The east side of
its global-routed database (cell centres east of x = 128 um, 23,069
instances) was therefore routed again on its own, in two passes at 4 threads
(about 95 minutes, 1,317 violations left), and extracted with the platform's
rules. ``scripts/rc_correlation.tcl`` read that database and SPEF::

  kind    layer  nets  est_ohm_um  ext_ohm_um  r_ratio  all_net  est_ff_um  ext_ff_um  c_ratio  all_net  fixed_r  fixed_c  result
  signal  M2      101       46.23       29.69    1.557    31.02     0.1845     0.1522    1.212   0.1435    44.4%    11.1%  OFF
  signal  M3      308       36.33       31.25    1.162     31.8     0.1540     0.1335    1.154   0.1359    36.5%    10.5%  OFF
  signal  M4      179       20.31       18.02    1.127    17.44     0.1894     0.1790    1.058   0.1688    39.2%    -0.1%  OFF
  signal  M5      118       19.30       19.11    1.010    18.38     0.1716     0.1603    1.070   0.1614    20.7%    -0.6%  OFF
  signal  M6      110       11.86       11.86    1.001    10.79     0.1761     0.1757    1.002   0.1782    35.8%     1.3%  within
  signal  M7        2       12.53           -        -     11.1     0.1470          -        -   0.1511  too few nets, not judged
  FAIL rc_correlation: M2, M3, M4, M5 off by more than 5%

The via terms of the fits came out at 14 to 18 ohm a via, against the
platform's 17.2 ohm for V1 to V3. A test with 3,000 isolated wires, each
run on one layer from a short M2 stub, gave the same resistance per um within
1% on every layer (29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um from M2 to
M7), so the resistance gap is the platform's values, not the sample. The
platform gives V4 and V5 11.8 ohm and V6 and V7 8.2 ohm, and the extraction
gave a V2 via 17.2 ohm, so the vias needed no correction.

The sample held 21,870 nets. Nets that crossed the cut kept their pins on
the east side only. The all-net fit, printed beside the dominant-layer fit
as a cross-check, agreed with it within 10% on every fitted layer. The
clock nets of the sample were cut from their tree and were not fitted.

Cause
-----

The platform's values were fitted on other designs, and resistance on M2 to
M4 is well above what the kit's extraction rules give at minimum width.
Capacitance on the lower layers is high as well. At global route every
endpoint of this block is therefore slower than it will be once extracted.
Timed again with the fitted values, the global-routed database moves from
WNS -0.8 ps to +19.2 ps, by 21.5 ps at the median endpoint.

Fix
---

The values that meet the target on the fitted layers are to replace M2 to
M6 in the flow's ``set_layer_rc``, and M7 keeps the platform's value until a
full route gives it enough nets::

  set_layer_rc -layer M2 -resistance 2.96853E-02 -capacitance 1.52226E-01
  set_layer_rc -layer M3 -resistance 3.12476E-02 -capacitance 1.33459E-01
  set_layer_rc -layer M4 -resistance 1.80176E-02 -capacitance 1.79046E-01
  set_layer_rc -layer M5 -resistance 1.91117E-02 -capacitance 1.60342E-01
  set_layer_rc -layer M6 -resistance 1.18551E-02 -capacitance 1.75747E-01

Resistance follows the drawn width, but capacitance depends on the
neighbours and must be measured again on a full route. This record changes
no flow file, but the global-routed database was timed with these values to
see their effect, and the first stage margins came from these runs (Stage
margins from the sample, below).

.. list-table::
   :header-rows: 1

   * - Global-routed database at SS
     - Platform values
     - Fitted values
   * - WNS (ps)
     - -0.8
     - +19.2
   * - TNS (ps)
     - -1
     - 0
   * - Failing endpoints
     - 2
     - 0
   * - Clock-tree netlist at global route, WNS (ps)
     - -91.3
     - -38.7
   * - Clock-tree netlist at global route, TNS (ps)
     - -13,833
     - -879
   * - Clock-tree netlist at global route, failing endpoints
     - 690
     - 120
   * - Endpoints within 25 ps of the fitted timing
     - 60.2%
     - 100% by definition

Whole nets
----------

Whole nets were compared as well, to see that the values per um add up. The
global route estimate of each net (``estimate_parasitics -global_routing``,
from the sample's own global route) was set against its extracted total, and
so was the estimate's value per um applied to the routed length, which
leaves out the difference between the guides and the final route.

.. list-table:: Whole signal nets of 10 um and more in the sample (2,654 nets), ratio to the extracted total
   :header-rows: 1

   * - Source
     - C, sum
     - C, median
     - C, 10% to 90%
     - R, sum
     - R, median
     - R, 10% to 90%
   * - Global route estimate
     - 1.102
     - 1.103
     - 0.93 to 1.40
     - 1.092
     - 1.101
     - 1.00 to 1.24
   * - Platform values on the routed length and vias
     - 1.032
     - 1.032
     - 0.90 to 1.24
     - 1.085
     - 1.080
     - 1.01 to 1.13
   * - Fitted values on the routed length and vias
     - 0.948
     - 0.938
     - 0.83 to 1.16
     - 0.987
     - 0.988
     - 0.98 to 1.00

With the fitted values the resistance of whole nets added up to within 1.3%.
The capacitance came out 5% low, which is the per-net constant of the fit
(pin and wire-end parts, about 11% of a short M2 or M3 net) that a value per
um cannot carry. The global route estimate lay a further 7% above the
platform values on the routed length, because the guides are longer than the
final wires.

The single values of placement and the clock tree were set against the
extracted total over the routed length, vias taken off. The signal value was
32% high in resistance and 4% high in capacitance. The platform's clock value
of 51.40 ohm/um was more than twice the extracted 23.9 ohm/um, and the clock
tree script's M5 value (19.30 ohm/um, 0.1716 fF/um) was 19% low in
resistance and 10% high in capacitance against the clock nets.

Stage margins from the sample
-----------------------------

No routed database of the full block existed, so the extracted slack was
stood in for by the global-routed database timed with the fitted values. For
each stage the slack at that stage less the slack of this reference was taken
at the endpoints whose reference slack is below 100 ps (register D pins,
macro data inputs and output ports, propagated clocks once the tree is
built). The margin was the 99th percentile of that difference, rounded up
to 5 ps. Placement had left 3 failing endpoints (TNS -3 ps) and the clock
tree 52 after its repair (TNS -270 ps).

.. list-table:: Slack at the stage less the reference slack at critical endpoints, east-side sample (ps)
   :header-rows: 1

   * - Stage
     - Reference
     - Median, all
     - 95th percentile
     - 99th percentile
     - Largest
   * - Placement
     - clock-tree netlist at global route, fitted values
     - 22.7
     - 37.8
     - 46.8
     - 70.6
   * - Clock tree
     - clock-tree netlist at global route, fitted values
     - -4.2
     - 20.9
     - 58.7
     - 95.2
   * - Global route
     - the same database, fitted values
     - -21.5
     - -19.8
     - -18.0
     - -16.6

This gave 50 ps at placement and 60 ps at the clock tree. Global routing kept
no margin once it took the fitted values, since it was then the reference
itself. That reference was a little pessimistic, because its guides are about
7% longer than the final wires. The placement and clock-tree margins came from
the wires that global routing adds around the keep-out, under the banks and on
the read-context fanout (run record Global route detours and the read-context
fanout), less the overestimate of the platform values, which partly cancel.
The clock tree needed more than placement because its repair had already spent
the slack that the placement estimate showed on the worst paths. The repair at
global route, which took the clock-tree netlist from -91.3 ps to -0.8 ps, was
given no credit.

These margins went into the flow with the fitted values (runs P8, C4 and
G4). They did not cover the worst endpoint, which the clock tree left at
+60.6 ps and global routing found at -128.8 ps, but they kept the repair at
global route short (run record Repair at global route). Measured against the
extraction of R2 they were two to three times too small (Timing margins,
Stage setup margins).

The derivation was made while the flow repaired setup with ``scan_en`` free,
which showed setup met on a clock-tree database whose ``func`` mode had a
WNS of -19.6 ps. Every figure in this record is in the ``func`` mode.

Checks
------

``make endpoint-slack`` and ``make endpoint-slack-bad`` were run with the
global-routed database standing in on both sides, the second side read through
the SPEF that ``estimate_parasitics -spef_file`` wrote. All 11,166 endpoints
were within 25 ps (PASS), at a median of -10 ps, which is the capacitance of
pin nodes (about 0.1 fF a net) that this SPEF leaves out. The bad-input target
failed all four cases as it should (every R and C scaled by 1.5, a tenth of
the endpoints dropped, every fiftieth net dropped from the SPEF, no SPEF)::

  FAIL endpoint_slack: 3.31% of 11166 endpoints within 25 ps of their extracted slack, 95% required
  FAIL endpoints: the two sets differ by 9.99%, more than 2.0%
  FAIL inputs: 1251 loaded drivers of build/flow3/7_groute.odb have no parasitics in build/rc/standin/bad/holed.spef
  FAIL inputs: missing build/rc/standin/bad/missing.spef

``make rc-correlation`` on the routed east side gave the per-layer table
above and failed, as it must while layers are off.

Not checked: the per-layer capacitance on the full route, M7 and the clock
nets (too few in the sample), the endpoint correlation on an extracted full
layout, and the margins against extraction itself. The fitted global route
timing predicts 60% of the endpoints within 25 ps with the platform values
(58% of the register endpoints and 65% of the macro inputs), so
``make endpoint-slack`` is expected to fail on the first full route until the
flow takes the fitted values.

Full route
----------

Run R2 gave the first detailed route of the whole block (86 violations
left), and ``make rc-correlation`` was run on it with the fitted values in
the flow::

  kind    layer  nets  est_ohm_um  ext_ohm_um  r_ratio  all_net  est_ff_um  ext_ff_um  c_ratio  all_net  fixed_r  fixed_c  result
  signal  M2      374       29.69       29.63    1.002     32.6     0.1522     0.1313    1.159   0.1004    42.5%    23.4%  OFF
  signal  M3      921       31.25       31.19    1.002    32.68     0.1335     0.1431    0.933   0.1193    35.4%     9.7%  OFF
  signal  M4      518       18.02       17.95    1.004    17.73     0.1790     0.1679    1.067   0.1777    38.9%    13.0%  OFF
  signal  M5      251       19.11       19.01    1.006    17.86     0.1603     0.1598    1.003   0.1744    25.3%    10.3%  within
  signal  M6      579       11.86       11.88    0.998    11.24     0.1757     0.1946    0.903   0.1999    31.1%    10.5%  OFF
  signal  M7       29       12.53       12.69    0.987    10.94     0.1470     0.1821    0.808   0.1929    22.6%     1.4%  OFF
  FAIL rc_correlation: M2, M3, M4, M6, M7 off by more than 5%

Resistance now lies within 1.3% on every layer, M7 included, which confirms
the sample. Capacitance does not: the east side's sample had fewer
neighbours than the full block, where M3, M6 and M7 carry 7 to 19% more per
um and M2 16% less. Over whole nets of 10 um and more the global-route
estimate gives 0.895 of the extracted capacitance (median 0.898), so global
routing times the block fast, which is part of the 116 ps that setup lost
between global route and extraction. The values that would meet the target
on this route are::

  set_layer_rc -layer M2 -resistance 2.96328E-02 -capacitance 1.31308E-01
  set_layer_rc -layer M3 -resistance 3.11939E-02 -capacitance 1.43065E-01
  set_layer_rc -layer M4 -resistance 1.79468E-02 -capacitance 1.67851E-01
  set_layer_rc -layer M5 -resistance 1.90056E-02 -capacitance 1.59838E-01
  set_layer_rc -layer M6 -resistance 1.18777E-02 -capacitance 1.94601E-01
  set_layer_rc -layer M7 -resistance 1.26901E-02 -capacitance 1.82065E-01

They were not put into flow/layer_rc.tcl at once, because the next run also
changed the power grid over the macros, which moves the M6 and M7 neighbours
again. They went in with that grid for the closure run (run record Closure
route of the frozen RTL).

Since commit 25149d4 the flow carries the values read segment by segment on
OpenRCX's network of run R6 (runs G10 and R9 in the run record Closure
route of the frozen RTL). On closure run R9, ``make rc-correlation``
passes: resistance within 0.1% and capacitance within 0.7% on M2 to M6,
capacitance 1.2% light on M7.
