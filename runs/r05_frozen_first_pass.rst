Run 5: frozen RTL, first pass to GDS
====================================

The RTL is frozen at commit 51f8bce and the outline fixed at 550 rows (core
237.600 x 148.500 um, die 241.920 x 152.820 um) from the growth of 1.12 that
run 4 measured from the scan netlist to global routing. The flow settings are
those of commit d512024, with the clock tree of run 4 (gates cloned above
1,000 sinks).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - detailed placement
     - -2.7 / -5.2
     - +13.9 (SS, ideal clocks)
     - 106,424 cells, 13,626.4 um2, 51.9% of the free core
   * - clock tree and repair
     - -8.3 / -79.7
     - +4.5
     - 8,155 hold buffers
   * - global route and repair
     - -29.8 / -975.9
     - +9.3
     - no overflow
   * - detailed routing, two passes
     - -53.3 / -1,748.2 (extracted with OpenRCX)
     - -1.7 (one endpoint)
     - 10,891 router markers, 62 minutes on 14 threads, 38 GB peak

The final database holds 113,540 logic cells (14,756.0 um2) and 3,866 taps
(112.7 um2) in a free core of 26,250.2 um2, 56.6% utilization. Scan and clock
figures from the project's own scripts on the final database and SPEF::

    ungated                         839          0.0     290.0     412.2   122.2        -
    FAIL  insertion 412.2 ps, at most 350 ps
    FAIL  skew over the domain 122.2 ps, at most 80 ps
    pass  flip-flops behind regional gates 92.8%, at least 85% (10738 of 11577)
    pass  gate enables met, worst slack 70.0 ps at u_gate_lane_7.u_cell
    FAIL  utilization 56.6%, target 56% within 0.5 points
    pass  SLVT share 0.1% of 113540 logic cells, at most 28%
    SCAN PASS: 16 chains, 12314 flops, 2107 shifts in verilator
    XCHECK PASS: 401 samples, no unknown functional output after reset

The router's markers after the second pass, by kind, were mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0    603     18   1065      2    193      1     12      0      8
    eolKeepOut           0   3528      0    492      0    826      0     65      0     18
    Metal Spacing      272    247      0    569      0    150      0     20      0    745

Sign-off
--------

A whole ``signoff run signoff/lto.toml -D run=run5 --record`` on 14 cores
judged this layout with the constraints and bench of commit d7a827f and wrote
``runs/signoff.csv``. It took 38 minutes and ended SIGNOFF FAIL: 22 checks
passed, rtl, clocks and record failed (record only because its pending row was
still listed), and routing, drc, lvs, slack and electrical stood open.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, goals, faults
     - pass; coverage lines 99.2%, branches 98.3%; mutants 27 of 30 and
       18 of 20; sweep_throughput 32,768
   * - gatesim
     - pass (24 of 24), once the bench drove the ring pins from its
       ``ring_clk`` process
   * - placement, macros, grid, size, equiv, crossings, structure
     - pass (antenna not applicable, the kit has no antenna rules)
   * - power, ir
     - pass; 58.1 mW on the workload at SS, 46.0 mW of it in the SRAMs;
       drop 0.54% on VDD and 0.44% on VSS, fed at the M9 pins
   * - corners, parasitics, sdc, constrained, exceptions
     - pass; 18 exceptions over 3,180 endpoints
   * - rtl
     - fails: 3,844 of 12,338 registers and 32 of 1,404 macro inputs not
       proved equal to the RTL (49 differ, 3,795 unmatched), while equiv
       with the synthesized netlist passes. Synthesis maps each 8-entry
       array as two 4-entry words before the flops are renamed, so
       ``u_register_file.evaluations[1][0]_reg`` holds lane 4 under lane 1's
       name (its D input follows ``evaluations_pending[4]``), and the check
       pairs it with lane 1. The rest follows from those registers
   * - clocks
     - fails on clock slew at TT, 197.2 ps against 60 ps at 29 of 12,320
       clock pins, on a branch net of the ``replica_clock[2]`` tree that
       also drives 12 leaf buffers
   * - slack
     - setup func SS -53.3 ps (178 endpoints, TNS -1.748 ns); hold func FF
       -1.7 ps (1); output hold in shift -72.9 ps at FF (19 outputs, worst
       ``rpt_ready``); hold in shift at FF -10.4 ps at 5 SI pins fed from
       ``scan_in[5]``
   * - electrical
     - ``scan_mode`` slew 1.243 ns at 119 pins; no port buffer on
       ``scan_clk``
   * - drc
     - 4,362 V8 spacing markers in the grid's two-cut stacks, 44 M6 width
       markers under the SRAMs' M8 straps, and about 320 M4 to M6 markers
       from the routing
   * - routing, lvs
     - 10,252 router markers; 1,581 shorts in the routing check and 431
       traced in the GDS, VDD to VSS among them

The shift SDC of that commit excepts hold from the crossings to the scan
flops' D pins. Without the exception (the by-group run before it) shift hold
missed by 192.6 ps at SS on 77 endpoints at those pins.

The ``electrical`` report of the flow also showed ``scan_mode`` unbuffered
(slew up to 1,243 ps at the gates' test enables), for the same reason as
``scan_en`` in run 4. The routing stage now repairs both.

Next
----

Rebuild from the tree with the committed ``flow/corners.tcl`` and the
``scan_mode`` repair, let the router run to its end, find why the final
netlist fails the ring check in gate-level simulation, and attack insertion
and skew through the ungated tree (839 flip-flops spread over the die).

Deviations
----------

The clock tree and global routing of this run were built with the earlier
``flow/corners.tcl``, which read both RVT FF views of the kit's SIMPLE group
(releases 211120 and 250407), so the newer one set the FF delays of those
cells. The committed file keeps only the release that the SS views use. A
plain ``make`` therefore rebuilds this run from the tree on.

Detailed routing ran two passes only (``DETAIL_ROUTE_ITERATIONS=1`` on the
command line) so that a GDS and a sign-off run fit in the time available. The
committed default lets the router run to its own end.
