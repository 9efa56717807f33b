Sizing
======

The context count was set at the first synthesis of the full RTL, as the
specification asks: the count nearest 50,000 synthesized cells. That
synthesis used the stock ABC script, and 64 contexts came nearest.

.. list-table:: First synthesis, stock ABC script
   :header-rows: 1

   * - Contexts
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - Macros
   * - 56
     - 45,055
     - 40,859
     - 7,600
     - 5,947.9
     - 15
   * - 64
     - 51,415
     - 46,759
     - 8,547
     - 6,763.3
     - 17
   * - 72
     - 56,946
     - 51,676
     - 9,506
     - 7,562.9
     - 19
   * - 80
     - 62,208
     - 56,546
     - 10,453
     - 8,290.2
     - 21

The ABC script was then changed to close the select loop (see the record of
runs P1 and P2), and the final RTL trimmed the arbiter. ``make sizes`` with
the committed flow gives the figures in synthesis_sizes.csv, 8 to 10% more
cells at every size: 49,474 at 56 contexts and 55,709 at 64. By that count
56 contexts would now lie nearer to 50,000 cells. ``CONTEXTS`` stays 64, the
planned count chosen at the first synthesis, and the requirements give the
instance count as an estimate. The difference is recorded here and is open
for a decision.
