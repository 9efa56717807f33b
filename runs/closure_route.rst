Closure route of the frozen RTL
===============================

The closure run takes the frozen RTL (0c63dc8) through the flow again with
the changes that run R2's sign-off asked for: the outline held at its frozen
size, the macro grid of runs/power_grid.rst, port buffers at every data pin,
the layer values fitted on R2's full route, stage setup margins from the
correlation, the M6 derate and load report at global route, and the
detailed router without its iteration cap.

Placement
---------

Run P9 stopped after global placement on the port-buffer check, which
required a buffer on every data port::

  [INFO RSZ-0027] Inserted 280 BUFx4_ASAP7_75t_L input buffers.
  [INFO RSZ-0028] Inserted 175 BUFx4_ASAP7_75t_L output buffers.
  Error: place.tcl, 120 2 ports without a buffer: {pipe_read_context[1]} scan_en

``buffer_ports`` skips a few ports (here ``scan_en``, which drives 8,905 scan
enables, and one read-context bit), although neither was under case
analysis at that point. Run P10 gave those two to ``insert_buffer``, which
crashed (signal 11 in ``odb::dbBlock::makeNewInstName``). From P11 on, the
flow builds those buffers by odb: a BUFx4 instance, a new inner net, the
loads moved onto it. A test on the power-grid database confirmed the path on
``scan_en`` before P11 started. P11 placed 468 port buffers (two by odb) and
held their port nets.

With a 175 ps setup margin the placement repair resized 2,079 cells (1,770
of them to SLVT) and added 162 buffers, and ended at +155.0 ps with 171
endpoints still inside the margin. The SLVT share after placement is 6.8%
(limit 35%). The placed area is 12,910 um2 (50% of the core).

Clock tree
----------

Run C5 asked the clock tree for the 185 ps that the stage-margin table of R2
gives it. The tree started at +121.1 ps with 1,511 endpoints inside the
margin, and after 38 minutes of repair (``repairSetup_Legacy``, no progress
line printed) the run was stopped. Run C6, with the 60 ps margin of earlier
runs, was stopped by mistake during its hold repair. Run C7 repeated it. The
tree needed no setup repair, and hold repair took FF from -68.2 ps on 1,630
endpoints to met::

  clk  ss  late  registers  8650  275.1  285.1  300.3  25.2
  clk  ss  late  macros       17  284.7  291.9  297.3  12.6

The correlation's 185 ps is therefore not applied at the clock tree. The
placement margin already left the tree at +121 ps, and global routing
repairs with the margin it needs against extraction.

The rows behind bank 2's second macro, between it and the park store, stay
open. They hold the operand merge north of the keep-out, where the
specification's floorplan puts it next to the operand pins, and on R2 the
registers placed both sides of that macro were mostly those of banks 0 and
3 feeding it, not bank 2's own channel logic. Closing the rows would move the
merge away from its pins without taking the operand bus off that macro. The
relief was put into the grid instead.

Global route
------------

Run G5 routed C7 without overflow (30.1% of the resources, M6 33.5%, M7
4.4%). Setup at SS was met before repair (+5.8 ps on the fitted layer
values), and the repair to the 100 ps margin resized 136 cells and added 23
buffers in a few minutes (+100.8 ps). Hold repair met FF from -16.0 ps on
449 endpoints. The M6 report, however, read the same loads as R2 over the
busiest macros, now against more tracks::

  macro                                    crossings  tracks load_pct
  bank\[2\].u_bank.u_macro_rs2.u_ram           433.8     499    86.9
  bank\[4\].u_bank.u_macro_rs1.u_ram           405.4     499    81.2
  bank\[5\].u_bank.u_macro_rs1.u_ram           456.6     499    91.5

The router used the tracks that the thinner grid freed instead of going
round, so three macros stood above the 80% at which detailed routing may
start. Run G6 derates M6 over every macro by a further fifth, on top of the
derate beside each strap pair.

Run G6 held the crossings down, but the router then took the bank read data
round the macros on M5 and M7 (M7 use rose from 4.4% to 10.5%, and 14 extra
iterations were needed to clear overflow), and setup before repair fell from
+5.8 ps to -182.3 ps at SS (TNS -47.8 ns)::

  corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps
  ss            -182.3      -47846.2        -81.9      -2248.7

G6 was stopped during its repair, and the macro-wide derate taken out again.
The detailed route starts from G5. Its gate stands at 92%, set from run R2:
R2 routed clean over bank 5's first macro at 87% by the same measure and
stalled over bank 2's second at 90%, where the tracks beside the straps had
been counted free, which G5 no longer does. No route above 87% had been seen
clean before this one.

Detailed route
--------------

Run R3 routed G5 without an iteration cap in 1 h 34 min at 8 threads (peak
24.2 GB) and ended clean::

  iteration   0   19,729 violations
  iteration   1    2,922
  iteration   2    2,270
  iteration   3       78
  iteration   4-5     38
  iteration   6-10     8
  iteration  11-15     4
  iteration  16        0
  detailed route violations: 0
  antenna violations: 0

From iteration 6 on the markers were M6 shorts and V5 and V6 cut spacing
over bank 2's second macro (x = 56.4 to 58.3 um, y = 106.8 to 108.8 um),
between the macro grid's M5 straps and just above its lower M6 pair, the
same macro where R2 had stalled. The stubborn-tile passes cleared them.
Timed on its own extraction, R3 met setup at SS by +26.1 ps and hold at FF
by +2.0 ps in the ``func`` mode.

Correlation on R3
-----------------

``make rc-correlation endpoint-slack stage-margins`` on R3, with G5, C7 and
P11 as the earlier stages::

  kind    layer  nets  est_ohm_um  ext_ohm_um  r_ratio  est_ff_um  ext_ff_um  c_ratio  result
  signal  M2      378       29.63       29.66    0.999     0.1313     0.1266    1.037  within
  signal  M3      975       31.19       31.24    0.999     0.1431     0.1450    0.986  within
  signal  M4      494       17.95       17.95    1.000     0.1679     0.1777    0.945  OFF
  signal  M5      242       19.01       18.95    1.003     0.1598     0.1744    0.916  OFF
  signal  M6      613       11.88       11.83    1.004     0.1946     0.1992    0.977  within
  signal  M7       26       12.69       12.39    1.025     0.1821     0.2166    0.841  OFF
  FAIL rc_correlation: M4, M5, M7 off by more than 5%

  FAIL endpoint_slack: 69.08% of 11469 endpoints within 25 ps of their extracted slack, 95% required

  stage   wns    median  p95_crit  p99_crit  max_crit   (ps, against R3's extraction)
  place   151.2  52.9    130.8     140.1     145.1
  cts     109.9  13.1    108.8     112.3     114.6
  groute   98.7  14.3     79.2      82.8      83.4

The values fitted on R2 hold on R3 in resistance (within 2.5% on every
layer) and in capacitance on M2, M3 and M6. The new grid moved M4, M5 and
M7: M5 now runs beside the macro grid's wide straps and M7 carries the
detours round the macros, and both gained neighbours. The values that R3
gives (M4 0.1777, M5 0.1744, M7 0.2166 fF/um) are for the next run to take
and another route to confirm. M7 rests on 26 nets.

The endpoint figure rose from 56.0% (R2) to 69.1%. The stage margins that R3
asks are 140 ps at placement, 112 ps at the clock tree and 83 ps at global
route, against the 175, 60 and 100 ps that the flow kept. The clock tree's
60 ps was enough here only because placement's 175 ps carried through.

Post-route repair
-----------------

The repair stage (make eco) started from R3 with its own SPEF. Its first run
stopped in ``repair_design`` with RSZ-3006, because the stage held the port
buffers themselves and a net that feeds an output buffer needed a buffer in
front of it. With only the port nets held (as placement leaves them), the
second run found 48 slew violations (20% margin) and 158 wires over 100 um,
added 194 buffers and resized 10 cells, needed no setup repair (+26.1 ps on
the route's SPEF) and added 157 hold buffers for the 10 ps margin. It
legalised 361 cells and unrouted 364 nets. The incremental detailed route
then went the wrong way::

  iteration 0   5,560 violations
  iteration 1     427
  iteration 2   5,886

It was stopped there, since the iteration cap of 8 would have carried
hundreds of violations into the layout. The repair stays in the flow, and
its incremental route is the open work. R3 was finished without it for
sign-off (``FINISH_FROM=build/gneiss_ctx/7_route.odb`` for flow/finish.tcl,
in a build folder of its own).

Sign-off of R3
--------------

``signoff run`` on R3 as finished (38 minutes at 4 jobs)::

  SIGNOFF FAIL gneiss_ctx (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical, record

Every failure but one was a row of the old pending list under which nothing
failed any more (routing, DRC, LVS, IR, setup, hold, port buffers), and the
record, whose slack and wire length moved from R2. The one real miss is slew
at SS: 27 pins over 320 ps, worst 359 ps at ``_074479_/A``, the misses that
the post-route repair was to fix. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Setup slack, func, SS
     - -115.8 ps
     - +26.1 ps
   * - Hold slack, FF
     - -2.2 ps
     - +3.0 ps
   * - Router markers, DRC markers, LVS shorts
     - 86, 4, 16
     - 0, 0, 0
   * - Slew misses at SS
     - 95
     - 27
   * - Unbuffered ports
     - 45
     - 0
   * - IR drop, VDD and VSS
     - 5.59%, 5.85%
     - 2.40%, 2.69%
   * - Power (workload, TT)
     - 129.0 mW
     - 129.1 mW
   * - Wire length
     - 565,300 um
     - 552,746 um
   * - Clock skew, port skew (SS)
     - not recorded
     - 46.8 ps, 25.1 ps

DRC ran on 56 of the die's 280 windows, as sign-off draws them.

Slew at global route against extraction
---------------------------------------

The post-route repair had to buffer R3's 27 slew misses because global
routing did not see them. The same pins read on G5's global-route
parasitics and on R3's extraction (``report_check_types -max_slew`` at SS,
both with the func SDC)::

  pin                                  G5 estimate  R3 extracted  ratio
  _074479_/A (NOR2x1 net, 12 loads)       318.9         358.9      1.13
  place9430/A                             312.2         339.0      1.09
  _061293_/B                              284.8         337.7      1.19
  _088217_/A2 (INVx1 net, 7 loads)        265.8         328.7      1.24
  bank[3].u_bank.last_data[15]_reg/SI     242.8         329.8      1.36
  place9494/A (BUFx5 net, 10 loads)       249.4         323.4      1.30

The cause is wire capacitance that the global-route estimate misses on
short multi-pin nets: 17.6 against 20.5 fF on the NOR2x1's net, 39.0
against 46.8 fF on the BUFx5's, 17.6 against 24.0 fF on a scan hop from
``u_pipe_port.offer_pc[4]_reg`` 61 um west to bank 3. Every pin over 320 ps
after extraction read at least 240 ps at global route, and every pin over
304 ps at least 229 ps. The global-route stage now runs ``repair_design
-slew_margin 30`` (224 ps). On G5 as it stood, that margin found 66 more
violations and added 92 buffers and 19 resizes (0.1% of area).

The post-route repair now works to the limits themselves on the routed
stage's extraction, which gave sign-off's own figures on R3 (358.9 ps on the
worst pin, +26.1 ps of setup; hold +2.0 against sign-off's +3.0 ps): slew
with a 5% margin for the nets that it buffers, setup and hold to zero
slack. A 20 ps hold margin at global route instead was tried on G5 and
found 6,705 endpoints under it, mostly scan hops, so hold stays as it was.
The stage skips the detailed router when the repair changed nothing, and
fails when violations remain. A dry run on R3 (router stubbed, one DRT-1231
retry forced) went through every branch; on R3 itself it would have resized
or buffered 12 cells on 22 nets.

Run G7 is C7 globally routed with the new margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G7
   * - Slew repair at global route
     - 101 nets, 168 buffers, 24 resized
     - 53 nets, 105 buffers, 22 resized
   * - Setup, SS, before and after repair (estimate)
     - +5.8, +98.7 ps
     - +5.8, +99.6 ps
   * - Hold, FF (estimate)
     - +6.8 ps
     - +6.9 ps
   * - Highest M6 load over a macro
     - 91.5% (bank 5, first macro)
     - 91.5% (bank 5, first macro)
   * - Cell and macro area
     - 13,468 um2
     - 13,484 um2

Layer values of R3 (runs C8 and G8)
-----------------------------------

R3's extraction asks for more capacitance on M4 (0.1777 fF/um), M5
(0.1744) and M7 (0.2166) than the values fitted on R2. Runs C8 and G8 took
them. Placement came out bit for bit as P11, since it times on the single
placement values. The clock tree changed, because it estimates its wires on
M5, but ended at the same setup (+120.9 against +121.1 ps). Global routing
then read setup at -107.4 ps before repair, 113 ps below G7, and the repair
with the 100 ps margin stopped at +30.9 ps; hold +9.6 ps, M6 load at most
87.5%. The global-route margin of 100 ps was derived with the old values,
so with the new ones it is no longer the margin that the correlation asks,
and only a detailed route can tell what the new values give after
extraction. The closure run kept the values fitted on R2; R3's values and
G8 stand here for the next route to take up with a margin derived anew.

Clock-tree margin from R3 (run C9)
----------------------------------

R3's stage-margin table asks 112 ps at the clock tree, where the flow kept
60 ps after the 185 ps that R2 asked had not ended (C5). Run C9 is P11's
clock tree with a 112 ps margin (4 threads): the repair reported no setup
violation, since the tree stands at +121.1 ps before repair, and the
database came out bit for bit as C7's (same MD5). The flow now carries
112 ps, taken from the correlation instead of set by hand, at no cost.

Closure run R4 (one make signoff from an empty build)
-----------------------------------------------------

``make signoff THREADS=8`` ran from a fresh clone at commit 8fa314c with
``build/`` linked to an empty folder. Synthesis, floorplan, scan, grid,
placement and clock tree took 25 minutes and came out bit for bit as P11
and C7 (same MD5 on 1_synth.v, 5_place.odb and 6_cts.odb), and global
routing bit for bit as G7. The detailed route then stalled::

  iteration   0      1     2    3   4   5 ...  12  ...  16 ...  26   27 ...  50 ... 60
  violations  19,933 3,038 2,406 104 58 54 ...  12  ...   5 ...   5   45 ...   3 ...  3

R3 had reached zero at iteration 16 from a similar start (19,729 and 2,922).
In the DRC reports of iterations 10 to 50, R4's violations were shorts on M6,
with two on M4 against VSS and the macro up to iteration 40, all within
3 um of the west edge of
bank 2's second macro (x 55.4 to 58.0 um, y 107 to 111 um). That is the macro
with the second-highest M6 load at global route (87.4% of its free tracks),
just above its lower M6 strap pair, where the nets to bank 3's first macro's
write ports (``write_addr[0]``, ``write_addr[1]``) and the placement buffers
of the wide XOR and XNOR nets of the bank 0 to 3 comparators cross. At
iteration 50 the three left were::

  Short  _023907_ / net2016                                M6  (55.77, 107.20)
  Short  _023857_ / net13549                               M6  (56.82, 108.35)
  Short  _027182_ / bank[3].u_bank.u_macro_rs1.write_addr[1]  M6  (57.78, 108.74)

Iteration 60, a "stubborn tiles" pass, had run for 25 minutes without
ending when this record was written, so R4 has no routed database, GDS or
sign-off run yet.

The route stage itself does not fail on violations. As committed at
8fa314c, the repair stage then fails, because it skips the router when its
own repair changed nothing and finds violations left. The repair stage now
(3f5f996) reads the route's DRC report, unrouts the nets of every violation
left with those that it changes itself, and routes them again, and fails if
any remain. That path has not yet run on a real route. A route that stalls
on shorts beside a macro strap pair also asks for the M6 demand at the west
edge of bank 2's second macro to come down before routing, which the
per-macro load of the global-route report averages over the whole macro.

M6 held back over the macros (run G9, rejected)
-----------------------------------------------

Global routing plans the M6 tracks between the strap pairs over bank 2's
second macro at 9 of 9 in nearly every gcell row (G7), and it does not
count the M6 landing that a net needs where it leaves M6 for M5 or M7. The
two gcell columns inside that macro's west edge held up to 13 M6 guides
each, against 9 in every column further in, and R4's shorts lie in those
columns. Run G9 derated M6 by a tenth between the strap pairs of every
macro, to keep one track in nine free. Global routing removed the overflow
only after 50 extra iterations, and at a high price::

  run  wirelength (um)  M5 demand  M6 demand  M7 demand  setup before repair (ps)
  G7           675,859    146,754    218,253     29,349                     0.0
  G9           812,960    251,014    200,945     99,930                  -439.1

The M6 resource fell by 24,890, close to two tracks in nine, and the nets
went round on M5 and M7. G9 was stopped before repair, and the derate is
not in the flow. A first form of the same idea, halving M5 and M7 over the
two gcell columns inside each macro edge to move the layer changes into the
channels, was stopped at once: the region adjustment on M5 raised the
layer's resource from 659,724 to 98,687,415, so the global router saw
unlimited M5 at the macro edges instead of less.

Where the crossing nets come from
---------------------------------

The nets of R4's shorts are local nets of bank 3, not through-traffic. Bank
3's buffer registers and their gates sit on both sides of bank 2's second
macro (x 43 to 53 um and 65 to 70 um, y 105 to 114 um), and their nets
cross that macro on M6, together with the scan-enable buffers of the same
registers::

  net        driver                          loads
  _023907_   INVx1 at (67.4, 107.7)          OR3x1 and BUFx3 at x 51.7 to 52.3
  _023857_   INVx1 at (49.1, 108.8)          three gates at x 65.8 to 66.3, three at x 48 to 51
  _027182_   INVx1 at (53.2, 109.9)          AO221x1 at (66.5, 109.1)
  _005199_   read_q_reg[1] at (47.0, 112.0)  four gates at x 65.6 to 66.0, six at x 47 to 50
  net2014    BUFx16f at (70.4, 111.8)        scan enables of buffer[2] and buffer[3] at x 44 to 52

On P11 every bank keeps little of its own logic in its channel (84.2 um2
per bank, of which 49.2, 26.2, 84.2, 44.1, 80.9, 75.8, 47.7 and 40.8 um2
lie outside the channel for banks 0 to 7), while the channels fill with
other logic. Keeping each bank's cells in its own channel removes these
crossings at their cause and is the next placement change.

Bank logic fenced to its channel (run P12, stopped)
---------------------------------------------------

P12 placed P11's grid with each bank's cells in an exclusive ODB region
and group over the rows between its two macros (11.88 by 33.48 um, 231
cells per bank). Global placement diverged at its 530th iteration
(GPL-0307) without writing a database, because each region's placer
counted the keep-out blockage as its own fixed area::

  [INFO GPL-0014] Region name: bank_fence_0.
  [INFO GPL-0015] Region area:                   397.742 um^2
  [INFO GPL-0017] Fixed instances area:         2106.810 um^2
  [INFO GPL-0019] Utilization:                    -4.436 %

The 2,106.8 um2 are the keep-out (45.9 by 45.9 um), which lies outside
every region. With the blockage taken out of the database for global
placement only (a diagnostic copy, not a flow change), placement finished
and held every bank cell within 0.07 um of its region, but the wirelength
came out 48% longer than P11's (HPWL 5.99e5 against 4.03e5 um) with 26%
routability inflation against 0.4%. Exclusive regions also keep every
other cell out of the channels. The diagnostic placement was not legalised,
timed or routed. Fencing stays out of the flow until a softer form (a
guide region or a bank-aware weight) is tried.

Closure run R5 (route stopped at iteration 30)
----------------------------------------------

R5 is G7 routed by the route stage as committed at 68d9226, which stops the
router at iteration 30 and leaves what remains to the repair stage. Up to
that point it repeated R4 exactly::

  iteration   0      1     2     3    4   5 ...  7 ... 12 ... 14 ... 19  21 ... 29
  violations  19,933 3,038 2,406 104  58  54 ... 19 ... 12 ... 10 ...  6   5 ...  5
  minutes     16     40    58    68   69  78 ... 91 ...108 ...113 ...120 122 ...127

The five left were the shorts of R4's iteration 30, all within 3 um of the
west edge of bank 2's second macro, two of them an M4 wire of ``_005199_``
run into the macro's obstruction::

  Short  _023880_ / net9881                                M6  (57.69, 108.86)
  Short  _005199_ / VSS                                    M4  (55.40, 110.30)
  Short  _005199_ / bank[2].u_bank.u_macro_rs2.u_ram       M4  (55.45, 110.30)
  Short  net7744 / net2014                                 M6  (55.29, 109.31)
  Short  bank[3].u_bank.u_macro_rs1.write_addr[0] / net9895  M6  (55.24, 110.34)

On the route's own extraction setup and hold were met in both modes at SS
and FF, and the repair stage found nothing to repair: no slew or
capacitance violation at 5% under the limits, setup +22.3 ps at SS, hold
+3.1 ps at FF, no cell changed. It unrouted the seven nets of the five
shorts and routed them again with the rest of the wiring in place.

The reroute did not converge. Reading the routed database back into the
detailed router rebuilt pin access for every instance, and its iteration 0
(15 minutes) ended with 241 violations spread over the block, 198 of them
M1 and M2 spacing at pins that the seven nets do not touch. Iteration 1
left 214, and iteration 2 stopped with DRT-1231 on a monitor register's D
pin that had lost its access point. The stage's retry unrouted that net and
began again from iteration 0, and was stopped there::

  ECO route iteration   0    1    2
  violations            241  214  stopped (DRT-1231, u_monitor.state[59].address[18]_reg/D)

The same reroute with the router's pin access skipped (``-no_pin_access``,
a scratch copy of the stage) gave the same iteration 0, violation for
violation (79 at 30%, 136 at 60%, 241 at the end), so the disturbance comes
from the iteration itself and not from new access points. It was stopped
there. The incremental router of this OpenROAD reroutes from iteration 0 and
disturbs wiring well away from the nets that it is given, so it cannot
clear a handful of shorts on a block this full. R5 was finished as routed,
with its four shorts, for sign-off (``FINISH_FROM`` set to its routed
database).

Sign-off of R5
--------------

R5 was finished from its routed database (fill, supplies, netlist and GDS)
and signed off in full at 8 jobs (25 minutes). Every check passed but
routing and LVS, which found the route's shorts::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 4 shorts: VSS to _005199_, _023880_ to net9881,
          bank[3].u_bank.u_macro_rs1.write_addr[0] to net9895, net2014 to net7744
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  FAIL  routing      4 of 7 items passed
          fail rules/Short/M4: 2 (VSS and the macro against _005199_ at 56.54 110.32 um)
          fail rules/Short/M6: 3
          fail shorts: 4 shorts
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL gneiss_ctx (not signed off): 25 passed; failed: routing, lvs

The slew misses of R3 are closed: no pin over 320 ps at any corner in
either mode, the worst 276.9 ps at SS (``_070524_/C``), against 27 pins and
358.9 ps on R3. Setup is +22.3 ps at SS (``u_pipe_port.read_q_hot[55]_reg``
to ``u_scoreboard.state[1].parked_flag_reg``), hold +3.1 ps at FF, IR drop
2.40% on VDD and 2.69% on VSS, power 129.1 mW. The four shorts were then
entered in signoff/pending with their cause, and the run was repeated for
the record (runs/signoff.csv)::

  SIGNOFF OPEN gneiss_ctx (not signed off): 25 passed; open: routing, lvs

Both runs were made in a clone of the repository outside the project tree,
where the lock check had no locked limits to compare and was not
applicable. The check lines of both runs are in signoff_r5_summary.txt.

The project's own checks on R5: the layout check, the scan shift through
the nine chains, the reset simulation and the SLVT share (6.5%) pass. RC
correlation fails on M5 (C ratio 0.929) and M7 (0.914, 26 nets), with M2,
M3, M4 and M6 within 5% and resistance within 1.5%. Endpoint slack after
global routing is 68.4% within 25 ps. The stage-margin table of R5 (ps,
slack at the stage less the extracted slack)::

  stage    wns    median  p95_crit  p99_crit  max_crit
  place    151.2   54.1    130.4     141.7     143.1
  cts      109.9   12.7    108.7     113.7     118.5
  groute    99.6   13.1     76.2      78.5      78.9
  route     22.3    0.0      0.0       0.0       0.0

The flow keeps 175, 112 and 100 ps, so every stage's margin covers R5's
99th percentile except the clock tree's by 1.7 ps, which the 121 ps that the
tree stands at before repair absorbs.

Leftover reroute with the rest of the wiring held (runs H1 to H4, E6)
----------------------------------------------------------------------

The repair stage now holds every routed net that it does not route again.
Each held net's wiring is copied, shape for shape, into special wiring of
the same net; global routing counts that as blockage and the detailed
router reads it as fixed shapes that it never rips up. The copies are
removed after the route and the held shapes compared with those before.
Scratch runs on R5's routed database, with the seven nets of its five
markers unrouted (4 threads unless stated):

.. list-table::
   :header-rows: 1

   * - Run
     - Held wiring
     - Router
     - Violations by iteration
     - Outcome
   * - H1
     - special copies, own wires left attached
     - pin access run again
     - 47, 0
     - crashed after the route in ``dbITerm::setAccessPoint`` (writing the access points back)
   * - H2
     - the same, every instance's access index cleared first
     - pin access run again
     - 39, 11, 5, 1, 1, 0
     - the same crash
   * - H3
     - the same as H1
     - ``-no_pin_access``
     - 47, 0
     - routed, but every held net had lost its own wire: the router's write-back removes the wires of special nets
   * - H4
     - as H3, own wires detached after global routing and attached again after the route
     - ``-no_pin_access``
     - 47, 0
     - routed; a shape-by-shape dump of every net against R5 differs only on the seven rerouted nets
   * - E6
     - the repair stage as committed (H4's steps), 8 threads
     - ``-no_pin_access``
     - 47, 0
     - 0 violations, 0 antenna violations, 63,477 held nets unchanged

E6 was finished (fill, supplies, GDS) and signed off in full at 6 jobs in a
scratch clone with the shorts' pending rows taken out. LVS passed (no
short, no open), and so did DRC, IR drop, slack, electrical and every other
check but routing, which found six violations on M4 between a rerouted and a
held net::

  FAIL  routing      5 of 9 items passed
          fail rules/Corner_Spacing/M4: 1: net9881 and net9971 at 54.654 114.612 um
          fail rules/Lef58EolKeepOut/M4: 3: _005199_ and net9880 at 64.868 110.256 um, ...
          fail rules/Lef58SpacingEndOfLine/M4: 1: _005199_ and net9880 at 64.868 110.268 um
          fail rules/Metal_Spacing/M4: 1: _005199_ and net9880 at 64.868 110.268 um

The router judges new wiring against the special copies as fixed shapes and
does not apply the end-of-line, end-of-line keep-out and corner rules of the
copies' own line ends. Run H5 (H4 with the copies on M4 to M7 reaching
24 nm beyond each end of the held wire, so that new wiring at the plain
24 nm spacing would stay 48 nm from the real line end) routed in two
iterations (48, 0), and so did E7, the repair stage with the same change at
8 threads. Sign-off's routing check on E7, finished the same way, found the
same four violations between ``_005199_`` and ``net9880`` at (64.868,
110.268) um and three corner-spacing violations instead of one (``net2014``
and ``net8925``, ``net7744`` and ``net9634``, ``net9881`` and ``net9971``).
The violation between ``_005199_`` and ``net9880`` lies at the end of
``_005199_``'s own M4 wire (its VIA34 at x = 64.845 um), next to
``net9880``'s via stack at x = 64.953 um, which longer copies of held wire
ends do not change. The change made matters worse and is not in the flow.

A box check with the router's own checker (``drt::check_drc`` over the
rerouted nets, on E6's routed and finished databases) reports the
``_005199_`` to ``net9880`` violations but none of the corner-spacing ones,
so it cannot drive a further round of rerouting by itself.

A variant that detached the held wires before global routing as well gave
global routes that converged more slowly (37, 19, 22, 19, 19, 9 ... 6 after
11 iterations, stopped); the stage detaches them only for the detailed
route. A dry run of the E6 version with the first route stopped by a forced
DRT-1231 on a held monitor register's pin (2 threads) released and unrouted
that net, routed again and ended with 7 violations, so the stage failed as
it should. The branch for cells that the repair adds or moves
(``pin_access`` before the route) has not run on a real route.

Neighbours as ordinary nets (run H6, E8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The blind spot is on the held side only, so the nets near the rerouted ones
must stay ordinary nets, which the router judges in full and may move. Run
H6 held only the nets whose wiring's bounding box stays more than 3 um from
the bounding box of each rerouted net's old wiring (58,666 nets). The 4,811
within reach stayed ordinary, their global routes dropped after global
routing so that they keep their own wiring. The wiring of one of them
(``net9428``, 80.6 um from the rerouted nets) was marked FIXED through a
DEF read back into the database, which makes the
router's rip-up-all passes incremental, so the neighbours are only moved
where a violation asks for it. The router went 97, 7, 0 in three
iterations, moved 131 neighbours, and left every held net as it was.
Finished as before, sign-off's routing and LVS checks passed on H6::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed

The repair stage now works this way. Its stage script on R5's routed
database (run E8, 4 threads, since a run at 8 threads beside the closure
route ran short of memory) found 4,825 neighbours (their pins count as
well), routed in four iterations (87, 2, 1, 0), moved 131 neighbours, left
the 58,652 held nets unchanged and put ``net9428`` back to ROUTED. Sign-off's
routing and LVS checks passed on E8 as finished.

Closure run R6 (make route and make signoff from an empty build)
----------------------------------------------------------------

R6 ran in a fresh clone with ``build/`` linked to an empty folder. ``make
route THREADS=8`` at commit 0efe9c4 built synthesis to detailed route; its
first attempt was killed by the kernel for memory in iteration 2, while a
scratch router ran beside it, and the route stage was run again by make.
Every stage came out bit for bit as before (same MD5 as P11's placement,
C7's clock tree, G7's global route and R5's routed database), with R5's
five router markers after 30 iterations. ``make signoff THREADS=8`` then ran
in the same clone at commit 11d87ff, whose route stage and earlier inputs
are the same. The repair stage found nothing to repair, rerouted the seven
nets of the five markers among 4,825 neighbours with 58,652 nets held, and
the router went 87, 2, 1, 0 in four iterations, moving 131 neighbours.
Timing on the stage's own extraction was met in both modes at SS and FF.
The flow then finished the layout, wrote the GDS and the hand-off views and
ran sign-off (8 jobs, 22 minutes)::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS gneiss_ctx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +22.3 ps at SS, hold +3.0 ps at FF, IR drop 2.40% on VDD and 2.69%
on VSS, power 129.1 mW, clock skew 48.5 ps, port skew 26.3 ps, no slew or
capacitance miss. The lock check is not applicable in a clone outside the
project tree; CI runs it. The check lines are in signoff_r6_summary.txt.

The project's own checks on R6: the reset simulation, the scan shift through
the nine chains, the SLVT share (6.5%) and the layout check pass, and so do
``check-views`` (every interface within 10 ps at SS, TT and FF) and
``check-views-bad``. RC correlation fails on M5 (C ratio 0.929) and M7
(0.914), and endpoint slack after global routing is 68.4% within 25 ps, as
on R5. ``make signoff`` stopped its own checks at the failing RC
correlation, so endpoint slack and the view checks were run by a second
``make -k`` in the same clone; the Makefile now passes ``-k`` to that step.

Two further sign-off runs on R6's build, in the same clone at 5 jobs each:
``signoff run --record`` (SIGNOFF PASS, 27 passed, its figures written to
runs/signoff.csv) and ``signoff run --release`` (SIGNOFF PASS, 28 passed,
release bars met). ``signoff lock`` in the project tree passes.

Layer values of R6 and closure run R7 (not kept)
------------------------------------------------

R6 read M5 7.1% and M7 8.6% light in capacitance with the layer values
fitted on R2. Commit 239b992 put the values fitted on R6 into the flow for
M2 to M7 (capacitance up 2.9% on M4, 7.7% on M5 and 9.3% on M7). R6's own
global route, timed again with them, read setup 12.6 ps lower (+87.0
against +99.6 ps), endpoints within 25 ps of their extracted slack rose
from 68.4% to 74.2%, and the 99th percentile of the critical endpoints
asked a global-route margin of 68.5 ps (70.6 ps at most) against 78.5 ps.
The flow kept its 100 ps margin for the confirming route.

R7 is ``make signoff THREADS=8`` from an empty build in a fresh clone of
239b992. Synthesis, floorplan, scan and grid came out bit for bit as R6's.
Placement printed the same log line for line, but its database differs in
MD5. The clock tree estimates its wires with the M5 value and came out
different: the register clock arrivals at SS (late edge) spread over
34.0 ps against 25.2 ps on R6. Global routing then read setup at -68.7 ps
before repair (R6: no violation), and the repair took it to +100.4 ps with
364 cells resized and 58 buffers (R6: 75 and 24) and added 355 hold
buffers; cell and macro area 13,502 um2 (R6: 13,484), highest M6 load over
a macro 85.4% (bank 2's second macro). The detailed route converged to zero
violations in eight iterations and 56 minutes, where R4, R5 and R6 ended at
three to five::

  iteration   0      1     2     3   4   5   6  7
  violations  20,118 3,196 2,505 55  16  16  5  0

On R7's route, ``make rc-correlation endpoint-slack`` gave::

  kind    layer  nets  est_ff_um  ext_ff_um  c_ratio  all_net  result
  signal  M2      385     0.1300     0.1242    1.046   0.1038  within
  signal  M3      995     0.1456     0.1406    1.036   0.1190  within
  signal  M4      503     0.1728     0.1704    1.014   0.1762  within
  signal  M5      238     0.1721     0.1489    1.156   0.1684  OFF
  signal  M6      589     0.1964     0.1985    0.989   0.1996  within
  signal  M7       27     0.1991     0.2139    0.931   0.1869  OFF
  FAIL rc_correlation: M5, M7 off by more than 5%
  FAIL endpoint_slack: 76.46% of 11469 endpoints within 25 ps of their extracted slack, 95% required

Resistance held within 0.1% on every layer. Over whole nets of 10 um and
more, the global-route estimate gave 0.944 of the extracted capacitance
(R6: 0.918). M5 turned from 7.1% light to 15.6% heavy. The fitted
capacitance per um of each layer on the four full routes:

.. csv-table:: Capacitance fitted per layer (fF/um)
   :header: Layer, R2, R3, R6, R7

   M2, 0.1313, 0.1266, 0.1300, 0.1242
   M3, 0.1431, 0.1450, 0.1456, 0.1406
   M4, 0.1679, 0.1777, 0.1728, 0.1704
   M5, 0.1598, 0.1744, 0.1721, 0.1489
   M6, 0.1946, 0.1992, 0.1964, 0.1985
   M7, 0.1821, 0.2166, 0.1991, 0.2139

The judged fit, over the nets with 90% of their length on one layer,
ranges over 17% on M5 (0.1489 to 0.1744) and 19% on M7 (0.1821 to 0.2166)
from route to route. The check's cross-check fit over every net, all
layers at once, gave M5 0.1689 and 0.1684 and M7 0.1797 and 0.1869 on R6
and R7. On M5 the judged fit's constant term took 5.3% of the capacitance
on R6 and 17.4% on R7, and M7 has 26 and 27 judged nets. No single value
meets 5% on M5 on both R6 and R7 (0.1721 and 0.1489 lie 15.6% apart), so
this second attempt leaves the target open; its cause is the spread of the
dominant-layer fit between routes, not the value in the flow.

On the routed stage's extraction, R7 had setup +32.6 ps at SS and four
snoop registers of the monitor missed hold at FF by up to 3.8 ps. The
repair stage added four hold buffers and resized five cells for four slew
misses, which took it into its branch for added cells, which had not run
on a route before (next section). That branch did not converge, and R7
stopped there. The flow went back to the values fitted on R2, with which
R6 was signed off.

Repair stage with added cells (runs E11 to E14, R7)
---------------------------------------------------

E11 forced the branch on R6's routed database with a scratch copy of the
stage whose hold margin was 8 ps instead of 0: the hold repair added 36
buffers, and pin_access, called once the far nets were held as special
wiring, crashed in dbITerm::setAccessPoint, the crash of H1 and H2. E12
called pin_access right after legalisation instead: it passed, but the
stage then found no routed net (0 neighbours, 0 held), since pin_access
writes the whole block back and drops every signal wire. The stage then
detached every routed wire around pin_access and attached it again,
comparing each net shape for shape (commit d628e81). On E13 that passed in
264 s with 63,441 wires unchanged; E13 ran at the lowest priority for the
kernel's memory killer and was killed beside R7's route before its router
finished.

R7's repair stage took the branch at d628e81: pin access passed with 63,542
wires unchanged, but the router's iteration 0 rose from 0 to 5,107
violations at 30% of the block and ended in DRT-0206 (connectivity) on
three macro-output nets, each cut off at its macro pin. Those were
neighbours: a rerouted net's region was its old wire's bounding box, which
for a long input net covers much of the block (30,189 neighbours). E14, the
same with neighbours taken by shape (14,910), rose to 7,167 violations at
30% in the same way, so the count was not the cause. The public source of
the detailed router reads the database on its first call in a session and
only updates the existing design on later calls, so the route worked on the
design as pin_access had read it, with every wire detached and no held
wiring. From commit 8a1bcdd the stage writes the repaired database and its
state once pin_access has run, and routes them in a second OpenROAD session.

On R7 (at 8a1bcdd, continuing R7's ``make signoff``) the second session
went 337, 118 in its first two iterations, then stopped on DRT-1231 (no
access point on the scan input of ``u_monitor.state[8].address[10]_reg``,
a neighbour's pin); the retry unrouted that net and went 435, 235, 232 and
then stayed at 231 (M2 spacing 114, end-of-line keep-out 78 on M2 to M4,
end-of-line 24, shorts 4) through its iterations, and the stage failed
after its 20 iterations with 231 markers (the failure of the second
session stopped the first and make). In its report, 115 of the 231 markers
lie between clock-tree nets (the root nets of the register and monitor
clock gates, which carry the tree's non-default rule) and the supply rails
on M2; the other 116 are end-of-line and spacing markers of signal nets in
six 10 um squares. Run E16 routed R7's repaired database again in the
second session only, with a scratch copy of the stage that held every clock
net and every net with a non-default rule (1,344 nets) instead of letting
them be neighbours: the clock markers were gone (M2 spacing 5 against 59 in
iteration 0), and the router went 225, 46 and then stayed at 44, all
end-of-line, end-of-line keep-out and spacing markers on M2 to M4 (27 on
M4). It was stopped in iteration 6. Those are the markers of run E6, at the
line ends of held wiring, which the router reports but cannot move. The
branch for added cells is therefore still open; holding the clock nets is
one part of its repair, the line ends of held wiring next to new wiring the
other. Run E17, E16 with the neighbours taken within 6 um instead of 3
(21,708 neighbours, 41,834 held), went 185, 24 and then stayed at 22
(end-of-line keep-out 15, end-of-line 5, shorts 2 on M2 to M4) and was
stopped in iteration 6: a wider ring halves the markers at held line ends
but does not clear them. The next step is to release the held nets that the
remaining markers name and route again, each time in a session of its own.
The stage's retry after DRT-1231 calls the router a second time in the same
session, which by the same reading of the router's source works on the
design of the first call; on R7 the retry went 435, 235, 231 where the
first call had reached 118 in two iterations. That retry has not been moved
to a session of its own and is not tested apart. The neighbours by shape
were taken out again, so that the stage's path without added cells is the
one that signed off R6. Run E15, the stage as it now stands on R6's routed
database at 8 threads, rerouted the same seven nets among the same 4,825
neighbours, moved the same 131, and wrote a repaired database bit for bit
as R6's (MD5 0ec673ce on both).

Per-layer values read from the extracted network (runs G9 to G9c)
-----------------------------------------------------------------

The dominant-layer fit that judged RC correlation up to R7 moved by 17% on
M5 between R6 and R7, and other forms of regression over whole nets moved
by 5 to 12% on some layer (a shared constant, a via term per cut layer,
nets with 70% or 80% of their length on one layer). OpenRCX leaves its RC
network in the database, so the check now reads each layer's resistance
and capacitance from that network resistor by resistor
(scripts/rc_correlation.tcl, Timing margins). On R6 and R7 every net's sum
matches its SPEF totals to 0.003% at worst and every layer's length the
routed length to 0.01%, and the readings agree within 0.6% on M2 to M6 and
3.2% on M7. With the values that the flow carries (fitted on R2), R6 reads::

  kind    layer  length_um  ohm_um  total_ff_um  est_ohm_um  est_ff_um  r_ratio  c_ratio
  signal  M2       78915.1   31.17       0.1753       29.63     0.1313    0.951    0.749
  signal  M3      125784.9   32.38       0.1576       31.19     0.1431    0.963    0.908
  signal  M4      111070.7   18.38       0.1898       17.95     0.1679    0.977    0.885
  signal  M5       79101.3   19.15       0.1790       19.01     0.1598    0.992    0.893
  signal  M6      121585.4   11.92       0.2129       11.88     0.1946    0.996    0.914
  signal  M7       16138.0   12.56       0.1830       12.69     0.1821    1.010    0.995
  FAIL rc_correlation: estimate over extracted off by more than 5% on M2 capacitance 0.749,
    M3 capacitance 0.908, M4 capacitance 0.885, M5 capacitance 0.893, M6 capacitance 0.914

The fit had put wire ends and the coupling at pins into its constant term,
which the estimate never applies. With R6's readings as layer values, the
check passes on R6 (where they were read) and on R7, a route that did not
take part, at 0.969 on M7 and within 0.6% elsewhere. ``make
rc-correlation-bad`` shows it failing on R6 with the M5 capacitance halved
(0.446), on a SPEF with every R and C scaled by 1.5 in place of its own
(63,484 nets off), and on a missing database.

R6's global-routed database, timed again with R6's readings and compared
with its extracted slack, gives 84.6% of the endpoints within 25 ps (68.4%
with the flow's values) and a 99th percentile over the critical endpoints
of 40.9 ps (78.5 ps), largest 41.6 ps. Placement and the clock tree keep
their rows, since they estimate with ``set_wire_rc``.

Three scratch runs took R6's readings through the clock tree and global
routing at 3 and 4 threads, with the global-route margin set to 45 ps from
that percentile. They share G9's placement, which has one cell mirrored
differently from R6's, as R8's has (next sections):

.. list-table::
   :header-rows: 1

   * - Run
     - Clock-tree wire estimate
     - Register spread at SS (ps)
     - Global route before repair (ps)
     - After repair (ps)
     - Hold buffers
   * - R6 (flow)
     - M5 value fitted on R2
     - 25.2
     - +5.8
     - +99.6 (margin 100)
     - 446
   * - G9
     - M5 value read on R6
     - 31.6
     - -133.0
     - +32.3
     - 391
   * - G9b
     - clock wiring read on R6 (25.76 ohm/um, 0.1643 fF/um)
     - 36.1
     - not run
     - not run
     - not run
   * - G9c
     - M5 value fitted on R2, set explicitly
     - 24.9
     - -123.5
     - +0.9
     - 824

The clock tree estimates its wires with the M5 value (``set_wire_rc -clock
-layer M5``), so the new M5 value also changes the tree. Pinning the clock
estimate to the value R6's tree was built with gives R6's spread back
(G9c), but global routing then reads the same placement 129 ps worse than
R6 did before repair, because the layer values are up to 33% heavier in
capacitance. The repair reached +45.6 ps, and the 824 hold buffers that
followed (608 endpoints under 10 ps at FF, against 446 buffers on R6) and
legalisation took it back to +0.9 ps. The worst path runs from bank 5's
read register to the operand mux through two long-wire buffers (27.8 and
15.8 fF) with 41 ps of adverse skew. By the 40.9 ps that the correlation
now gives, a route from G9c would end near -40 ps and leave setup to the
repair stage, whose branch for added or moved cells does not converge yet
(next section). The readings are therefore not in the flow yet: the flow
keeps R2's values, RC correlation fails on them as shown above, and the
third attempt stands at values read on R6 and confirmed on R7's route,
with the closure at global route that they need still to be done.
