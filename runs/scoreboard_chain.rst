Scoreboard look-up chain
========================

Run C2 built the clock tree for commit 647ab44 and repaired it for 55
minutes at 8 threads. Hold was met at SS and FF, but setup was not::

  corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps
  ss             -30.9      -10478.0          0.0          0.0
  ff               0.0           0.0          0.0          0.0

Cause
-----

Every failing path ran from a one-hot context flop through a chain of
fifteen AND5 cells to the scoreboard's wait and park flags::

     2    1.8   36.0   72.4  356.1 ^ u_pipe_port.read_q_hot[1]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   17.5   34.4  466.5 ^ _087792_/Y (AND5x1_ASAP7_75t_SL)
     1    0.6   17.2   34.2  500.7 ^ _087798_/Y (AND5x1_ASAP7_75t_SL)
     ...
     3    4.5   37.1   41.7  982.9 ^ _087873_/Y (AND5x2_ASAP7_75t_SL)
                20.4    0.0 1347.7 v u_scoreboard.state[11].wait_free_reg/D (SDFHx1_ASAP7_75t_L)
                             -30.9   slack (VIOLATED)

The row look-ups of the scoreboard were written as a loop that ORs each
row's term into an accumulator. Synthesis kept the 64 terms as a chain, and
neither the mapping nor the repair can rebalance it: some 530 ps of the path
were the chain.

Fix
---

Each of the 24 field bits now gathers its 64 row terms into a vector and
reduces it with one reduction operator, which synthesis maps as a balanced
tree of depth three or four (commit 0c63dc8). The bench passes. The
database of C2 was dropped before routing, and the flow was run again from
synthesis.
