Select loop at placement
========================

Run P1 placed the first full netlist at -137.9 ps. Every one of the twenty
worst paths ran from a ``parked`` flag of the scoreboard through the select
arbiter into the park macro's read address or the issue register::

  Startpoint: u_scoreboard.state[6].parked_flag_reg
  Endpoint: u_park_store.u_macro.depth.u_ram
     2    4.6   36.1   45.4  256.3 ^ _52004_/Y (AND4x2_ASAP7_75t_SL)
     2    2.5   23.7   36.3  294.4 ^ _52005_/Y (AND5x2_ASAP7_75t_SL)
     ...  (seventeen more AND4 and AND5 stages)
                           -137.9   slack (VIOLATED)

The RTL computes each round-robin pick with a log-depth prefix (30 levels of
two-input gates from the flags to the state registers, by ``ltp`` on the
generic netlist), but the mapped netlist held a ripple chain of AND gates.
Synthesis of the arbiter alone showed the cause: the stock liberty script of
Yosys's ``abc`` (``&dch`` and ``&nf``) mapped it at 1207 ps whatever the
delay target, while ``strash; dch; map -D; buffer; upsize; dnsize`` mapped
it at 752 ps for 0.7% more area.

.. list-table:: ctx_select alone, SS, no wires
   :header-rows: 1

   * - ABC script
     - Arrival (ps)
     - Area (um2)
   * - stock, -D 1111 or 700
     - 1207
     - 1736
   * - strash, dch, map -D 700, sizing
     - 752
     - 1748
   * - strash, &synch2, &nf -D 700, sizing
     - 706
     - 1956

The synthesis script now writes its own ABC script with an 800 ps target.
Run P2 placed that netlist at -0.4 ps. The arbiter was then rebuilt with tree
priority encoders that give the context number directly, and run P3 on the
final RTL placed at -4.5 ps with the same select-loop path as the worst
(excerpt in place_worst_path.txt). Cells rose from 51,415 to 55,709 at
synthesis, which the sizing record discusses.
