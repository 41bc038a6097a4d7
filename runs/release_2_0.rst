Release 2.0 derivative
======================

Release 2.0 rebuilds both levels from ``rtl/`` with the saturating counters of 1.1, shared tie cells, smaller scan-enable leaf buffers at the top, spare-cell islands and outlines derived from the new cell area. The budget was written in the specification (Release 2.0 area budget) from the breakdown of the 1.1 databases before any run of the change. The framer was changed for three faults of the link before the top was laid out again (``runs/link_framing.rst``). The figures below come from one build folder on 8 threads that began empty at 3c2df4e. The partition was built there, and its inputs have not changed since. The top was laid out again from its clock-tree stage at fbe0d06, and ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` then ran in a clean clone of db2d486 on that folder. A clean clone of fbe0d06 with an empty build folder, on 8 threads, built both levels to GDS in 63 minutes, and its final DEFs and netlists are equal to that folder's, and its streams too, record by record, apart from the write dates in their library and structure headers. The first release run, a clean clone of 3a5dbad, is described under What failed on the way.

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
     - 195,217
   * - clock gates and clock tree
     - 28,771
     - 26,679
     - 15,606
     - 20,318
   * - tie cells
     - 23,783 (3,277)
     - 3,629 (500)
     - 20,974 (2,890)
     - 3,092 (426)
   * - hold and delay cells
     - 9,112
     - 8,867
     - 3,086
     - 3,691
   * - repair buffers (the top's scan-enable tree among them)
     - 11,870
     - 11,258
     - 35,306
     - 27,652
   * - antenna diodes
     - 338
     - 327
     - 2,912
     - 2,956
   * - spare cells
     - 0
     - 3,701 (15 islands)
     - 0
     - 9,870 (40 islands)
   * - logic
     - 89,826
     - 89,873
     - 99,318
     - 100,159
   * - total
     - 355,945 (19,022 cells)
     - 336,573 (16,425 cells)
     - 372,367 (21,906 cells)
     - 362,953 (20,424 cells)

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
     - -17,882
   * - scan-enable buffers that drive flip-flops
     -
     -
     - -7,461
     - -7,654 (repair buffers; 509 of 637 buffers became ``sg13g2_buf_2``)
   * - spare islands
     - +4,936 (20)
     - +3,701 (15)
     - +8,885 (36)
     - +9,870 (40)
   * - everything else (clock tree, hold, repair, diodes, logic)
     - 0
     - -2,919
     -
     - +6,252
   * - cell area
     - 341,090, goal 348,800
     - 336,573
     - 356,301, goal 364,900
     - 362,953
   * - die area
     - about 962,400
     - 951,552 (goal 951,553)
     - about 6,670,000
     - 6,601,155 (goal 6,601,156)

Both levels meet the cell-area goal. The top's clock tree grew by 4,712 um2 and its hold cells by 605 um2, because the spare flops in the channels and strips get branches of their own (40 islands, 80 flops), and the framer's row grew by 624 um2. The partition's tree shrank by 2,092 um2 on the narrower outline. The scan-enable figure of the top is the repair-buffer class, where the other buffers moved by a few hundred um2; the enable report gives 509 leaves on ``sg13g2_buf_2`` among 637 buffers. The top is counted from the run whose only failing sign-off check is routing.

What failed on the way
----------------------

Floorplan runs with shared ties and islands put 289,689 um2 of cells in the partition and 306,869 um2 at the top, against the budget's 291,400 and 305,900 um2. At the measured partition area the narrowest outline at 54 % left the two template macros 0.32 um apart. Their NWell and Metal3 shapes reach the macro boundary, and NWells of one net need 0.62 um, so the macros are now kept at least 5 um apart. That gives 1189.44 um, 53.68 % (within half a point). The budget's estimate of 1203 um assumed that the whole 800 um height shrinks, where only the 659 um between the template and derandomizer macros does. The top's outline at that partition width holds 50.21 %.

Tie nets first took the name of their tie cell, and the timer then read about 1,000 of their SPEF nodes as pins of that cell (``STA-1652 pin tie_hi_104:24 not found``). The nets are now named after the cell's output pin. The global router's SRAM feed buffers were inserted on one tie net whose pins sat on two SRAMs, so a tie net now holds the pins of one SRAM only. Global placement left about 100 top cells in the notch, so the placement step legalizes on trial before it places the tie cells and puts every cell back. The clock-tree stage moved partition flip-flops by 15 to 23 um and the top's link synchronizers by about 480 um, which left 4 tied pins at 40.9 to 49.6 um from their tie cell in the first full partition run; the tie cells are now repaired after the tree at both levels. One scan-enable group at the top with a load that global placement had left in the notch read 1.08 ns of slew on ``sg13g2_buf_2``, so a group with such a load keeps ``sg13g2_buf_8``.

The first floorplan check counted the 30 spare flip-flops as scan flops outside the chains, so the floorplan checks now leave the islands out. Routing the islands' tie nets alone on Metal1 and Metal2 left 3 or 4 nets in markers against held nets, and the run at 57c733d kept their earlier wires (31 um on Metal3). The other nets now give way to them in a pass of their own, which left no marker in the partition.

The first clean clone (57c733d) was stopped once the top's final stage had started, because the tie repair and the give-way pass were added. The second (6f29032) stopped in the top's detailed route with ``[ERROR DRT-0218] Guide is not connected to design for net clk_hub``: the clock guides trimmed to the pins left the hub net's guide apart from its pins. The router now restores the global router's own clock guides on that error, as it already did for DRT-0229, and the release run (3a5dbad) routed after ``clock guides: the router stopped on the trimmed guides (DRT-0218); their own guides restored``.

The top's scan-hop exceptions had no object before scan insertion, which stopped the early sign-off of the top (``no valid objects specified for -to``). Before scan insertion they now name the synchronizers' pins, which repeats the synchronizer exceptions and changes nothing.

The first release run (clean clone of 3a5dbad, empty build folder, 75 minutes to both GDS) signed off the partition and left the top failing ``antenna`` (net3652 on Metal3, 361 against 200), ``electrical`` (``clkbuf_trunk_3/X`` driving 13 pins, 8 allowed), ``routing`` and ``lvs`` (a Metal2 short between VSS and ``spare_37_tie_lo_1`` in the notch channel, and four spacing markers of ``link_clk`` against an obstruction). The spare pass had kept an island whose tie net ended in a marker with VSS, which the give-way pass holds and so cannot clear. Such an island now takes its earlier wires back, as one does whose marker is with a tree net, another tie net or an obstruction. The spare branches hung on the hub net, which already drove the kit's fanout of 8, and now hang on a trunk buffer ahead of the hub's tap. Antenna rounds follow the give-way pass.

The build of this record then ran the top three times after the framing change:

.. list-table::
   :header-rows: 1

   * - commit
     - failing checks
     - cause, and the fix in the next run
   * - e014e05
     - antenna: ``clk_hub`` on Metal4 at ``clkbuf_gate_delay1/A``, 449.7 against 200; electrical: ``clkbuf_0_ctl_clk/X`` drives 16 pins at every corner
     - the first delay buffer of a padded branch ends a long trunk-layer wire from the hub, which the antenna rounds hold, on a ``sg13g2_buf_2`` gate; the tree builder gave the ``ctl_clk`` root 16 level-4 buffers, so a tree net with more than 8 loads is now split by place among buffers of its own
   * - 893e696
     - antenna: the same pin at 463
     - the diode placed beside the buffer was joined to the hub net above Metal4, so the first delay buffer is now a trunk buffer (``sg13g2_buf_8``, 3.4 times the gate area); the fanout passed
   * - fbe0d06
     - routing: one via stack of ``link_clk`` 0.12 um from the notch's obstruction on Via2, Via3, Metal2 and Metal4 at (1791.84, 1419.82) um
     - not fixed; see below

The routing and LVS failures of 3a5dbad did not come back in the first two runs, and the antenna rounds after the give-way pass left no violation in the third. The four ``link_clk`` markers did come back in the third. The link clock's port is a Metal2 pin on the notch's lower edge (x 1791.74 to 1791.94 um, y 1419.22 to 1419.94 um), and the notch carries an obstruction on every layer from that edge. The clock reroute's pass that routes a stuck tree net alone (``link_clk``, stuck against ``clk_link_test_3`` at the link mux) lands the net's via stack at the pin's top end, and its router reports no marker there, while sign-off's routing check measures the via against the obstruction. A trial run from the top's last stage with an obstruction band 0.2 um deep over the pin's end on Via1 to Metal5, added before the clock reroute, made it worse and was not kept: the stuck pass then rerouted ``clk_link_test_3`` instead, ``link_clk`` kept a stack through the band, and sign-off's routing check found 9 markers there, a Metal4 short with the band among them. The router seems to take the stack to a boundary pin regardless of obstructions beside it, so the fix will have to move the pin's end or the stack. The routing rule's own check (``make check-clock-rule``) also fails in this run: 1.7 um of ``clk_u_part3_4`` stays below double width at a router taper, where the reroute widens tapers between passes and leaves one. The spare-island check (``make check-spares``) fails on the top's island 10: its tie nets' Metal1 and Metal2 route in the spare pass shorted VSS, which the give-way pass holds, so the island kept its earlier wires with 18.7 um on Metal3, as the spare pass is written to do.

The partition's hand-off first stopped with ``error: 3027 scan flops on the chains, 3057 in the layout``, because its 30 spare flops stay off the chains. The hand-off's scan table now counts them apart, and so does ``make check-handoff``, which then failed on 3027 against 3057 and 3073 against 3153 until its count left the islands' flops aside. ``make THREADS=8 handoff`` then passed on this record's databases, every port budget within 1 ps of sign-off's slack.

In a second clone of 3a5dbad on that run's build folder, ``make -n`` printed the top's stream stage, whose stamp listed the partition's stream by a wildcard that was empty when a build from an empty folder first read the makefiles. The stamp now names the stream as it names the views, and in a second clone of db2d486 on this record's folder ``make -n THREADS=8 part-final top`` printed no stage and ``make`` ran none.

What was not run
----------------

The top still fails ``routing``, so ``signoff run --release`` was run on the partition alone (SIGNOFF PASS, 31 checks, in the project checkout on this record's folder), and release 2.0 is not declared. With the routing row in ``signoff/pending``, the top's full sign-off in the project checkout on this record's folder gives ``SIGNOFF OPEN fex_top (not signed off): 31 passed; open: routing``.
