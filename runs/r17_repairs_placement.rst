Run 17: the reviewed repairs at placement
=========================================

Run 17 took commit b13686e, the repaired RTL with the review's fixes (cursor
kept, dead band, hold-off, ring framing), the carry-save group sum of the
error predictor and the direct ``rpt_ready`` gate of run 16, through the same
flow in ``build/lto`` at 8 threads. Synthesis gave 88,792 cells and 11,700.3
um2 (run 16: 87,967 and 11,563.7 um2). It was stopped after placement to take
one more fix into the RTL.

``build/lto/place/timing.txt``, ideal clocks at SS:

.. code-block:: text

   worst setup slack -44.9 ps
   total negative slack -1491.6 ps
   tap loop, update                 -19.4 ps  u_tap_update.cost[79]_reg/QN -> u_tap_update.new_taps[1]_reg/D
   inputs                             2.3 ps  rpt_rst_n -> rpt_ready
   core_clk paths                   -44.9 ps  u_convolution_array.u_predictor.expected[26]_reg/QN -> u_replica_update.job_position[10]_reg/D
   standard cells 97952, 13209.3 um2; macros 9033.4 um2; core 34390.1 um2
   utilization 52.1%

The error predictor's group sum no longer appears, and ``rpt_rst_n`` to
``rpt_ready`` meets its 90 ps with 2.3 ps to spare. The worst path was now
the dead band's compare: the prediction's byte clamped from bits 36 to 17,
the difference with the error, its magnitude and the compare with ``D`` in
series, then the job register's load. The compare now forms ``e - x - D - 1``
and ``x - e - D - 1`` in 10 bits for the byte as it stands and for both
clamped ends in parallel, and the clamp only selects among them (commit
ae82cf3). A scratch script found the new compare equal to the old one on 18.7
million cases of error, prediction and dead band, and a scratch bench ran the
old and new predictors side by side on 400,000 random cycles at 8, 16 and 20
columns with equal outputs. The tap update's path at -19.4 ps is the one that
the tree stage's repair closed in run 15 (-78.8 ps at the same point there).

Stage times: synthesis 191 s, global placement 523 s, placement 330 s.
