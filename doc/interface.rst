Interface
=========

Gneiss-CTX is the thread-context and switch-on-miss engine of one core of a
barrel-threaded network processor. It holds the registers of every context,
selects one ready context per cycle for the RV32 barrel pipeline beside it,
delivers that pipeline's two source operands, takes its writebacks, tracks
its outstanding loads and wakes contexts on load returns and on snooped writes
to an armed address. This chapter defines everything that is visible at the
ports and in the configuration registers. Cycle numbers count rising edges of
``clk`` at the ports. A transfer "in cycle k" is one whose valid (and ready,
where the channel has one) is high at the rising edge that ends cycle k.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``CONTEXTS``
     - 64
     - Number of contexts, 56 to 80 in steps of 8
   * - ``NODE_ID``
     - 8'h00
     - Node number of this block on the register ring

``CW`` is clog2(``CONTEXTS``): 6 bits at 56 and 64 contexts, 7 bits at 72
and 80. Contexts are grouped eight to a bank by number (bank = context / 8).
A context number at or above ``CONTEXTS`` is out of range. Writebacks and
events that name one are ignored.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous, synchronized to ``clk`` on both edges
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous, synchronized to ``ring_clk`` on both edges
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate; 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers so that both resets are controlled from the pins; 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs; chains 0 to 7 are in the ``clk`` domain, chain 8 in the ``ring_clk`` domain
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs; 0 until the chains are stitched in the layout

Both clocks must run while their reset is asserted, because every register
other than a reset synchronizer is reset synchronously. Each reset pin passes
a two-flop synchronizer in its own domain on both edges, so the reset of a
domain takes effect two to three edges of that domain's clock after the pin
falls and ends two to three edges after the pin rises. Every register of a
domain therefore enters and leaves reset on one clock edge, and the reset
net is timed like any other path. A reset pulse must last at least three
edges of its domain's clock.

Issue channel (out)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pipe_issue_valid``
     - out
     - 1
     - A selected context is offered
   * - ``pipe_issue_ready``
     - in
     - 1
     - The pipeline takes the offered context
   * - ``pipe_issue_context``
     - out
     - CW
     - Selected context
   * - ``pipe_issue_resume``
     - out
     - 1
     - The context restarts at ``pipe_issue_pc``
   * - ``pipe_issue_pc``
     - out
     - 32
     - Resume PC; defined only while ``pipe_issue_resume`` is 1

Read and operand channels
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pipe_read_valid``
     - in
     - 1
     - Operand read request
   * - ``pipe_read_ready``
     - out
     - 1
     - High whenever the core domain is out of reset
   * - ``pipe_read_context``
     - in
     - CW
     - Context of the instruction
   * - ``pipe_read_rs1``, ``pipe_read_rs2``
     - in
     - 5 each
     - Source registers
   * - ``pipe_read_rd``
     - in
     - 5
     - Destination register
   * - ``pipe_read_load``
     - in
     - 1
     - The instruction is a load
   * - ``pipe_operand_valid``
     - out
     - 1
     - Operands of the read accepted two cycles earlier
   * - ``pipe_operand_data``
     - out
     - 64
     - rs1 in bits 31:0, rs2 in bits 63:32
   * - ``pipe_operand_miss``
     - out
     - 1
     - The read hit an outstanding load and the instruction must be cancelled

Writeback channel
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pipe_wb_valid``
     - in
     - 1
     - Register write
   * - ``pipe_wb_ready``
     - out
     - 1
     - High whenever the core domain is out of reset
   * - ``pipe_wb_context``
     - in
     - CW
     - Context
   * - ``pipe_wb_reg``
     - in
     - 5
     - Register; a write to x0 is ignored
   * - ``pipe_wb_data``
     - in
     - 32
     - Data

Event channel
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pipe_event_valid``
     - in
     - 1
     - Context event
   * - ``pipe_event_ready``
     - out
     - 1
     - High whenever the core domain is out of reset
   * - ``pipe_event_context``
     - in
     - CW
     - Context
   * - ``pipe_event_kind``
     - in
     - 3
     - Event kind, see the table of events
   * - ``pipe_event_reg``
     - in
     - 5
     - Register of a LOAD, MISS or CANCEL
   * - ``pipe_event_pc``
     - in
     - 32
     - Resume PC of a LOAD, MISS, WAIT or STOP
   * - ``pipe_event_addr``
     - in
     - 32
     - Load address of a LOAD or MISS, monitored address of an ARM or WAIT

Load return and snoop channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lret_valid``
     - in
     - 1
     - Load data returns; the sender spends one credit
   * - ``lret_tag``
     - in
     - CW+5
     - {context, register}
   * - ``lret_data``
     - in
     - 32
     - Load data
   * - ``lret_credit``
     - out
     - 1
     - One credit returned to the sender per cycle in which it is high
   * - ``snoop_valid``
     - in
     - 1
     - A write to packet memory was observed
   * - ``snoop_addr``
     - in
     - 32
     - Byte address of the write

Register ring
~~~~~~~~~~~~~

The ring ports are sampled and driven on ``ring_clk``. ``ring_in_*`` and
``ring_out_*`` carry the same frame fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``valid``
     - 1
     - The slot holds a frame
   * - ``response``
     - 1
     - 0 for a request, 1 for a response
   * - ``write``
     - 1
     - 1 for a write, 0 for a read
   * - ``node``
     - 8
     - Node addressed by a request, or node that answers
   * - ``addr``
     - 12
     - Register word address
   * - ``data``
     - 32
     - Write data, or read data of a response
   * - ``error``
     - 1
     - Set in a response whose request was not carried out

Pipeline protocol
-----------------

The payload of every channel (context, resume flag and PC of an issue,
operand data and miss, and the fields and ``error`` of a ring frame) is
defined only while its valid is high. Valid, ready and ``lret_credit`` are
defined in every cycle, also during and right after a reset.

Issue
~~~~~

The block selects at most one context per cycle and offers it on the issue
channel. A selection made in cycle c is offered from cycle c+1. The offer,
including ``pipe_issue_pc``, stays unchanged while ``pipe_issue_valid`` is
high and ``pipe_issue_ready`` is low. While the pipeline holds
``pipe_issue_ready`` high and some context is eligible, exactly one context
is issued in every cycle. When ready falls, one more selection is made as
soon as a context is eligible and held behind the offer, and selection resumes once both are taken.

``pipe_issue_resume`` is 1 on the first issue of a context after its resume
flag was set, and that issue carries the resume PC from the park store. The
flag is set by every LOAD, MISS, WAIT and STOP, whether or not the event parks
the context, and by the ring enabling a context.
It is cleared when the context is selected. An event applied in the cycle of
the selection leaves it set, and that offer carries the flag and the resume PC as
they were before the event. On other issues the pipeline continues the context at its own PC.
After the pipeline sends LOAD, MISS, WAIT or STOP for an instruction, it
cancels every younger instruction of that context that it has already taken
from the issue channel. A cancelled instruction sends no event, except CANCEL
for a load that allocated a scoreboard entry. The pipeline then discards
every issue of that context until one arrives with ``pipe_issue_resume`` set,
because an offer made before the event may be held behind a low ready and
taken after the event has been applied. The context thus restarts at the
event's PC, and no instruction after it has run or is lost. For example, a
load at 0x100 followed by two adds that read its destination sends LOAD with
PC 0x104, both adds are cancelled, and the context resumes at 0x104.

Read and operands
~~~~~~~~~~~~~~~~~

A read accepted in cycle k gives ``pipe_operand_valid`` in cycle k+2 with
the values of rs1 and rs2 and ``pipe_operand_miss``. The operands include
every writeback accepted up to and including cycle k+1 and every load return
that entered the write buffer up to and including cycle k. Register x0 reads
as zero. A read of an out-of-range context gives zero operands and no miss.
Operand data is not defined when ``pipe_operand_miss`` is 1.

The read is checked against the scoreboard of its context as it stands at
the end of cycle k, that is with the allocations of every read up to cycle
k-1 and the clears of every return and CANCEL applied up to cycle k. The read
misses when rs1, rs2 or rd (any of them other than x0) has an outstanding
load, or when ``pipe_read_load`` is set and all four entries of the context
are in use. A read with ``pipe_read_load`` set that does not miss, and whose
rd is not x0, allocates an entry for rd, which the check of a read in cycle
k+1 sees. A load to x0 allocates nothing, and its return is dropped.

On a miss the pipeline cancels the instruction and every younger one of its
context, and sends MISS with its PC and the register that missed (rd when the
scoreboard is full). rd is checked on
every read, so an instruction without a destination register must be sent
with rd = x0.

Writeback
~~~~~~~~~

A writeback accepted in cycle t is visible to every read accepted from cycle
t-1 onwards. It takes the register file's write port ahead of load returns.

Events
~~~~~~

An event accepted in cycle p is applied at the end of cycle p+1. Selections
made in cycles p and p+1 do not see it.

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Effect
   * - 0
     - LOAD
     - Park until the load of ``pipe_event_reg`` returns; writes the park store
   * - 1
     - MISS
     - Park until the load of ``pipe_event_reg`` returns, or until an entry frees when the context has no load of that register and all four entries are in use; writes the park store
   * - 2
     - CANCEL
     - Free the entry of ``pipe_event_reg``; the pipeline sends it only for a load that was never sent to memory
   * - 3
     - ARM
     - Set the monitored address of the context to ``pipe_event_addr`` and clear its triggered flag
   * - 4
     - WAIT
     - Park until a snoop triggers the monitor, unless it has triggered already; writes the park store
   * - 5
     - YIELD
     - Move the round-robin pointer of the context's priority level past the context
   * - 6
     - STOP
     - Disable the context until the ring enables it again; writes the park store
   * - 7
     - none
     - Ignored

A park (LOAD or MISS) is applied against the scoreboard as it stands at the
end of cycle p+1, so a clear in cycle p+1 counts as returned. An entry freed
by CANCEL wakes a context parked on it exactly as a return does, and can
release a park that waits for a free entry. A MISS on a full scoreboard counts
the allocation of a read accepted in cycle p, and not that of a read
accepted in cycle p+1. A WAIT with no address armed parks the
context until an ARM and a matching snoop. A park whose
load has already returned leaves the context eligible, and its resume flag
is still set, so the context restarts at the event's PC. Under the cancel rule of
the issue channel a context sends at most one of these events between two
resume issues. Should several arrive, the context wakes when all of their
loads have returned, and the last event's PC is its resume PC. LOAD, MISS, WAIT and STOP write the event's PC
into the resume PC and ``pipe_event_addr`` into the park record of the
context.

Load returns
------------

The sender starts with no credits. The block grants eight credits as eight
``lret_credit`` pulses from the 32nd cycle after the core reset ends (the
first cycle with ``pipe_read_ready`` high is cycle 0), and afterwards one
credit for every return that leaves the return queue, in the cycle after
it leaves. The eight pulses fall
in cycles 32 to 39 unless a return leaves the queue in that window. Its
credit then takes the cycle, and the remaining grants follow one cycle
later. The sender shares ``rst_n`` but has its own synchronizer
and reset path, and it must be out of reset and counting credits by cycle 32.
A pulse seen by a sender still in reset is lost until the next reset. A return is accepted at
the port in cycle r and enters the bank's write buffer in cycle r+1 when the
queue ahead of it is empty and the buffer has room; otherwise it waits in the
eight-entry queue, in arrival order. In the cycle in which it enters the
write buffer the scoreboard entry of its tag clears and a context parked on
it wakes, so the context can be selected in the next cycle. A return whose
tag has no outstanding entry, or whose context is out of range, is dropped
in its turn at the head of the queue and its credit returned. Writebacks take
the write port ahead of the write buffer, so a bank that receives a writeback
in every cycle does not drain, and once its buffer is full the queue waits
behind the return at its head. Returns then wait until some cycle without a
writeback to that bank, and no bound is given for that wait.

Without contention the resumed context's operands reach the port six cycles
after its return: return at the port (cycle 0), entry into the write buffer
and wake (1), selection (2), issue with the resume PC (3), read by a
pipeline that sends it in the cycle after it takes the issue (4), operands at
the port (6).

Address monitor
---------------

Each context has an armed address, an armed flag and a triggered flag. None
is armed after the core reset. ARM writes the address, sets armed and clears
triggered. A snoop whose address equals the armed address of an armed
context sets its triggered flag. WAIT parks the context unless its triggered
flag is set, and leaves the flag as it is, so after a trigger no WAIT parks
until the next ARM. A waiting context becomes eligible three cycles after the
snoop that triggers it is accepted (snoop in cycle s, eligible in s+3).

A snoop accepted in cycle s triggers an ARM accepted in cycle a whenever
s >= a and the addresses are equal. A snoop accepted in cycle a-1 or a whose
address equals the address armed before also triggers it, and an earlier one
does not. A WAIT accepted in
cycle w does not park when the triggering snoop was accepted in cycle w-1 or
earlier, and is woken by one accepted in cycle w or later. Wakeups can be
spurious, never lost. Snoops are ignored while the core is in reset.

Select arbiter
--------------

A context is eligible when it is enabled and neither parked nor waiting.
Each context has a priority (0 to 3, 3 highest), a quota and a quota count.
The arbiter takes the highest priority level that has an eligible context.
Within it, the candidates are the eligible contexts with a nonzero count,
chosen in round-robin order from that level's pointer. A selection
decrements the selected count and moves the pointer to the next context
number after the selected one. When no eligible context of the level has
count left, every count of that level reloads to its quota and the selection
is made from the reloaded counts in the same cycle. A quota of 0 acts as 1.
The state update of a selection is complete within the cycle, so the next
cycle's choice sees it. After the core reset every count and pointer is 0.

YIELD sets the pointer of the level that the context has at the start of the
cycle in which the YIELD is applied. The pointer moves to the next context
number after the context. A YIELD and a selection that move the same pointer
in one cycle leave it where the YIELD puts it.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Writeback and return to one register
     - Writes to a register take effect in the order in which they are accepted (writebacks at the port, returns at the write buffer). A writeback cancels a buffered return to the same register, and in the same cycle the writeback wins. The pipeline must not let the return of a younger load be accepted before the writeback of an older instruction of the same context to that register.
   * - Two returns to one register in the write buffer
     - The later one holds.
   * - Read in the cycle of a writeback to its register
     - The read sees the writeback (a writeback accepted in cycle k+1 is included in the operands of a read accepted in cycle k).
   * - Read and a return to one of its registers
     - A read accepted in cycle k misses when a return to rs1, rs2 or rd enters the write buffer in cycle k+1 or later. A return that entered in cycle k or earlier is included in the operands.
   * - Park and its load's return
     - The park is applied against the scoreboard in cycle p+1. A return that entered the write buffer in cycle p+1 or earlier leaves the context eligible; a later one wakes it.
   * - ARM or WAIT and a snoop
     - As given under Address monitor. A snoop's set wins over an ARM's clear in the same cycle.
   * - Event and ring write to the park store of one context
     - The event writes first. The ring write lands in the next cycle in which no event writes, and its value remains.
   * - Ring read of the park store and a selection
     - The ring read takes the read port, and no selection is made in that cycle.
   * - Ring read and event write of the park store of one context in one cycle
     - The ring read returns the word from before the event.
   * - Selection and YIELD or STOP of the selected context
     - The selection stands. A STOP takes effect at the end of cycle p+1, and a YIELD then moves the pointer.
   * - Ring enable and STOP of one context in one cycle
     - The STOP wins and the context stays disabled.
   * - Ring write of a context's control while it is selected
     - The selection stands, and the new priority applies from the next cycle. A new quota leaves the current count alone and takes effect at the next reload.

Configuration registers
-----------------------

Registers are 32 bits wide at 12-bit word addresses on the ring. An access to
an address not listed, or to a context that is out of range, is answered with
``error`` set. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - [7:0] ``CONTEXTS``, [15:8] number of banks
   * - 0x100 + c
     - ``CTX_CTRL``
     - RW
     - [0] enable, [2:1] priority, [15:8] quota; read only: [16] parked, [17] waiting, [18] resume pending
   * - 0x200 + c
     - ``CTX_PC``
     - RW
     - Resume PC (park store, low half)
   * - 0x300 + c
     - ``CTX_RECORD``
     - RO
     - Park record: the address of the last LOAD, MISS, WAIT or STOP (park store, high half)

Writing enable from 0 to 1 sets the resume flag, so the context starts at
``CTX_PC``. The pipeline cannot tell the resume issue of an enable from that
of a later event, so software must not enable a context again until the
pipeline has no instruction of it in flight. Writing enable to 0 disables the context, and its current issue
and instructions in flight are the pipeline's to finish. After the core reset
every context is disabled with priority 0, quota 0 and no resume pending. The park store is not
reset, so ``CTX_PC`` must be written before a context is first enabled.

Register ring
-------------

Frames travel one slot per ``ring_clk`` cycle and pass the node with two
cycles of latency. A frame that is a response, or a request for another
node, leaves unchanged. A request for ``NODE_ID`` is taken off the ring,
leaving an empty slot, when the node is idle and its copy of the core reset
shows no reset, and the node later answers it with a response frame (same
``write``, ``node`` = ``NODE_ID``, same ``addr``, read data or the write
data, ``error``) in the first empty slot that follows. The node carries one
request at a time and stays busy until the core's acknowledge has returned
low. A request for ``NODE_ID`` that arrives while the node is busy, or while
its copy of the core reset shows the reset (Resets), is turned into a
response with ``error`` set in its own slot, keeping its data. A read that
the node has taken and answers with ``error`` carries zero data, and a write
response echoes its data. A write to a read-only register is ignored and
answered without ``error``.

The request crosses to ``clk`` as a four-phase handshake. Address, data and
direction are held in ``ring_clk`` registers while the request is high, and
the read data is held in ``clk`` registers while the acknowledge is high.
The response registers have no reset and change only when the core takes a
request or answers a stale one, so a core reset that clears the acknowledge
while the node is still sampling it leaves the read data intact, and the
node returns the value read.
Each level passes a two-flop synchronizer. A write takes effect in the core
before the acknowledge rises.

Resets
------

Each domain can be reset alone, and the other keeps working. While a domain
is in reset no port of it accepts a transfer: in the core domain
``pipe_read_ready``, ``pipe_wb_ready`` and ``pipe_event_ready`` are low,
``pipe_issue_valid``, ``pipe_operand_valid`` and ``lret_credit`` are low, and
``lret_valid`` and ``snoop_valid`` are ignored. In the ring domain
``ring_out_valid`` is low and incoming frames are dropped. The readies and
the two valids of the core domain fall in the first cycle of the reset.
``lret_credit`` and ``ring_out_valid`` are registers that fall at the first
clock edge of the reset, so each can still be high in that first cycle. A
credit pulse there is the credit of a return that left the queue before the
reset.

A core reset clears the configuration, the scoreboard, the monitor, the
return queue and the write buffers, and disables every context. The register
file and the park store keep their contents, with every writeback accepted
before the reset. A return still in the return queue or a write buffer can
be lost. The load-return sender's credit count is reset by the same
``rst_n``, so no credit is lost to the reset, and the block grants eight
credits 32 cycles after it.

The ring node sees the core's reset through a synchronized copy of ``rst_n``,
which lags the core by up to two ring periods. While the copy shows the
reset, the node keeps passing frames and answers requests for ``NODE_ID``
with ``error`` in their own slot. A request that the node has already handed
over waits for the core's answer, whatever the copy shows, and the core
alone decides it:

- A request whose acknowledge the node has seen is answered with the core's
  response. A ``CTX_CTRL`` write answered so is still cleared by a reset
  that follows it.
- After the core reset ends, the core takes a request only once it has seen
  the request line low in a sample taken after the reset, which reaches it
  in the third cycle. A request from before the reset is therefore never
  replayed, and neither is one raised during the reset or in the first cycle
  after it.
- A request that is high in that first sample is answered with ``error``
  64 cycles after the reset, without being carried out.

An answer with ``error`` to a request that met a core reset therefore means
that the request was not carried out after the reset. A ``CTX_CTRL`` write
so answered has no effect after the reset, and a write to ``CTX_PC`` or a
park record either took effect before the reset or did not take effect.

A ring reset drops the request line and the node's state, and the core then
returns its acknowledge to idle and keeps its configuration. The ring
registers that hold address and data are not reset, so a request that the
core sees while the ring is entering reset is carried out with its own
address and data, never with the reset values. The acknowledge returns to
idle before the ring leaves reset as long as ``clk`` runs at least four times
faster than ``ring_clk``. In the shift mode both clocks run at 10 ns and no
configuration access is made.

The first transfer after a reset ends can be made in the first cycle in
which the corresponding ready is high, and in the first cycle after the
first ``lret_credit`` pulse for load returns.
