.. from build/compact/layout/final.odb (md5 ada699c07317b369747706de97c46ed2),
   constraints/func.sdc and build/compact/layout/final_slow.spef
.. edge buffer lengths run from the SRAM pin to the first cell, the others over the whole path

.. list-table::
   :header-rows: 1
   :widths: 9 14 24 8 9 6 8 11 11

   * - path
     - start (SRAM pin at x, y)
     - end register
     - routed length (um)
     - every bit (um)
     - cells
     - setup slack (ns)
     - SRAM at x, y (um)
     - register at x, y (um)
   * - lane 0 head
     - LB0 ``A_DOUT[43]`` (1879, 1920)
     - ``u_core.g_lane_order[0].u_lane_buf.head_word_q[43]``
     - 278
     - 88 to 278
     - 3
     - +0.748
     - 1330, 1920 R0
     - 1761, 1860
   * - lane 1 head
     - LB1 ``A_DOUT[22]`` (1588, 1734)
     - ``u_core.g_lane_order[1].u_lane_buf.head_word_q[22]``
     - 196
     - 101 to 292
     - 2
     - +0.880
     - 1330, 1542 MX
     - 1552, 1807
   * - lane 2 head
     - LB2 ``A_DOUT[42]`` (1868, 1342)
     - ``u_core.g_lane_order[2].u_lane_buf.head_word_q[42]``
     - 397
     - 104 to 397
     - 3
     - +0.646
     - 1330, 1342 R0
     - 1614, 1266
   * - lane 3 head
     - LB3 ``A_DOUT[12]`` (1476, 1155)
     - ``u_core.g_lane_order[3].u_lane_buf.head_word_q[12]``
     - 194
     - 84 to 438
     - 2
     - +0.814
     - 1330, 964 MX
     - 1428, 1221
   * - bank 0 read
     - OB0 ``A_DOUT[13]`` (1487, 836)
     - ``u_core.u_out_fifo.out_word_q[13]``
     - 747
     - 143 to 820
     - 3
     - +0.991
     - 1330, 835 R0
     - 2080, 714
   * - bank 1 read
     - OB1 ``A_DOUT[1]`` (1352, 652)
     - ``u_core.u_out_fifo.out_word_q[1]``
     - 774
     - 124 to 794
     - 3
     - +1.201
     - 1330, 533 MX
     - 2004, 722
   * - edge buffer 0 read
     - EB0 ``A_DOUT[13]`` (527, 1982)
     - ``u_core.u_mbist.edge_groups[1]``
     - 54
     - 46 to 145
     - 4
     - +1.677
     - 370, 1864 MX
     - 630, 2045
   * - edge buffer 1 read
     - EB1 ``A_DOUT[47]`` (956, 1735)
     - ``u_core.u_mbist.edge_groups[11]``
     - 54
     - 44 to 148
     - 4
     - +1.485
     - 370, 1735 R0
     - 669, 1678
   * - edge buffer 2 read
     - EB2 ``A_DOUT[40]`` (877, 780)
     - ``u_core.u_mbist.edge_groups[17]``
     - 48
     - 47 to 117
     - 4
     - +1.238
     - 370, 662 MX
     - 649, 832
   * - edge buffer 3 read
     - EB3 ``A_DOUT[47]`` (956, 533)
     - ``u_core.u_mbist.edge_groups[23]``
     - 56
     - 46 to 163
     - 4
     - +1.187
     - 370, 533 R0
     - 473, 461
