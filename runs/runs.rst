Runs
====

Every run is at the SS corner, 941.176 ps, 5% OCV and 30 ps setup
uncertainty, with ideal clocks and placement parasitics (no clock tree or
routing yet), at N = 8 and 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Record
   * - place_1
     - placement repair
     - 0 (worst slack +2.1)
     - 0
     - +21.4, ideal clocks
     - not routed
     - not routed
     - 96,161
     - 11,597
     - ``place_1.rst``
   * - place_2
     - placement repair
     - 0 (worst slack +1.9)
     - 0
     - +21.4, ideal clocks
     - not routed
     - not routed
     - 66,921
     - 9,418
     - ``place_2.rst``
