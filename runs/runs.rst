Runs
====

Every run is at 16 MAC columns and 903.5 ps, SS corner, 5% derates and 10% on
the SRAMs, with clocks ideal until a tree exists. Routing figures are empty
because no run has been routed yet. Each run has a record of its own under
its number.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - detailed placement
     - -1615.3
     - -2,620,673
     - +8.6
     -
     -
     - 12,186.9
   * - 2
     - detailed placement
     - -1115.3
     - -1,300,785
     - +9.5
     -
     -
     - 13,171.9
   * - 3
     - detailed placement with repair
     - -3.7
     - -7.3
     - +9.0
     -
     -
     - 13,649.5
