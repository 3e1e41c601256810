Table count
===========

The requirements accept six to eight tagged tables and expect about 48,000 standard cells. The count was taken
from synthesis at each table count, under the two synthesis settings that the flow used.

.. list-table::
   :header-rows: 1

   * - Setting
     - RTL
     - N = 6
     - N = 7
     - N = 8
   * - RVT, ABC speed script (runs n6, n7, n8)
     - 23:30, two buffer reads a table
     - 30,892
     - 37,369
     - 38,211
   * - LVT, RVT and SLVT, no ABC, no adder map (runs m6, base-3, m8)
     - commit 4c38395, one buffer read a table
     - 24,831
     - 27,774
     - 28,674

Table macros follow 2(N + 1) and ring macros follow ceil((28N + 8) / 46): 14 and 4 at N = 6, 16 and 5 at N = 7,
18 and 6 at N = 8.

No setting reaches 48,000 cells, and the placed count of base-3 (33,829, taps and repair buffers included) is
under it too. Eight tables come about 900 cells nearer, but they need 24 macros and a ninth table outside the
floorplan's two rows of four. Seven tables keep the 21 macros and the floorplan that the requirements and the plan
describe, so N = 7 is built. The miss against 48,000 stands as an open item in the README.
