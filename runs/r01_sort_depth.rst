r01 and r03: cell count and SORT_DEPTH
======================================

The first synthesis of the whole chip at SORT_DEPTH 8 gave 63,827 cells (60,151 logic cells without
buffers and ties, 10,877 flops, 1.020 mm2 of standard cells) against the plan's estimate of about
27,000 cells before scan and 32,000 placed. The four hit sorters held about 28% of the gates. The
specification lets SORT_DEPTH move between 4 and 16 to come nearest 32,000, so it was set to 4 (r03):

==============  ===========  =======  ============  ======================
SORT_DEPTH      cells        flops    cell area     bench (11 runs)
==============  ===========  =======  ============  ======================
8 (r01)         63,827       10,877   1.020 mm2     pass
4 (r03)         56,022       9,837    0.907 mm2     pass
==============  ===========  =======  ============  ======================

The count is still 1.75 times the plan, under the sign-off ceiling of 64,000. By flop count the largest
units are the lane sorters and buffer controls (3,348 flops at depth 8), the edge units (1,784, most of
them in the four-entry input queues of full 64-bit words), the tracking loop (1,630), the receivers and
hit FIFOs (1,488) and the register file's 32-bit counters (739). Narrower edge queue entries, 16-bit
counters and a sorter that keeps times and indices rather than whole words are the candidates for the
next RTL pass; none of them is made yet, so the planned size is missed and listed as open.
