Return queue store under the mutant simulation
==============================================

The bench run ``test=buffers +fill=8`` queues eight returns behind a flood of
writebacks. It passed on the RTL in Verilator, but the mutant check's run with
no mutant on failed on the RTL as Yosys reads it::

  with no mutant on, run test=buffers,fill=8 of gneiss_ctx_tb does not pass on
  the RTL as Yosys reads it: BENCH FAIL, after: MISMATCH cycle 313 (348743):
  read of context 5 (rs1 x1 rs2 x0 rd x0 load 0) in cycle 311 should not miss

Returns that had waited in the store left it with tag and data zero, so their
scoreboard entries stayed set and later reads missed.

Cause
-----

Each module was read by Yosys (``read_slang``, ``proc``), written back as
Verilog and put into the bench in place of its own RTL, one module at a time.
Only ``ctx_return_queue`` failed. A random-stimulus comparison of the module
against its Yosys form then showed the difference in a few cycles in
Verilator and none in 20,000 cycles in Icarus, with any X setting of
Verilator.

The store was written with variable part-selects
(``store_tag[TAG_WIDTH*write_pointer +: TAG_WIDTH] <= lret_tag``). Yosys turns
such a write into a shift of the new value and a mask, and writes the shift as
a part-select that starts at a negative offset and is wider than its operand
(``lret_tag[-11*write_pointer +: 77]``). The standard gives the in-range bits
their values and the rest X. Verilator yields the whole select as unknown
(zero or a random value by its X settings), so the store was written with
wrong values. The Yosys netlist
itself is correct, and the synthesized netlist is not affected.

Fix
---

The store is now seven entries in a generate loop, each loaded when the
write pointer selects it and the store is not full. This is the same
function, and it maps to a decoded load enable per entry instead of a 77-bit
and a 224-bit shifter. The read side, a part-select that stays in range,
was left as it was.

.. list-table::
   :header-rows: 1

   * - Module form
     - Verilator, random stimulus against the RTL
     - Icarus, random stimulus against the RTL
   * - Part-select store, Yosys form
     - mismatch within 20 cycles (seeds 1 and 5)
     - none in 20,000 cycles
   * - Entry store, Yosys form
     - none in 20,000 cycles (seeds 1 to 5)
     - none in 20,000 cycles

Not checked here: other variable part-select writes. A search of the RTL
found none outside this module. The variable part-selects left elsewhere are
reads that stay in range.
