Run 6: grid stacks, scan port buffers and layer adjustments
==========================================================

Run 6 rebuilt the frozen RTL from the power grid on, with the flow of commit
9b3941b on 12 threads. It changed four things from run 5, each from a run 5
report:

- The grid's stacks from the rails to the M9 straps are one cut wide. Two
  cuts at 0.078 um left V8 cuts 38 nm apart against the 57 nm rule (4,362
  markers in run 5).
- The SRAMs' M8 straps are 0.544 um wide, so the M6 pads under them stay
  within M6's 0.64 um maximum width (44 markers in run 5).
- `scan_clk`, `scan_mode` and `scan_en` get port buffers, which buffer_ports
  skips under case analysis.
- Global routing reserves more of M2 and M3 (0.45 and 0.35, down to 0.1 on
  M7, in place of 0.25 on every layer), since two thirds of run 5's router
  markers were on M2 and M3 while M7 carried 2% of its capacity.

The tree was built with the committed `flow/corners.tcl`, which run 5 had
not used.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - detailed placement
     - -1.4 / -1.4
     - +10.9 (SS, ideal clocks)
     - 106,430 cells, 13,628.2 um2, 51.9% of the free core
   * - clock tree and repair
     - -20.2 / -189.1
     - +4.8
     - 8,195 hold buffers
   * - global route and repair
     - -50.2 / -1,937.8
     - +3.9
     - no overflow; 18 hold buffers
   * - detailed routing
     - not reached
     -
     - stopped in its second pass

Global routing
--------------

The new adjustments moved demand off M2 with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)
    M2              503381        306097           60.81%
    M3              821215        368112           44.83%
    M4              739998        395779           53.48%
    M5              940234        189633           20.17%
    M6              760249        248107           32.63%
    M7              878417         28384            3.23%

Run 5 had 400,699 of demand on M2. The worst setup paths after repair are in
the tap update, from ``stepped_cost[1][17]`` to ``new_taps`` (-50.2 ps), as in
run 5.

Shift-mode hold repair
----------------------

A first attempt repaired hold under the shift constraints after the tree
(`flow/shift_hold.tcl`, margin 20 ps). It found 992 endpoints down to
-209.0 ps, all at D pins of scan flops behind the report and ring crossings,
and added 2,177 buffers. Under the func constraints those buffers sat on the
core paths into the same D pins, and global routing then read -406.6 ps on 756
endpoints (``u_report_receiver.head_data``). Its repair made no progress in 40
minutes and was stopped. The run was restarted from the tree without the shift
repair, which is now off by default (``CTS_SHIFT_HOLD``).

In shift, scan_en selects SI at every scan flop, so those D pins capture
nothing. The shift SDC now excepts hold from the crossings' source registers
to scan flops' D pins. On the tree's database, with placement estimates at SS,
the shift hold misses are then the output ports only: ``rpt_ready`` -105.7 ps,
``ring_out_*`` down to -42.9 ps and ``scan_out[0]`` -36.1 ps.

Detailed routing
----------------

The router's first pass left 47,234 markers (run 5: 49,559) and took 36
minutes with 33 GB at its peak. M6 now held most of the spacing markers (8,430
against 2,620 in run 5's first pass), where the lowered M6 adjustment put more
wires beside the grid's stack pads. The run was stopped 25 minutes into the
second pass, so that the sign-off run on run 5 could use the machine before
this commit.

Next
----

Route run 6 to its end from its global route, or rebuild from the tree with
the shift repair on, now that only output ports need it. Read where the M6
markers lie before the next change of adjustments.
