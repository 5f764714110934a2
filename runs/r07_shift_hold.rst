Run 7: shift-mode hold repair with the crossings excepted
========================================================

Run 7 took run 6's placement through the tree and global routing again with
the shift repair on (``CTS_SHIFT_HOLD=1``) and the shift SDC of commit
256910f, which excepts hold from the crossings' source registers to scan
flops' D pins. The flow is that of commit bee4101 on 12 threads; the tree and
its func repair came out equal to run 6's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - clock tree and repair
     - -20.2 / -189.1
     - +4.8
     - 8,195 hold buffers, as in run 6
   * - shift hold repair
     - (shift) +6,048.7
     - (shift) +20.0
     - 914 endpoints, worst ``rpt_ready`` -116.1 ps; 1,005 buffers (+0.3% area)
   * - global route and repair
     - -42.7 / -1,869.8
     - +2.8
     - no overflow; 1,324 hold buffers; 16.6 min tree stage, 33.3 min global route

Before its repair global routing read -93.2 ps, against -110.2 ps in run 6
without the shift repair and -406.6 ps in run 6's first attempt, which
repaired the crossings' D pins too. The shift buffers therefore no longer sit
on func paths, and the shift repair is now on by default. Demand by layer
equals run 6's within 1%.

Detailed routing and a sign-off run of this layout were not started before
this commit, so its shift timing has not been judged after routing.
