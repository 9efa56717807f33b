Global route detours and the read-context fanout
================================================

The first global route of the full netlist (commit 9069913, clock tree built
by flow/cts.tcl at 4 threads, an exploratory run outside the make flow) had
no overflow but lost 270 ps of setup against the clock-tree stage::

  Total          2911387        938232           32.23%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 669972 um
  worst slack max -271.1
  tns max -183795.9

The clock-tree stage had ended at -0.5 ps with placement parasitics.

Cause
-----

The worst paths ran from ``read_q_context`` through the banks' bypass
compare and the operand mux to ``operand_data``. Their long nets carried two
to three times the wire capacitance at global route that placement had
estimated for them:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Half-perimeter (um)
     - Wire cap, placement (fF)
     - Wire cap, global route (fF)
   * - ``_024989_``
     - 2
     - 67.2
     - 11.7
     - 23.6
   * - ``_024976_``
     - 2
     - 34.5
     - 6.0
     - 17.0
   * - ``_023483_``
     - 8
     - 24.3
     - 4.4
     - 15.7

The guides of ``_024976_`` run from (127.7, 77.0) down to y = 35 and back up
to (153.9, 68.7). The router had started with overflow under the east banks,
where the macros block M1 to M4 and only M6 runs east-west over them, and its
extra iterations removed the overflow by detours. The flat layer adjustment
of 0.3 took a third of M5 to M7, which are the layers that cross the banks.

Fix
---

Two changes, judged at global route on the same database.

The layer adjustments now leave the upper layers open (M2 0.5, M3 0.3, M4 to
M7 0.1 in this trial). That cut the wire length by 7% and the worst slack to
-101 ps::

  Total          3333485        861822           25.85%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 620455 um
  worst slack max -101.0
  tns max -31893.2

The remaining worst path spent its first 230 ps in the buffer tree of
``read_q_context[1]``, which fanned out to the scoreboard's 64 rows, the
bypass compare of all eight banks and the operand mux. The pipeline port now
also keeps the read and event contexts one-hot, the per-context logic takes
its row from those flops, and each bank keeps its own copy of the read slot
and registers, loaded when the bank is read (commit 647ab44).
The bench and the mutant check pass on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Wire length (um)
   * - Global route, adjustment 0.3 on M2 to M7
     - -271.1
     - -183,796
     - 669,972
   * - Global route, adjustments 0.5, 0.3, 0.1
     - -101.0
     - -31,893
     - 620,455

Not done in these trials: repair at global route, which the route stage of
the flow does. The placement of the duplicated registers is run P6.
