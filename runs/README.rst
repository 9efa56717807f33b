Runs
====

Every run is at the slow corner (SS LVT and SLVT, 0.63 V, 100 C) with the
``func`` constraints, 5% derates (10% on the macros) and 33 ps of setup
uncertainty. Placement runs have ideal clocks, so hold is not yet judged, and
no global routing has been run, so there is no overflow or DRC figure yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell and macro area (um2)
     - Record
   * - P1
     - before 7b0dbea (stock ABC script, threads 4)
     - placement
     - -137.9
     - -67,304
     - not run
     - not run
     - not run
     - 12,682
     - select_loop_synthesis.rst
   * - P2
     - 7b0dbea with the RTL of that hour (threads 4)
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 12,755
     - select_loop_synthesis.rst
   * - P3
     - b059f7b (threads 8)
     - placement
     - -4.5
     - -6.0
     - not run
     - not run
     - not run
     - 12,730
     - first_placement.rst

   * - P4
     - 8af54d4 (threads 8)
     - placement
     - -1.9
     - -3.0
     - not run
     - not run
     - not run
     - 12,738
     - first_placement.rst

Synthesis sizes are in synthesis_sizes.csv and sizing.rst. The files
place_*.txt are excerpts of run P4, and place.png is its layout.
