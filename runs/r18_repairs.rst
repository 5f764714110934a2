Run 18: the repaired RTL's layout run
=====================================

Run 18 takes commit 5a957eb, the repaired RTL with the review's fixes and the
three timing changes of runs 16 and 17, through the whole flow (``make
final``) in ``build/lto`` at the flow's thread counts (8, and 12 for the
router). It started at 12:51 UTC from an empty build folder.

Synthesis: 89,022 cells, 12,775 flip-flops, 11,715.8 um2 of standard cells
(run 15's RTL: 88,438 cells and 11,659.0 um2), and the 12 SRAMs at 9,033.4
um2.

Stages
------

The run was still in progress when this record was written; the table below
gives the stages that it had finished.
