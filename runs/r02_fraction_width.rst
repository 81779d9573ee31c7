===================================
R02: choice of the fraction width F
===================================

The specification plans F = 8 and accepts 6 to 10, and asks for the width
whose placed total comes nearest 78,000 cells. Trial synthesis of the
partition at three widths, with the register-keeping policy and the
functional constraints:

.. list-table::
   :header-rows: 1

   * - F
     - Cells
     - Cell area (um2)
   * - 8
     - 13,359
     - 221,044
   * - 9
     - 13,753
     - 225,459
   * - 10
     - 14,469
     - 233,032

At F = 8 the placed partition had 15,538 cells, so the placed total would
have been about 4 x 15,538 + 2,400 = 64,600. Every width stays under 78,000,
so F = 10 comes nearest. Once routed (R03) the partition has 17,746 cells
and the top 3,542 of its own, a placed total of 74,526, about 4% under the
estimate. Nothing was padded. The bench passed all eleven runs at F = 10,
and the multiplier unit bench covers the F = 10 sizes exhaustively.
