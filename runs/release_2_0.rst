Release 2.0 derivative
======================

Release 2.0 rebuilds both levels from ``rtl/`` with the saturating counters of 1.1, shared tie cells, smaller scan-enable leaf buffers at the top, spare-cell islands and outlines derived from the new cell area. The budget was written in the specification (Release 2.0 area budget) from the breakdown of the 1.1 databases before any run of the change. The figures below are those of the release run: a clean clone of commit 3a5dbad with an empty build folder, ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` and then ``make THREADS=8 handoff``.

Breakdown before and after
--------------------------

Standard-cell area by class in the final databases (``runs/area_breakdown_1_1.rst`` and ``runs/area_breakdown_2_0.rst``, both from ``flow/area_breakdown.py``), in um2.

.. list-table::
   :header-rows: 1

   * - class
     - ``fex_part`` 1.1
     - ``fex_part`` 2.0
     - ``fex_top`` 1.1
     - ``fex_top`` 2.0
   * - flip-flops
     - 192,247
     - 192,239
     - 195,164
     - 195,171
   * - clock gates and clock tree
     - 28,771
     - 26,679
     - 15,606
     - 19,528
   * - tie cells
     - 23,783 (3,277)
     - 3,629 (500)
     - 20,974 (2,890)
     - 3,135 (432)
   * - hold and delay cells
     - 9,112
     - 8,867
     - 3,086
     - 4,050
   * - repair buffers (the top's scan-enable tree among them)
     - 11,870
     - 11,258
     - 35,306
     - 27,838
   * - antenna diodes
     - 338
     - 327
     - 2,912
     - 3,108
   * - spare cells
     - 0
     - 3,701 (15 islands)
     - 0
     - 9,870 (40 islands)
   * - logic
     - 89,826
     - 89,873
     - 99,318
     - 99,482
   * - total
     - 355,945 (19,022 cells)
     - 336,573 (16,425 cells)
     - 372,367 (21,906 cells)
     - 362,183 (20,430 cells)

Recoveries against the budget
-----------------------------

.. list-table::
   :header-rows: 1

   * - recovery
     - ``fex_part`` budget
     - ``fex_part`` 2.0
     - ``fex_top`` budget
     - ``fex_top`` 2.0
   * - shared tie cells
     - -19,791
     - -20,154
     - -17,490
     - -17,839
   * - scan-enable buffers that drive flip-flops
     -
     -
     - -7,461
     - -7,468 (repair buffers; 509 of 628 buffers became ``sg13g2_buf_2``)
   * - spare islands
     - +4,936 (20)
     - +3,701 (15)
     - +8,885 (36)
     - +9,870 (40)
   * - everything else (clock tree, hold, repair, diodes, logic)
     - 0
     - -2,919
     -
     - +5,253
   * - cell area
     - 341,090, goal 348,800
     - 336,573
     - 356,301, goal 364,900
     - 362,183
   * - die area
     - about 962,400
     - 951,552 (goal 951,553)
     - about 6,670,000
     - 6,601,155 (goal 6,601,156)

Both levels meet the cell-area goal. The top's clock tree grew by 3,922 um2 and its hold cells by 964 um2, because the spare flops in the channels and strips get branches of their own (40 islands, 80 flops). The partition's tree shrank by 2,092 um2 on the narrower outline. The scan-enable figure of the top is the repair-buffer class, where the other buffers moved by a few hundred um2; the enable report gives 509 leaves on ``sg13g2_buf_2`` and 119 buffers on ``sg13g2_buf_8``. The top is counted from the failing run.

What failed on the way
----------------------

Floorplan runs with shared ties and islands put 289,689 um2 of cells in the partition and 306,869 um2 at the top, against the budget's 291,400 and 305,900 um2. At the measured partition area the narrowest outline at 54 % left the two template macros 0.32 um apart. Their NWell and Metal3 shapes reach the macro boundary, and NWells of one net need 0.62 um, so the macros are now kept at least 5 um apart. That gives 1189.44 um, 53.68 % (within half a point). The budget's estimate of 1203 um assumed that the whole 800 um height shrinks, where only the 659 um between the template and derandomizer macros does. The top's outline at that partition width holds 50.21 %.

Tie nets first took the name of their tie cell, and the timer then read about 1,000 of their SPEF nodes as pins of that cell (``STA-1652 pin tie_hi_104:24 not found``). The nets are now named after the cell's output pin. The global router's SRAM feed buffers were inserted on one tie net whose pins sat on two SRAMs, so a tie net now holds the pins of one SRAM only. Global placement left about 100 top cells in the notch, so the placement step legalizes on trial before it places the tie cells and puts every cell back. The clock-tree stage moved partition flip-flops by 15 to 23 um and the top's link synchronizers by about 480 um, which left 4 tied pins at 40.9 to 49.6 um from their tie cell in the first full partition run; the tie cells are now repaired after the tree at both levels. One scan-enable group at the top with a load that global placement had left in the notch read 1.08 ns of slew on ``sg13g2_buf_2``, so a group with such a load keeps ``sg13g2_buf_8``.

The first floorplan check counted the 30 spare flip-flops as scan flops outside the chains, so the floorplan checks now leave the islands out. Routing the islands' tie nets alone on Metal1 and Metal2 left 3 or 4 nets in markers against held nets, and the run at 57c733d kept their earlier wires (31 um on Metal3). The other nets now give way to them in a pass of their own, which left no marker in the partition.

The first clean clone (57c733d) was stopped once the top's final stage had started, because the tie repair and the give-way pass were added. The second (6f29032) stopped in the top's detailed route with ``[ERROR DRT-0218] Guide is not connected to design for net clk_hub``: the clock guides trimmed to the pins left the hub net's guide apart from its pins. The router now restores the global router's own clock guides on that error, as it already did for DRT-0229, and the release run (3a5dbad) routed after ``clock guides: the router stopped on the trimmed guides (DRT-0218); their own guides restored``.

The top's scan-hop exceptions had no object before scan insertion, which stopped the early sign-off of the top (``no valid objects specified for -to``). Before scan insertion they now name the synchronizers' pins, which repeats the synchronizer exceptions and changes nothing.

What was not run
----------------

The release run stopped short of a release: the top failed ``antenna``, ``electrical``, ``routing`` and ``lvs`` (signoff/pending lists each with its figure), so ``make handoff`` and ``signoff run --release`` were not run on 2.0, and the partition's views were not written into a hand-off. The fixes for the antenna and the fanout were committed after the run and have not been through a full build. The Metal2 short of ``spare_37`` in the notch channel and the ``link_clk`` spacing markers are not diagnosed yet. The second-clone test of the build folder was run on this build: ``make -n THREADS=8 part-final top`` in a second clone of 3a5dbad printed no stage but the top's stream, whose stamp lists the partition's stream by a wildcard that was empty when the first build read the makefiles.

