Model checking
==============

The load-return, park and wake, and monitor rules of the Interface chapter
are checked with two explicit-state models written for Rumur. The message
model treats every transfer at the ports as a message that takes effect after
the latency the Interface chapter gives it. The pipeline model follows the
registers of the scoreboard, the park logic and the monitor cycle by cycle.
Both are small enough to be explored exhaustively, and both are run by
``make`` in ``model/`` outside CI.

Message model
-------------

``model/ctx_messages.m`` contains one context with its scoreboard, wait mask,
wait-for-free flag, monitor flags and register values, the load-return
queue, the write buffer, the credits, the arbiter and a pipeline and memory
that follow the protocol. In every cycle the pipeline may offer a read, a
writeback and an event, memory may offer a load return, and a snoop may
arrive. Reads are checked and allocate at the end of their own cycle, their
operands are captured one cycle later and reach the pipeline two cycles after
the read. Events are applied one cycle after they are accepted. A return
enters the write buffer in the cycle after it is accepted or later, in queue
order, and clears its entry there. A snoop is compared one cycle after it is
accepted, against the armed address and the ARM still in the event register,
and sets the triggered flag one cycle later.

The other contexts of the bank are represented only by foreign returns and
writebacks, which take queue places, credits, write-buffer places and the
write port. The arbiter may select any eligible context, and the pipeline
reads only a context that has been issued to it.

The pipeline sends its events in program order. It owes at most one
LOAD event per context, sends a MISS only after that LOAD, and sends WAIT
only after an ARM of the context, because a WAIT with nothing armed parks
the context for good.

A message that the receiving state does not expect stops the search: a
return or CANCEL for a register with no entry, a second allocation of a
register that the pipeline still owns, and a return that finds the port
register occupied.

Pipeline model
--------------

``model/ctx_pipeline.m`` contains the same context as a set of registers.
The read register is checked in cycle k+1 against the registered
scoreboard, and a load that does not miss allocates at the end of that
cycle. A return enters the write buffer from the return register or the
queue, and its clear is applied in the same cycle. The event register is
applied at the end of cycle p+1: wakeups are first applied to the registered
wait mask and wait-for-free flag, and a LOAD or MISS then sets them from the
scoreboard as it will stand at the end of the cycle, so a clear in cycle p+1
counts as returned. The snoop register is compared in cycle s+1 with the
armed flag and with an ARM in the event register, the hit is registered, and
the triggered flag is set at the end of cycle s+2. A WAIT applied at the end
of cycle w+1 does not park when the flag is being set in that cycle.

The per-context tables are the scoreboard entries, the wait mask, the
wait-for-free flag, the armed flag, the triggered flag, the waiting flag and
the resume flag. The issue offer is a register that holds while
``pipe_issue_ready`` is low. The only stall is the return that waits for a
write-buffer place, and the only bypasses are the writeback and write buffer
to the operands and the in-flight ARM to the snoop compare.

Sizes
-----

Each size is the smallest at which the requests of interest still meet.
With two registers and one entry, a load of the second register finds the
scoreboard full, so the wait-for-free park is reached. One queue place and
one buffer place, with two credits, are enough for a return to wait behind
another and for a writeback to hold a return in the buffer. At most two
transfers are accepted in a cycle, which covers every pairwise collision.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - Contexts
     - 64
     - 1, with foreign traffic
     - 1
   * - Registers per context
     - 31
     - 2
     - 2
   * - Scoreboard entries per context
     - 4
     - 1
     - 1
   * - Return queue places
     - 8
     - 1
     - 1
   * - Write buffer places per bank
     - 4
     - 1
     - 1
   * - Load-return credits
     - 8
     - 2
     - not modelled
   * - Monitored addresses
     - 2\ :sup:`32`
     - 1
     - 1
   * - Transfers per cycle
     - 5
     - 2
     - 2

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - A scoreboard entry is valid exactly when one load owns it (read in flight, pipeline, memory, return queue or CANCEL in flight)
     - yes
     - yes
   * - Every entry in use fits the scoreboard
     - yes
     - yes
   * - A read that does not miss sees the newest write in acceptance order
     - yes
     - yes
   * - Credits held by the sender plus returns in flight equal the credit count
     - yes
     - no
   * - A wait-mask bit is set only while its entry is valid
     - yes
     - yes
   * - The wait-for-free flag is set only while the scoreboard is full
     - yes
     - yes
   * - A snoop to the armed address accepted in the cycle of the ARM or later releases a WAIT by cycle s+3
     - yes
     - yes
   * - A parked context gets an issue with ``pipe_issue_resume`` set
     - no
     - yes
   * - From every state the context can become eligible again
     - yes
     - yes

Data is checked by freshness rather than by value. Every write marks the
location it fills as newest and every older copy of that register as stale,
and the operands of a read that does not miss must come from a location
marked newest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (2 threads)
     - Result
   * - ``ctx_messages``
     - 10,736,138
     - 190 s
     - no error
   * - ``ctx_pipeline``
     - 2,184,737
     - 25 s
     - no error

Each model was also run with a deliberate fault to show that the properties
can fail. The counterexample cycles count from the first cycle of the trace.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Failed property
     - Counterexample
   * - Park applied against the scoreboard before the same-cycle clear
     - pipeline
     - wait-mask bit without an entry
     - load read of x1 in cycle 0, LOAD and the return of x1 both accepted in cycle 3
   * - Snoop not compared with the ARM in the event register
     - pipeline
     - WAIT not released
     - ARM and snoop to the same address in cycle 0, WAIT in cycle 1
   * - Entry allocated by the LOAD event instead of the read
     - message
     - entry without owner
     - load read of x1 in cycle 1 allocates nothing
   * - Writeback does not cancel a buffered return
     - message
     - stale operand
     - load read of x1 in cycle 1, return in cycle 4, writeback and read of x1 in cycle 6
   * - Resume flag cleared when the offer is taken instead of at selection
     - pipeline
     - issue without resume
     - offer held from cycle 0, ARM in cycle 1, WAIT in cycle 2, ready in cycle 4
   * - CANCEL does not release a park
     - pipeline
     - wait-mask bit without an entry
     - load read of x1 in cycle 1, read of x1 in cycle 2 misses, MISS x1 in cycle 5, CANCEL x1 in cycle 6

Decisions
---------

The models fix the following rules, which the RTL must follow.

- A CANCEL frees an entry exactly as a return does. It clears the wait-mask
  bit of its register and can release the wait-for-free flag.
- The resume flag is cleared by a selection of the context, and a LOAD, MISS
  or WAIT applied in the same cycle leaves it set. The offered resume bit is
  the flag before that event. After sending LOAD, MISS or WAIT the pipeline
  drops every issue of the context until one arrives with
  ``pipe_issue_resume`` set, because an offer held behind a low
  ``pipe_issue_ready`` can be taken long after cycle p+1.
- A read accepted in cycle k misses when the return of one of its registers
  enters the write buffer in cycle k+1. A return that enters in cycle k is in
  the operands and clears the entry before the check.
- The wait mask is updated as the registered mask less this cycle's clears,
  plus the bits set by the park from the scoreboard at the end of the cycle.
  Setting the bit before removing the clear loses the wakeup.
- A MISS on a full scoreboard counts the allocation of a read accepted in
  cycle p, and not that of a read accepted in cycle p+1. A
  younger load that the pipeline then cancels releases the park.
- Writes to one register take effect in acceptance order. An older
  writeback accepted after the return of a younger load to the same register
  overwrites it, so the pipeline must write back every older instruction of
  a context before the return of a younger load to the same register can be
  accepted.

Limitations
-----------

The models leave out YIELD, STOP, the ring, resets, priorities and quotas,
the resume PC value, the park record, x0 and out-of-range contexts. The
message model has one context and checks no cross-context scoreboard or
monitor state, and the pipeline model has no credits. Two monitored
addresses would add the spurious trigger by a snoop to the previously armed
address, which the models do not reach. The pipeline model represents the
offer as one register, without the second selection held behind it.

Running
-------

``make -C model`` generates each verifier into ``build/murphi/``, compiles
it with ``gcc -O2 -mcx16`` and runs it with a limit of 300 s. An error, a
failed liveness property or the limit fails the target. ``THREADS`` sets the
verifier threads (2 by default).
