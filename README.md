# Gneiss-CTX

Gneiss-CTX is the thread-context and switch-on-miss engine of one core of a
barrel-threaded network processor, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).
It holds 64 contexts of 32 registers in eight banks of two 128x64 register-file
macros, selects one ready context per cycle for the RV32 barrel pipeline, delivers
its two operands, takes its writebacks, tracks four outstanding loads per context,
and wakes contexts on load returns and on snooped writes to an armed address. A
64x64 macro holds the resume PCs and park records.

![placed layout](runs/place.png)

The picture is the placed design of run P7. The keep-out square for the chip's
monitor sits left of centre, the bank pairs stand against the north edge on both
sides of it, and the park-store macro is the short one among the east banks.

## Targets and results

Layout figures come from commit 0c63dc8, the frozen RTL: run P7 (placement,
ideal clocks), run C3 (clock tree, propagated clocks, placement parasitics) and
run G3 (global route before its repair), all at the slow corner with 5%
derates, with hold also at the fast corner (runs/README.rst). Bench figures
come from `make mutants` on the same RTL. The flow has not yet finished a
detailed route, so no figure comes from extracted parasitics or from a full
`signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1111 ps) at SS | WNS -0.3 ps, TNS -0.4 ps after the clock tree; -189.6 ps at global route before repair | C3, G3 |
| Hold | met at every corner | met at SS and FF after the clock tree (repaired with a 10 ps margin) | C3 |
| Select loop | one cycle | one-cycle design; it holds the worst path of C3 (-0.3 ps) | C3 |
| Selections per 1000 cycles, sustained | at least 1000 | 1000 | bench run `test=workload` |
| Load return to operands, uncontended | at most 6 cycles | 6 | bench run `test=latency` |
| Coverage | 90% of lines and branches | 100% (370 lines, 187 branches) | `make mutants` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make mutants` |
| Contexts | 64 planned, set nearest 50,000 cells | 64 (51,415 cells at the first synthesis, 56,904 now) | runs/synthesis_sizes.csv |
| Die | 3:2 at 53% starting utilization | 198.9 x 132.6 um, 52.9% at floorplan | P7 |
| Keep-out | square of 8% of the die | 45.9 x 45.9 um, 7.99%, centred at 45.0% and 60.1% | P7 |
| Clock tree | clk to every register, gate and macro pin | 8,650 registers at 281 to 321 ps, 17 macros at 292 to 320 ps (SS, late) | C3 |
| SLVT share | at most 35% of instances | 4.0% of placed cells | P7 |
| Signal layers | M1 to M7 | set in every stage, held by the layout check | P7 |
| Global-route overflow | none before detailed routing | 0 on every layer, 30.6% of resources used | G3 |
| IR drop, DRC, LVS, power, sign-off | sign-off | not run yet | |

## Status

The RTL is frozen at commit 0c63dc8 (Specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

Closed: the specification with its interface and ordering rules, two Murphi
models of those rules, the full RTL at 64 contexts, a self-checking testbench
of twelve runs with a reference model (100% of lines and branches, 29 of 30
and 19 of 20 mutants caught, both in CI), constraints for the `func` and
`shift` modes, the technology set-up, and the flow from synthesis through
scan insertion, power grid, placement and clock tree, with the project's own
checks: the layout check, a four-state reset simulation, a scan shift through
all nine chains and the SLVT share, each seen to fail on a bad input.

Open:

- Routing and everything after it. Run G3's global route has no overflow
  but loses 190 ps of setup against the clock tree, because long nets under
  and around the banks detour (runs/global_route_detours.rst). Its repair at
  global route was stopped unfinished after about 50 minutes, so
  there is no routed database, antenna result, fill, GDS, extracted timing,
  power or IR figure, and `make signoff` has not yet run end to end. The
  stages exist (flow/route.tcl, flow/finish.tcl, flow/gds.py) but have not
  been run on this RTL.
- RC correlation against OpenRCX, the stage-margin table and the 95%
  endpoint figure: the scripts exist (scripts/rc_correlation.tcl,
  scripts/endpoint_slack.tcl, flow/timing.mk) but need a routed database,
  so no report has been produced.
- Two surviving mutants, both judged by reading to change no output:
  `!park_access` stuck at 0 in the configuration response (the park-store
  answer overwrites the early value on the edge that raises the
  acknowledge), and `ret_valid` stuck at 1 in a write-buffer entry's age
  bits (it changes only the order bits of free entries). Neither was proved.
- Sizing: with the final synthesis script 56 contexts lie nearer to 50,000
  cells than 64 (runs/sizing.rst). 64 stays, as set at the first synthesis.

## Use

The project needs the installed `signoff` command (its sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`)
and tcllib, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a scratch folder first.

| Command | Does |
|---|---|
| `make bench` | `signoff run signoff/gneiss_ctx.toml --only lock,design,bench`: the testbench on the RTL |
| `make mutants` | the same with coverage and mutants |
| `make place` | technology set-up, synthesis, floorplan, scan swap, power grid and placement |
| `make cts route finish` | clock tree, routing and the finished layout with its views and GDS |
| `make early check-layout check-layout-bad` | `signoff run --early` on the placed database, the layout check, and the check on a bad input |
| `make checks` | reset simulation, scan shift, SLVT share and the layout check on the final database |
| `make rc-correlation endpoint-slack` | RC correlation against OpenRCX and the endpoint-slack check |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/gneiss_ctx.toml` and the own checks |
| `make ci` | bench, coverage, mutants, placement and the placement checks, as CI runs it (`.ci/run`) |
| `make sizes` | synthesis at 56, 64, 72 and 80 contexts into runs/synthesis_sizes.csv |
| `make model` | the Murphi models (needs the Debian package rumur); not run in CI |

The test command is `make ci`. Every OpenROAD stage runs on 8 threads, so
results repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the two register-file macros |
| tb/ | the testbench and its reference model, the reset and scan-shift benches |
| model/ | Murphi models of the ordering rules |
| sdc/ | constraints by mode |
| flow/ | technology set-up, one script per stage, GDS merge, make rules of the checks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, model checking, design review, timing margins |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | the checks' bad-input tests and their cases |
