Surviving mutants of the mutation check
=======================================

The mutation check left two mutants alive, both thought to change no output.
In ``ctx_config`` the mutant replaces ``park_access`` by 0 in
``accepted && !park_access`` on line 123, the branch that answers a request
without a park access. In ``ctx_rf_bank`` the mutant sets the condition of the
age-bit update ``newer <= alloc[entry] ? 4'b0000 : newer | alloc`` to 1, so
the bits change in every cycle and not only with ``ret_valid``. The condition
sits on line 62 and the assignment on line 63. Both mutants were compared with
the RTL by ``scripts/mutant_equivalence.sh``, which ``make mutant-proofs``
runs.

Method
------

Each comparison is a pair module under ``tests/cases/mutant_equivalence/``
that drives a renamed copy of the RTL and a renamed copy of the mutant from
the same inputs. The script makes both copies with sed at run time and reports
the mutant undecided if the expression does not change exactly the expected
line. The pair holds reset in its first cycle and assumes in the second that
every register of the mutant equals the same register of the RTL. Registers
without reset therefore start from any value, the same in both copies. Every
output must match from the second cycle on. SymbiYosys runs k-induction at
depth 2 with yices. When that does not close, it searches 20 cycles for a
counterexample at the outputs.

The induction relies on invariants that are proved together with the outputs.
In ``ctx_config`` every register matches. In ``ctx_rf_bank`` the valid entries
match in tag and data and in the age bits that point at valid entries. The
free entries may differ, because in cycles without a return the mutant also
clears the age bits of the free entry and sets the bits that point at it. The
bank's two macros are cut out. Both copies read the same free data from them,
and the write enable, tag and word into them must match in every cycle, which
keeps the macro contents alike. With the 128-word models kept in both copies
and their contents compared word by word, the base case alone took about seven
minutes at depth 2 and the induction had not closed after 20 minutes, so it
was stopped.

Results
-------

The bank mutant is sequentially equivalent to the RTL at the outputs of
``ctx_rf_bank``::

  [pair_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
  [pair_prove] summary: engine_0 (smtbmc yices) returned pass for induction
  [pair_prove] summary: successful proof by k-induction.
  [pair_prove] DONE (PASS, rc=0)

The configuration mutant is not equivalent. Its induction did not close, and
the bounded search found a difference in the fifth cycle of the trace::

  [pair_bmc] summary: engine_0 (smtbmc yices) returned FAIL
  [pair_bmc] summary:   failed assertion ctx_config_pair.response_data_match at ctx_config_pair.sv:60.7-60.106 step 4
  [pair_bmc] DONE (FAIL, rc=2)

In the trace the synchronized request is low in the first cycle after reset,
which arms the core, and high in the next, when the core takes a read of
address 0x23f, the PC of context 63. In the following cycle ``accepted`` is
high. The RTL keeps the response registers at their old value (0x40 with the
error bit set) and waits for the park store, while the mutant loads zero into
``response_data``. The acknowledge stays low throughout, and the copies stay
apart until the next answer is written.

The new bench ``tb/ctx_config_tb.v`` kills the mutant. It drives
``ctx_config`` alone in Icarus. It reads the information word, then reads the
PC of context 5 and checks in four cycles of the park wait that the response
registers still hold the information word. It then answers the park access and
checks the PC. The bench passes on the RTL and fails on the mutant::

  FAIL park_wait_holds_response: response registers changed before the park store answered
  ctx_config_tb: 1 failed

A further proof compares the response registers only while the acknowledge is
high, with the invariants that ``accepted`` and ``cfg_park_valid`` are never
high together or with the acknowledge. It closes at depth 2, so the mutant
changes the response only while the acknowledge is low, and every write that
raises the acknowledge writes both copies alike.

As a check that the script can fail, ``--bad`` applies ``park_access`` stuck
at 1 in the same expression, so that the answers to a read of the information
word, to an unmapped address and to a record write are never written. It is
reported not equivalent, with ``response_error_match`` failing at step 4. The
full run takes 5 s and the bad case 1 s, with at most two solver processes at
a time.

Not checked
-----------

The new bench is not among the bench files of ``design.json``, so the mutant
run of the sign-off does not run it.
Whether the difference can reach the ports of ``gneiss_ctx`` through the ring
node was not checked. Both proofs were run with the default parameters only,
64 contexts and a context field of 6 bits. The trial sizes of 56, 72 and 80
contexts were not covered.

At the ports of the block
-------------------------

In ``gneiss_ctx`` the acknowledge and the response registers connect only
``u_config`` and ``u_ring_node``, and the other units see the configuration
core only through the ``cfg_ctrl_*`` and ``cfg_park_*`` lines. The pair
``ctx_config_ring_pair`` therefore puts the RTL copy and the mutant copy each
behind its own ``ctx_ring_node``, with one pair of ``ctx_reset_sync``
instances shared by both sides. It compares the seven ring outputs and the ten
``cfg_`` outputs in every step. The ring inputs and the read data from the
arbiter and the park store (``cfg_ctrl_rdata``, ``cfg_park_done``,
``cfg_park_rdata``) are free, so a park store that events hold off for any
number of cycles is covered. ``scripts/mutant_equivalence.sh`` runs the pair
after the checks of ``ctx_config`` alone.

Both clocks are free inputs and SymbiYosys runs with ``multiclock on``, so
the edges of the two domains come in any order, also in the same step. The
synchronizers are modelled as plain flops. The proof rests on the following
assumptions.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Why it holds at the top
   * - ``test_mode`` is 0
     - It is 0 in functional use, and no configuration access is made in the shift mode (Interface, Resets)
   * - A reset pulse at ``rst_n`` or ``ring_rst_n`` spans at least three edges of its own clock
     - Interface, Clocks, resets and test
   * - Every ``ring_clk`` period holds at least four ``clk`` edges
     - The clocks run at 900 MHz and 100 MHz (Interface, Clocks, resets and test), and Interface, Resets already relies on a ratio of four
   * - Both domains start with their reset synchronizers set, and the copies are equal after the first reset edge
     - This is the start of the pair of ``ctx_config`` alone, so registers without reset hold one unknown value in both copies

ABC's PDR proves the outputs equal together with invariants. Every register
of the two nodes matches, and so does every register of the two cores other
than the response registers. The response registers differ only while the
acknowledge is low, and never while the node holds its request and sees the
acknowledge. A second run asserts that no PC read is answered on the ring
after the copies have differed inside the core, and its trace shows that the
assumptions leave that case reachable::

  [pair_prove] summary: engine_0 (abc pdr) returned PASS
  [pair_prove] DONE (PASS, rc=0)
  [pair_witness] summary:   failed assertion ctx_config_ring_pair.park_read_answered at ctx_config_ring_pair.sv:262.7-264.42 step 50

Under these assumptions the mutant is equivalent to the RTL at the ports of
the block, so no top-level test can kill it.

The bound on the clock ratio is needed. The task ``any_ratio`` drops it and
compares the frame fields only under ``ring_out_valid``. It was also run by
hand with ``CORE_EDGES`` set to 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - ``clk`` edges per ``ring_clk`` period
     - Result at the ring ports
   * - Any number
     - Counterexample, ``ring_out_error`` at step 31
   * - At least 1
     - Counterexample, ``ring_out_error`` at step 35
   * - At least 2
     - Counterexample, ``ring_out_error`` at step 39
   * - At least 3
     - Counterexample, ``ring_out_error`` at step 60
   * - At least 4
     - Proved equal

The counterexamples follow one path. The node takes a request while its copy
of the core reset is still high, although the core has already left reset,
and abandons the request with ``error``. The core still carries it out and
raises the acknowledge after the node has taken the next request. The node
reads that acknowledge as the answer to the new request and samples the
response registers while the core waits for the park store. In the trace of
``any_ratio`` the abandoned request is a write to ``CTX_RECORD`` and the next
one a read of ``CTX_PC``. The RTL answers the read with zero data and no
error, which is the response left from the write, and the mutant answers it
with ``error``. The RTL answer is wrong as well, so this is a limit of the
handshake below a ratio of four and not a trait of the mutant alone. The
Interface states the ratio of four only for the ring reset.

With ``--bad`` the mutant with ``park_access`` stuck at 1 goes through the
same pair, and a bounded search of 100 steps under the clock bound finds a
read of ``INFO`` answered with ``error`` instead of 0x840::

  [pair_bmc] summary:   failed assertion ctx_config_ring_pair.ring_out_data_match at ctx_config_ring_pair.sv:200.5-200.113 step 56

``make mutant-proofs`` took 249 s and ``make mutant-proofs-bad`` 306 s, run
side by side, each with one solver process at a time.

Not checked at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The top-level bench was not changed, so the mutant run of the sign-off still
reports the mutant as surviving. Metastability and clock jitter were not
modelled, and a ratio between three and four was not decided. The proof
covers the functional mode only. Scan chains, which are stitched in the
layout, would shift the response registers out, and there the copies
differ. Only the default parameters were proved, 64 contexts and a context
field of 6 bits.
