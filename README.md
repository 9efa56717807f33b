# Gneiss-CTX

Gneiss-CTX is the thread-context and switch-on-miss engine of one core of a
barrel-threaded network processor, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).
It holds 64 contexts of 32 registers in eight banks of two 128x64 register-file
macros, selects one ready context per cycle for the RV32 barrel pipeline, delivers
its two operands, takes its writebacks, tracks four outstanding loads per context,
and wakes contexts on load returns and on snooped writes to an armed address. A
64x64 macro holds the resume PCs and park records.

![placed layout](runs/place.png)

The picture is the placed design of run P11 (supply nets hidden). The
keep-out square for the chip's monitor sits left of centre, the bank pairs
stand against the north edge on both sides of it with their channels
between the macros, the park-store macro is the short one among the east
banks, and the grey shade is the cell density. The routed picture of run R6
(halved) is runs/route.png.

## Release 1.0

Release 1.0 was declared on run R6 (RTL 0c63dc8, flow at commit 11d87ff):
its build passed `signoff run signoff/gneiss_ctx.toml --release` with
SIGNOFF PASS, and its figures are recorded in runs/signoff.csv by `signoff
run --record`. Run R8 rebuilt it with the current flow (commit 745fafb) as
one `make signoff` from a fresh clone with `build/` linked to an empty
folder, and signed off with SIGNOFF PASS (29 checks passed, the lock
check among them). Every figure that the record holds came out equal to
R6's (runs/signoff_r8_summary.txt), so runs/signoff.csv stands for R8 as
well; `--release` and `--record` were not run again on R8. Two of the
project's own checks, RC correlation and endpoint slack after global
routing, fail and stay open (Status); they are not part of the sign-off
verdict. The register-file figures (timing, power, IR drop) are estimates,
because the macros have typical timing views only and no layout
(Integration notes, Known limits).

## Targets and results

Figures come from run R8: the frozen RTL (commit 0c63dc8) with the flow at
commit 745fafb, built by one `make signoff THREADS=8` from a fresh clone
with `build/` linked to an empty folder. It ran synthesis, floorplan, scan,
power grid, placement, clock tree, global and detailed routing, the
post-route repair stage, the finished layout, GDS, the hand-off views, one
full `signoff run` and the project's own checks in 3 h 12 min (detailed route 1 h 41 min). The detailed
route stopped at iteration 30 with five router markers at bank 2's second
macro, and the repair stage rerouted the seven nets of those markers among
4,825 neighbours, with the rest of the wiring held, to 0 violations
(runs/closure_route.rst). Every figure below equals the one that run R6
gave (R6 was `make route` and `make signoff` at two commits in one clone).
R8 ran on a newly provisioned machine, and its databases differ from R6's
by checksum from the clock tree on (not traced), while cell counts,
repairs, router markers, slacks and extracted layer values are equal.
Since 745fafb the flow has changed only in the repair stage's branch for
added or moved cells, which R8 did not take.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1111 ps) at SS | setup WNS +22.3 ps at SS, +252.7 ps at TT, +329.4 ps at FF | sign-off, R8 |
| Hold | met at every corner | +3.0 ps at FF, +13.8 ps at TT, +25.3 ps at SS | sign-off, R8 |
| Select loop | one cycle | one-cycle design | sign-off, R8 |
| Selections per 1000 cycles, sustained | at least 1000 | 1000 | bench run `test=workload` |
| Load return to operands, uncontended | at most 6 cycles | 6 | bench run `test=latency` |
| Coverage | 90% of lines and branches | 100% (370 lines, 187 branches) | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors proved unobservable at the ports | sign-off, `make mutant-proofs` |
| Gate-level simulation | bench on both netlists | 24 of 24 runs pass | sign-off, R8 |
| Equivalence | final netlist against synthesis and RTL | proved, scan held off | sign-off, R8 |
| Contexts | 64 planned, set nearest 50,000 cells | 64 (56,904 cells after synthesis, 62,952 placed) | sign-off |
| Die | 3:2 at 53% starting utilization, at most 26,366 um2 | 198.9 x 132.6 um (26,366 um2), 52.9% at floorplan | floorplan, sign-off goal |
| Keep-out | square of 8% of the die | 45.9 x 45.9 um, centred at 45.0% and 60.1% | layout check, R8 |
| Clock tree | clk to every register, gate and macro pin | registers 275 to 300 ps, macros 285 to 297 ps (SS, late, C7); skew 48.5 ps and port skew 26.3 ps at SS | C7, sign-off R8 |
| SLVT share | at most 35% of instances | 6.5% of the cells of the final layout (4,087 of 62,952) | `make vt-share`, R8 |
| Signal layers | M1 to M7 | held in every stage and on the final layout | layout check, R8 |
| Global-route overflow | none before detailed routing | 0 on every layer; M6 over the macros at most 91.5% of the free tracks | G7 |
| Routing | no violation | 0 (5 router markers after the route's 30 iterations, cleared by the repair stage) | sign-off, R8 |
| DRC and LVS | clean | 0 deck markers (258 rules, 56 of 280 windows); LVS clean (no short, no open) | sign-off, R8 |
| Static IR drop | at most 3% per rail | 2.40% on VDD, 2.69% on VSS | sign-off, R8 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer on every port | 0 pins over at every corner (worst 277 ps of 320 at SS); capacitance met; every port buffered | sign-off, R8 |
| Power | | 129.1 mW on the workload at the typical corner | sign-off, R8 |
| RC correlation | within 5% per layer | the flow's values against the extracted network: capacitance 25.1% light on M2, 9.2% on M3, 11.5% on M4, 10.7% on M5, 8.6% on M6, 0.5% on M7; resistance within 5% (M2 4.9% light) | `make rc-correlation`, R8 |
| Endpoint slack after global routing | 95% within 25 ps | 68.4% (best attempt on R2: 92.0%) | `make endpoint-slack`, R8 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, the lock check among them); R6 also passed `--release` | sign-off, R8 |

## Status

The RTL is frozen at commit 0c63dc8 (Specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

Closed: the specification with its interface and ordering rules, two Murphi
models of those rules, the full RTL at 64 contexts, a self-checking testbench
with a reference model, constraints for the `func` and `shift` modes, the
clock-domain crossings, and the flow from synthesis to GDS and the hand-off
views. Run R8, one `make signoff` from a fresh clone and an empty build,
is signed off, as R6 was: SIGNOFF PASS with every check passing (design, bench,
coverage, mutants, gate-level simulation, equivalence, structure,
crossings, placement, macros, grid, routing, LVS, DRC, IR drop, power,
electrical, setup and hold in both modes at every corner, corners,
parasitics, clocks, SDC, constraints, exceptions, goals and the record).
The four shorts of R5 at bank 2's second macro are gone: the post-route
repair stage reroutes the nets of the route's leftover violations among
their ordinary neighbours, with every other routed net held as fixed
wiring, and the router cleared them in four iterations
(runs/closure_route.rst). The power grid over the register files was
rebuilt for M6 room and IR drop (runs/power_grid.rst), every data port has
a buffer at its pin, and each stage's setup margin comes from a measured
correlation (Timing margins). The hand-off views of R8 are built and
checked by `make views check-views`, and the integration notes describe
R6, whose figures R8 repeats. The project's own checks pass on R8's final layout: the layout check,
the scan shift through all nine chains, the four-state reset simulation and
the SLVT share. Both surviving mutants are shown not to reach a port of the
block (runs/mutant_survivors.rst).

Open (RC correlation and endpoint slack stand in signoff/pending with their figures):

- RC correlation: read segment by segment from OpenRCX's network on R8
  (and R6), the layer values that the flow carries, fitted on R2, are
  25.1% light in capacitance on M2, 9.2% on M3, 11.5% on M4, 10.7% on M5
  and 8.6% on M6. Third attempt: the values read on R6 pass on R6 and on
  route R7 (M7 3.1% off, the rest within 0.6%). With them in a scratch
  run from R8's placement, global routing closed at +45.1 ps against the
  45 ps margin that the correlation asks, once a second setup and hold
  repair followed the legalisation of the first (run G10). G10's route (8
  iterations, 0 markers) passes RC correlation, every signal layer within
  1.2%, and its finished layout, made without the repair stage, signed
  off with SIGNOFF PASS in a scratch tree (+7.2 ps setup at SS, +5.2 ps
  hold at FF; runs/signoff_g10_summary.txt). The values are not yet in
  the flow: on that route the repair stage adds one slew buffer and takes
  its branch for added cells, which does not converge yet (next item).
  Earlier attempts: R3's values (runs C8 and G8) and
  R6's dominant-layer fit (route R7, M5 15.6% heavy) (Timing margins,
  runs/closure_route.rst).
- Endpoint slack after global routing, 68.4% within 25 ps against 95% on
  R8 (as on R6); 87.18% on G10, global route and route both with the
  values read on R6 (84.6% on R6's global route timed with them, 76.5% on
  R7). Three attempts on R2 reached at best 92.0%; the rest is
  pin, via and coupling capacitance that the global-route estimate cannot
  carry (runs/endpoint_slack.rst).
- Detailed routing starts with M6 over one macro at 91.5% of its free
  tracks, above the 80% that the plan asked. Holding it at 80% cost 188 ps of
  setup at global route (run G6). The route stage itself still ends with
  five violations after 30 iterations, which the repair stage clears.
- The repair stage's branch for cells that its timing repair adds or moves
  does not converge yet. Its access points are now made with every wire
  detached, and it routes in a second OpenROAD session, since the router
  keeps the design that pin_access read. On R7 (four hold buffers added)
  that second session stayed at 231 router markers, 115 of them clock-tree
  nets against the supply rails on M2; with the clock nets held (run E16)
  44 end-of-line markers at the line ends of held wiring remained, and 22
  with neighbours taken within 6 um (run E17). The stage now hands the nets of
  the markers that a routing session leaves to a further session (up to
  four rounds). On G10's route round 1 left 27 markers, round 2 11, and
  round 3 stood at 48 when it was stopped;
  each round starts the next from inside its own session and keeps its
  memory while it waits, so the kernel killed round 1's session during
  round 2 and the stage reported an error. The rounds have to be run one
  after another from outside the sessions (runs/closure_route.rst). Without added cells, as on R6
  and R8, the stage is the one that signed off (run E15: R6's repaired
  database bit for bit).
- The configuration answer is proved correct only while `clk` makes at
  least four edges in every `ring_clk` period; below that the ring node can
  answer a PC read with a stale response (runs/mutant_survivors.rst).
- Sizing: with the final synthesis script 56 contexts lie nearer to 50,000
  cells than 64 (runs/sizing.rst). 64 stays, as set at the first synthesis.

## Use

The project needs the installed `signoff` command (its sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout's Python module (`$PYTHON_EXE`)
and tcllib, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a scratch folder first.

| Command | Does |
|---|---|
| `make bench` | `signoff run signoff/gneiss_ctx.toml --only lock,design,bench`: the testbench on the RTL |
| `make mutants` | the same with coverage and mutants |
| `make place` | technology set-up, synthesis, floorplan, scan swap, power grid and placement |
| `make cts groute route eco finish` | clock tree, global and detailed routing, the post-route repair, and the finished layout and GDS |
| `make early check-layout check-layout-bad` | `signoff run --early` on the placed database, the layout check, and the check on a bad input |
| `make checks` | reset simulation, scan shift, SLVT share and the layout check on the final database |
| `make rc-correlation endpoint-slack stage-margins` | RC correlation against OpenRCX, the endpoint-slack check and the stage-margin table |
| `make mutant-proofs mutant-proofs-bad` | the proofs of the two surviving mutants, and the proof failing on a mutant that is not equivalent |
| `make views check-views check-views-bad` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) and the check of the timing models |
| `make endpoint-breakdown` | the endpoint-slack error at global route broken down by cause |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run signoff/gneiss_ctx.toml` and the own checks |
| `make ci` | bench, coverage, mutants, mutant proofs, placement and the placement checks, as CI runs it (`.ci/run`) |
| `make sizes` | synthesis at 56, 64, 72 and 80 contexts into runs/synthesis_sizes.csv |
| `make model` | the Murphi models (needs the Debian package rumur); not run in CI |

The test command is `make ci`. Every OpenROAD stage runs on 8 threads, so
results repeat exactly on one machine; on another machine run R8 gave the
same figures as R6 with databases that differ by checksum.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the two register-file macros |
| tb/ | the testbench and its reference model, the reset and scan-shift benches |
| model/ | Murphi models of the ordering rules |
| sdc/ | constraints by mode |
| flow/ | technology set-up, one script per stage, GDS merge, make rules of the checks |
| scripts/ | the project's own checks, the IR map and picture helpers |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, model checking, design review, timing margins, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | the checks' bad-input tests and their cases |
