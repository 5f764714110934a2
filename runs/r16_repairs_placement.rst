Run 16: the repaired RTL at placement
=====================================

Run 16 took the repaired RTL of commit d140cb1 (clocked resets, shift mode,
ring answers, tap update settings and the refinement against the predicted
error, before the review of the repairs) through release 1.1's flow in
``build/lto``, at 8 threads, to judge it at placement. Synthesis gave 87,967
cells and 11,563.7 um2 (the frozen RTL: 88,438 and 11,659.0 um2). It was
stopped in the tree stage's setup repair, once placement had shown the two
paths below and the review's fixes were ready to go into the RTL.

At placement
------------

``build/lto/place/timing.txt`` after the placement stage's repair, ideal
clocks at SS:

.. code-block:: text

   worst setup slack -120.7 ps
   array register to register      -120.7 ps  u_convolution_array.u_predictor.context_select[2]_reg/QN -> u_convolution_array.u_predictor.group_sum[23]_reg/D
   tap loop, update                 -53.3 ps  u_tap_update.cost[63]_reg/QN -> u_tap_update.new_taps[74]_reg/D
   inputs                           -30.5 ps  rpt_rst_n -> rpt_ready
   standard cells 98508, 13165.4 um2; macros 9033.4 um2; core 34390.1 um2
   utilization 51.9%

Utilization at placement equals run 15's (51.9%). The two new paths:

* The error predictor's group sum went from the phase select (``AO222``, 243
  ps with the select's fanout) through eight chained 32-bit additions that
  synthesis mapped to a ripple of 13 ``XOR`` levels and a carry tail, 969 ps
  in all against 848 ps required. The group sum now leaves its cycle in
  carry-save form, from two compressor chains (the ``+-2y`` and the ``+-y``
  terms) joined by two compressors, and the next cycle adds it to the 37-bit
  prediction with one compressor and a prefix adder, as the group reduction
  does (commit 13e4990). The cycle timing is unchanged. A scratch bench,
  outside the repository, ran the old and the new predictor side by side on
  random inputs for 400,000 cycles at each of 8, 12, 16 and 20 columns, with
  equal outputs and an equal prediction register in every cycle.
* ``rpt_rst_n`` to ``rpt_ready`` took 120.5 ps against 90 ps (the reset pins'
  900 ps bound less the port's 810 ps output delay): the input buffer, the
  synchronizer's OR of the pin with its clocked output, an ``OR3`` and an
  inverter for the gate, and the output buffer. ``rpt_ready`` now takes the
  pin itself, which leaves one gate between the port buffers (commit eecfc5a).

At the tree
-----------

The tree stage's setup repair started from -212.6 ps at
``u_gate_array_west.u_cell_clone_41/ENA``: the clocked core reset leaves the
second stage of its synchronizer (``DFFASRHQNx1``, 152 ps to ``QN`` with its
load), passes an ``INVx13`` and three placement buffers of the reset's
fanout tree (110 to 126 ps each, slews of 100 to 150 ps), the enable's ``OR2``
and five repeaters to the gate, 945 ps after a launch at 305 ps, against a
gate clock at 1,129.7 ps. The run was stopped before that repair ended, so
whether it closes is judged in the next run that reaches the tree.

Not run
-------

Global route, routing, extraction and the sign-off checks.
