Gneiss-CTX specification
========================

Gneiss-CTX is the thread-context and switch-on-miss engine of one core of a
barrel-threaded network processor. It keeps the 32 registers of each of its
64 contexts, picks one ready context per cycle for the RV32 barrel pipeline
beside it, reads that pipeline's two source operands, writes its results,
tracks up to four outstanding loads per context, and wakes contexts when
their loads return or when a snooped packet-memory write hits an armed
doorbell address. The block is built in ASAP7 and closed at 900 MHz at the
slow corner (SS, 0.63 V, 100 C). The priority and time-slice scheme and the
wakeup on a monitored write follow "Computation Is Fast, Use THREADLET!
Efficient Threading for μs-Scale Computing via OS/Hardware Co-Design",
sections 3.4 and 3.5. Nothing else is taken from it.

The ports, registers and ordering rules are defined in the Interface
chapter. This chapter covers the structure, the memories, the clocks, the
floorplan and the budgets.

Units
-----

The block is one flat level with the top module ``gneiss_ctx``. Contexts are
grouped eight to a bank by number.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents at 64 contexts
   * - ``ctx_pipe_port``
     - Registers of the read, writeback and event channels, the issue offer and its holding register, operand valid and miss
   * - ``ctx_select``
     - Enable, priority, quota, quota count and resume flag of every context, four round-robin pointers, the selection
   * - ``ctx_scoreboard``
     - Four outstanding-load entries per context, read check and allocation, return match, CANCEL, park state
   * - ``ctx_monitor``
     - Snoop register, 64 armed addresses with armed and triggered flags, 64 comparators, the in-flight ARM compare, WAIT state
   * - ``ctx_park_store``
     - Resume PC and park record of every context in one 64x64 macro, write arbitration between events and the ring
   * - ``ctx_return_queue``
     - Load-return input register, eight-entry queue, credits
   * - ``ctx_rf_bank`` (8)
     - Two 128x64 macros (one per source operand), four-entry write buffer, write-port arbitration, bypass
   * - ``ctx_operand_mux``
     - Bank select, writeback override, x0 and out-of-range forcing, operand register
   * - ``ctx_ring_node``
     - Ring-domain frame handling and the ring side of the configuration handshake
   * - ``ctx_config``
     - Core side of the handshake, address decode, access to the arbiter and the park store
   * - ``ctx_rf_macro``, ``ctx_park_macro``
     - Macro wrappers
   * - ``ctx_clock_gate``, ``ctx_sync``, ``ctx_reset_sync``
     - Clock gate, two-flop synchronizer and reset synchronizer wrappers

Pipeline timing
---------------

Every channel of the pipeline runs on ``clk``. The table gives the register
stages of each path, with cycle 0 at the port.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Cycle 3
   * - Select loop
     - Eligible vector and counts in registers, pick and state update
     - Offer at the issue port, resume PC from the park macro
     -
     -
   * - Operand read
     - Macro read address from the port
     - Macro data, bypass, bank select, scoreboard check, operand register
     - Operands and miss at the port
     -
   * - Writeback
     - Port register
     - Macro write
     -
     -
   * - Load return
     - Port register at the south edge
     - Scoreboard match and clear, entry into the write buffer, wake
     - Selectable
     - Issued
   * - Snoop
     - Port register at the south edge
     - 64 compares and the in-flight ARM compare, match vector register
     - Triggered flag and wake
     - Selectable
   * - Event
     - Port register
     - Applied to the scoreboard, monitor, arbiter and park store
     -
     -

The uncontended load-return latency is six cycles from the return at the
port to the operands of the resumed context at the port. Cycle 0 is the
return at the port, cycle 1 its entry into the write buffer and the wake,
cycle 2 the selection, cycle 3 the issue with the resume PC, cycle 4 the
read (from a pipeline that sends it in the cycle after it takes the issue),
and cycle 6 the operands. The pipeline's own fetch and decode add to this
figure. The path cannot be shortened by pipelining, because the barrel
pipeline fixes both the select loop at one cycle and this bound.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count at 64 contexts
     - Word
   * - Register file
     - ``fakeregfile_128x64``
     - 16, two per bank
     - Registers 2n and 2n+1 of one context at address {context within the bank, n}
   * - Park store
     - ``fakeregfile_64x64``
     - 1
     - Resume PC in bits 31:0, park record in bits 63:32, one word per context

Both macro types are two-port (one read, one write) with a bit write mask.
Both copies of a register are written together, so each copy serves one
source operand with its own read port. Register x0 reads as zero and is never
written. Above 64 contexts the park store uses a ``fakeregfile_128x64``.
The kit provides no usable behavioural model for either macro, so the
project has its own with the LEF's pin names. The macros have only a typical
timing view, so timing derates them by 10% and every figure that rests on
them is an estimate. They have no layout, so they are black boxes in DRC and
LVS. Their pins lie on one long edge on M4, so R0, MY, MX and R180 are the
only legal orientations.

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge and drives every register of
the core domain, every clock gate and both clock pins of every macro. The
macro clock pins are balanced with the register tree rather than placed on a
tree of their own. ``ring_clk`` drives only the ring node and the
synchronizers that receive into the ring domain. The two clocks are
asynchronous.

Clock gates are ICG cells behind ``ctx_clock_gate``, with the test enable on
``scan_en``. Each reset pin passes a two-flop synchronizer on both edges,
so every register of a domain enters and leaves reset on one edge of its own
clock and the reset nets are timed. Every register is reset synchronously,
because the kit's scan flops have no asynchronous reset. Under
``test_mode`` the reset synchronizers pass the reset pins straight through.

Configuration requests cross from ``ring_clk`` to ``clk`` as a four-phase
request and acknowledge, each level through a two-flop synchronizer. The
address, data and direction stay in ring-domain registers while the request
is high, and the read data stays in core-domain registers while the
acknowledge is high, so both are qualified by the synchronized handshake.
The ring node sees the core's reset through a synchronized copy of the core
reset register.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized for 53% starting
utilization. Utilization counts the standard cells (every flop at the area of
its scan flop) and the macros over the core area less the keep-out. The
outline was sized so from the netlist at RTL freeze and is now held at
198.882 x 132.570 um (26,366 um2). The floorplan script fails if the starting
utilization moves more than one point from 53%. At 64 contexts the 17 macros
take 4,728 um2.

The keep-out for the chip's process and thermal monitor is a square of 8% of
the die area, centred at 45% of the width from the west edge and 60% of the
height from the south edge. It holds no rows, cells or macros, and carries
routing blockages on M1 to M4.

A bank is its two macros facing each other, pins inward, across a channel of
at least 14 um. The channel holds the write buffer, the read staging and the
hold buffers of the macro inputs, so a bank is about 31 um wide and 34 um
tall. Banks stand against the north edge, where the operand bus leaves the
block, two columns wide west of the keep-out and the rest to the east, two
rows deep. The same arrangement holds 7, 9 and 10 banks. The operand merge
sits in the band north of the keep-out. The park store and the select
arbiter sit between the banks and the issue pins, the monitor near the snoop
pins and the return queue near the load-return pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``pipe_*``, ``clk`` at the middle
   * - South
     - ``lret_*``, ``snoop_*``
   * - West
     - ``ring_*``, ``scan_*``, ``test_mode``, ``rst_n``

Power
-----

Rails on M1 and M2 follow the rows. Straps on M5 (vertical) and M6
(horizontal) join the rails to M7, and M7 to a mesh on M8 and M9, which
carries the block's supply pins. Signals use M1 to M7 only. The keep-out has
no rails and no power shapes on M1 to M4. Static IR drop must stay within 3%
of the supply on each rail, with each macro counted at 1.5 mW.

.. list-table:: Core grid (VDD and VSS in pairs)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pair pitch (um)
     - Joined to
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.27
     - M5
   * - M5
     - vertical
     - 0.12
     - 5.4
     - M6
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M7
   * - M7
     - vertical
     - 0.544
     - 21.6
     - M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - M9
   * - M9
     - vertical
     - 1.6
     - 10.8
     - supply pins

The register files' supply pins are M4 bars across their full width. Over
each macro a grid of its own replaces the core's M5 and M6 straps. Four M5
pairs of 0.312 um run along the macro and take the current off every bar,
two M6 pairs (pitch 16.8 um) join them to an M7 pair over the middle of the
macro, and that pair meets M8. Over a macro M6 is the only horizontal signal
layer, so the macro grid keeps only two M6 pairs there, where the core grid
would put six. With the wide-metal spacing each pair takes 13 tracks, which
leaves 499 of the 525 M6 tracks over a bank macro and 412 of 438 over the
park store. Global routing reports the M6 demand over every macro against
its free tracks, and the route stage starts only when every macro is below
92%. The floorplan aimed at 80%, but holding the demand there cost 188 ps
of setup at global route (run G6). Above 80% the route still converges,
for three reasons. Global routing counts only the tracks that keep the
wide-metal spacing to the straps, so its load is the load that the
detailed router meets. The crossings over a macro are through wires,
because its pins lie on its west edge and no pin is reached over it. The
few markers that the router can leave at a macro's edge are rerouted by
the repair stage. From run R6 on, every closure route with macros at 85
to 91.5% has ended at zero markers, directly (runs R7, R9, G10 and R10) or
after the repair stage rerouted the nets of the router's last markers (R6
and R8). The route stalled on run R2 at 90%, while global routing still
counted the tracks beside the straps as free, and on runs R4 and R5 at the
west edge of bank 2's second macro (87.4%), before the repair stage
existed.
The busiest macros stand between bank channels and the operand merge north
of the keep-out:

.. list-table:: M6 over the macros at global route (run R10)
   :header-rows: 1

   * - Macro
     - Crossings
     - Free tracks
     - Load
   * - bank 5, first macro
     - 425.7
     - 499
     - 85.3%
   * - bank 4, first macro
     - 375.9
     - 499
     - 75.3%
   * - bank 2, second macro
     - 369.4
     - 499
     - 74.0%
   * - park store
     - 265.9
     - 412
     - 64.5%
   * - every other macro
     - at most 278.0
     - 499
     - at most 55.7%

The supply pins are the M9 straps themselves, 1.6 um wide and the full
height of the die, VDD and VSS alternating with a pair every 10.8 um. The
chip's grid must join every M9 strap, and must hold the supply at the pins
within its own share of the drop, since the block's 3% is measured from the
pins.

Scan
----

Plain flops are replaced by scan flops (SDFH, with only an inverted output,
so chains invert) after the floorplan and stitched by placement after global
placement. There are eight chains in the ``clk`` domain and one in the
``ring_clk`` domain, so no chain crosses clocks. The reset synchronizers and
the first stage of every synchronizer stay out of the chains, so no chain
ends on a synchronizer's first stage.

Budgets
-------

The core period is 1111 ps. Setup uncertainty takes 33 ps and the 5%
on-chip variation about 50 ps on a full-cycle path, which leaves about
950 ps for clock-to-output, logic, wire and setup at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Select loop
     - One cycle, register to register
   * - ``pipe_*`` inputs and outputs
     - 390 ps outside, so about 600 ps inside from the pin to the first register or macro pin, and from the last register to the pin
   * - ``lret_*`` and ``snoop_*``
     - 555 ps outside, registers next to the pins
   * - ``ring_*``
     - 4 ns outside on the 10 ns ring clock
   * - Setup and hold uncertainty
     - 33 ps setup on ``clk``, 300 ps on ``ring_clk``, 8 ps hold
   * - Cell flavours
     - LVT freely, SLVT on at most 35% of instances, no RVT

Port budgets count from the mean clock arrival at the registers, so they
follow the clock tree.

RTL freeze
----------

The RTL is frozen at commit 177d820. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. The outline at freeze (198.882 x 132.570 um, 26,366 um2) is held as
a die-area goal of the sign-off configuration.
