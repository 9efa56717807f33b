# Gneiss-CTX

Gneiss-CTX is the thread-context and switch-on-miss engine of one core of a
barrel-threaded network processor, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).
It holds 64 contexts of 32 registers in eight banks of two 128x64 register-file
macros, selects one ready context per cycle for the RV32 barrel pipeline, delivers
its two operands, takes its writebacks, tracks four outstanding loads per context,
and wakes contexts on load returns and on snooped writes to an armed address. A
64x64 macro holds the resume PCs and park records.

![placed layout](runs/place.png)

The picture is the placed design of run P4. The keep-out square for the chip's
monitor sits left of centre, the bank pairs stand against the north edge on both
sides of it, and the park-store macro is the short one among the east banks.

## Targets and results

Layout figures come from run P4 of commit 8af54d4 (runs/first_placement.rst):
placement, before the clock tree, at the slow corner with 5% derates and ideal
clocks. Bench figures come from `make bench` on the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1111 ps) at SS | WNS -1.9 ps, TNS -3.0 ps at placement | P4 |
| Select loop | one cycle | one-cycle design; it holds the worst path of P4 (-1.9 ps) | P4 |
| Selections per 1000 cycles, sustained | at least 1000 | 1000 | bench run `test=workload` |
| Load return to operands, uncontended | at most 6 cycles | 6 | bench run `test=latency` |
| Contexts | 64 planned, set nearest 50,000 cells | 64 (51,415 cells at the first synthesis, 55,709 with the final flow) | runs/synthesis_sizes.csv |
| Die | 3:2 at 53% starting utilization | 198.1 x 132.0 um, 52.7% at floorplan | P4 |
| Keep-out | square of 8% of the die | 45.7 x 45.6 um, 7.98%, centred at 45.0% and 60.0% | P4 |
| SLVT share | at most 35% of instances | 3.7% of placed instances | P4 |
| Signal layers | M1 to M7 | set in every stage, held by the layout check | P4 |
| IR drop | 3% per rail | not measured yet | |
| Setup after the clock tree, hold, routing, DRC, LVS | sign-off | not run yet | |

## Status

Closed: the specification with its interface and ordering rules, two Murphi
models of those rules, the full RTL at 64 contexts, a self-checking testbench
of twelve runs with a reference model, constraints for the `func` and `shift`
modes, the technology set-up, and the flow through placement with scan chains,
power grid and the layout check.

Open, each listed in signoff/pending where sign-off sees it:

- Returns lost in the RTL as Yosys reads it: the bench run `test=buffers +fill=8`
  (eight returns queued behind a writeback flood) passes in Verilator but fails
  on Yosys's reading of the RTL, where queued returns leave without clearing
  their scoreboard entries. Yosys's reading is what synthesis maps, so this is
  a defect to find and fix before the netlist can be trusted. Until then the
  mutant check cannot judge a draw; with four returns queued it caught 28 of
  30 over all modules and 15 of 20 in control logic.
- Sizing: with the final synthesis script 56 contexts lie nearer to 50,000
  cells than 64 (runs/sizing.rst). 64 stays, as chosen at the first synthesis.
- Clock tree, routing, antenna repair, fill, GDS, parasitic extraction and the
  full `signoff run` in both modes: not run yet, so setup after the tree,
  hold, IR drop, DRC and LVS have no figure.
- RC correlation against OpenRCX, the stage-margin table and the 95% endpoint
  figure: not done.
- Coverage and RTL freeze: not declared.

## Use

The project needs the installed `signoff` command (its sign-off), Yosys,
OpenROAD, Verilator and tcllib, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch folder first.

| Command | Does |
|---|---|
| `make bench` | `signoff run signoff/gneiss_ctx.toml --only lock,design,bench`: the testbench on the RTL |
| `make mutants` | the same with mutants |
| `make place` | technology set-up, synthesis, floorplan, scan swap, power grid and placement |
| `make early check-layout check-layout-bad` | `signoff run --early` on the placed database, the layout check, and the check on a bad input |
| `make ci` | all of the above, as CI runs it (`.ci/run`) |
| `make sizes` | synthesis at 56, 64, 72 and 80 contexts into runs/synthesis_sizes.csv |
| `make model` | the Murphi models (needs the Debian package rumur); not run in CI |

The test command is `make ci`. Every OpenROAD stage runs on 8 threads, so
results repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the two register-file macros |
| tb/ | the testbench and its reference model |
| model/ | Murphi models of the ordering rules |
| sdc/ | constraints by mode |
| flow/ | technology set-up and one script per stage |
| scripts/ | the layout check |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, model checking, design review |
| runs/ | run table, run records, layout picture and report excerpts |
| tests/ | the layout check's bad-input test and its cases |
