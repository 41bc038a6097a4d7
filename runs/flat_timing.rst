Flat timing across the hierarchy
================================

On the layout of 6b6f0f9 the flat check read hold -0.006 ns at the fast corner on a scan hop inside three partition instances, while the partition's own sign-off run read +0.041 ns on the same hop::

    g_lane[0].u_baseline.sample2[10]_reg -> g_lane[0].u_baseline.sample_q[10]_reg/SCD   (u_part0, u_part2, u_part3)

The same sta setup gave the block alone +0.010 ns, so 31 ps lay between the check's setup and sign-off's, and another 16 ps came from the hierarchy.

Causes
------

The 31 ps were the Liberty files. The flow and sign-off read the ORFS platform's copy of the standard-cell Liberty (revision 0.1.3), and the flat check read the kit's own copy (revision 0.1.4). Their timing tables are equal, but the kit's copy gives each input pin a capacitance range (``rise_capacitance_range (0.0168169, 0.020073)`` on ``sg13g2_buf_16/A`` against a single 0.0186318). The timer takes the low end on early paths and the high end on late ones, so on the hop the launch clock arrived 18.2 ps earlier (0.6877 to 0.6695 ns) and the capture clock 12.0 ps later (0.8746 to 0.8866 ns). The two paths part at the clock port, so path pessimism removal returns nothing. Sign-off's saved session, rerun, reproduced +0.0412 ns. Changing its parasitics, the order of reading them, path pessimism removal, the derates, the uncertainty or the clock port's driver toward the check's setup moved nothing, and the Liberty file alone moved the hop to +0.0097 ns.

The 16 ps were the boundary nets. The top's parasitics end at each partition's ``core_clk`` pin, and the check read them after the partitions', which left the partition's own wire to its root buffer unannotated (``Wire capacitance: 0.0000``). The check ignored the 454 drivers that stayed partly annotated.

The partition's clock-input constraint was read against the top's trunk as well. The trunk ends in an ``sg13g2_buf_16`` at each partition pin with 0.031 to 0.033 ns of slew at the fast corner and 0.072 to 0.074 ns at the slow one. The limits prescribe ``sg13g2_buf_4`` as every port's driver, and sign-off's ``sdc`` check fails another cell, so the partition's constraints keep it. A 0.07 ns input transition on it moved the hop by 0.3 ps only, and the flat check now times the real trunk, so no constraint changed.

Hold repair at global route
---------------------------

The global-route log of 6b6f0f9 reported 330 endpoints under the 0.10 ns margin and then "Inserted 5 hold buffers". The repair table shows about 180 buffers in a first pass and about 150 in a second, after which the count restarts. The closing message counts the last pass only, and one endpoint (``u_preg.rsp_beat[1]_reg/SCD``) stayed at +0.077 ns with RSZ-0064. The repair did its work; its summary line is misleading.

Fixes
-----

- The flat check, the clock-tree check and the derate check read the Liberty files that the flow names (``CELL_LIB_slow`` and the others), with a comment where they are chosen.
- The flat session reads the top's parasitics first and each partition's under its instance after them, so that every boundary net is joined at the partition pin. It fails on a partly annotated driver, an unannotated loaded net or any warning while parasitics are read. Netlists with every cell are written for it, since the parasitics name the antenna diodes. A partition SPEF without its ``core_clk`` net fails the check (``0 loaded nets without parasitics and 4 with partial parasitics``), and so does the flow's top netlist without its diodes (``2587 warnings while reading``).
- Both levels' parasitics for the check are the hand-off's, spread by corner as sign-off spreads them. The top's flow extraction is nominal at every corner.
- The partition gained a hold repair on the routed block (``flow/part/eco.tcl``) with a margin of 0.05 ns on its extracted parasitics, and slew and capacitance repair with a 20 % margin. It routes the whole block again from its guides, since an incremental detailed route left wide-rule clock nets in pieces (``runs/clock_rule.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - hop or figure, fast corner
     - before
     - after
   * - hop, block alone, project setup (6b6f0f9 layout)
     - +0.008 ns
     - +0.039 ns
   * - hop, flat (6b6f0f9 layout)
     - -0.008 ns
     - +0.053 ns
   * - worst flat hold, func, fast (6b6f0f9 layout)
     - -0.008 ns
     - +0.050 ns
   * - partition hold after routing, flow (rebuild)
     - +0.038 ns
     - +0.049 ns after the hold repair

The first two rows were run on the layouts of 6b6f0f9 with the SDCs at the 1.113 derate; the last row is the rebuilt partition's own reports (``6_2_route.rpt`` and ``6_3_eco.rpt``).

Final build
-----------

In the clean build of 2c22f2b the flat check failed on setup (-0.377 ns at the slow corner in func) on the core reset into ``u_part1``'s clock gates and registers, the same path that failed the top's sign-off (``top_backend.rst``, "The reset tree's cause"). With the routed-database repair sizing drivers instead of buffering new nets blind, ``make check-flat-timing`` in the ``make signoff SIGNOFF_ARGS=--record`` run from a clean clone of 4e25cc7 gave::

    run                 setup ns   hold ns
    top func slow          0.472     0.212
    top func fast          2.887     0.059
    top shift slow        17.176     0.193
    top shift fast        18.703     0.044
    PASS timing in 4 runs: top func slow, top func fast, top shift slow, top shift fast

The flat worst setup, +0.472 ns, is the partition's own worst path (sign-off of ``fex_part`` reads +0.472 ns); the worst flat hold, +0.044 ns in shift at the fast corner, equals the top's sign-off figure (+0.0437 ns).

In the ``make signoff SIGNOFF_ARGS=--record`` run from a clean clone of 6c46271, whose clock nets above the leaf level were routed again on Metal4 and Metal5 at both levels (``clock_rule.rst``), ``make check-flat-timing`` gave setup +0.480 ns (func, slow) and hold +0.032 ns (func and shift, fast); the top's own sign-off hold fell from +0.044 to +0.032 ns with it.

The release build, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 977642d, gave the same: setup +0.480 ns (func, slow), hold +0.032 ns (func and shift, fast), clock skew across the hierarchy 0.447 ns in both modes (slow corner) and clock slew 0.204 ns.
