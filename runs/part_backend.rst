Partition back end and sign-off
===============================

The partition was taken from placement to GDS and views with ``make part-final`` on 4 threads at commit 786756c, and signed off at commit 8b9100f with ``signoff run signoff/fex_part.toml --record`` (SIGNOFF PASS, 28 checks passed). It was rebuilt at commit 6b6f0f9 with more hold margin and the wide clock rule on more nets, and signed off again (section "Second build and sign-off"); that run's figures are the ones in ``signoff.csv``. The sections before it describe the first build.

Clock tree
----------

The tree was built at a cluster size of 8, the kit's fanout limit, with a buffer distance of 200 um. Two tree buffers that ended up with 16 loads were split behind new buffers. The 245 trunk nets carry a non-default rule of double width and double spacing (0.40 and 0.42 um on Metal4 and Metal5), and 97 % of their wire lies on those layers. The SRAM clock pins were taken off the net for tree synthesis and hung on the ungated tree behind a local buffer, which gives them early arrival:

.. list-table::
   :header-rows: 1

   * - pin
     - latency, slow (ns)
     - ahead of the registers (ns)
   * - 2P derandomizer macros, A_CLK and B_CLK
     - 1.256
     - 0.48
   * - 1P template macros, A_CLK
     - 1.183
     - 0.55

Hold at the SRAM inputs (design review R10) then needed only 2 delay cells. Their hold slack after routing is +0.218 ns slow and +0.079 ns fast. Hold repair inserted 375 cells after the tree and 49 at global route, almost all on scan and register-to-register paths.

Routing
-------

The first detailed route left 6 Metal3 spacing markers where the east-edge pins lined up with the via stacks of a TopMetal1 strap 1.3 um from the edge. The TopMetal1 offset was moved from 9.45 to 5.04 um, and rows narrower than 20 um beside the macro halos were removed, because moving the offset alone broke the grid's channel repair. The next route had no marker. Antenna repair needed 20 jumpers and 12 diodes at global route and 3 diodes after detailed route, and 46 diodes sit beside the first gate of each input port, because the top cannot see gates behind the abstract's pins.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS (ns)
     - hold WNS fast (ns)
     - overflow
     - DRC
   * - placement, ideal clock
     - +0.317
     - 0
     -
     -
     -
   * - clock tree
     - +0.166
     - 0
     - +0.060
     -
     -
   * - global route, before repair
     - -0.600
     - -23.1
     -
     - 0
     -
   * - global route, after repair
     - +0.019
     - 0
     - +0.051
     - 0
     -
   * - detailed route, extracted
     - +0.412
     - 0
     - +0.026
     - 0
     - 0
   * - sign-off
     - +0.427
     - 0
     - +0.023
     - 0
     - 0

Sign-off
--------

The first whole run failed ``gatesim`` from the all-ones start only: the bench judged ``link_valid`` in the first link cycles of the power-up reset, before the framer had taken a clock edge in reset. The bench now judges it from the third link cycle of the power-up reset and from the second of any later one, and the next run passed. Figures of the passing run::

    setup_slack_ns 0.42687   hold_slack_ns 0.023062   clock_skew_ns 0.459   port_skew_ns 0.212
    clock_slew_ps 53.7       power_mw 17.56           ir_drop_pct 0.022     drc_violations 0
    mutants_percent 90       control_mutants_percent 80   lines_percent 98.5   branches_percent 97.2

Weak points: the fast-corner hold margin is 23 ps; clock latency is 1.74 ns at the slow corner, and the clock gates' clock pins arrive about 0.8 ns early; sign-off holds the trunk to the ordinary spacing rule, so the double spacing is checked only by the project's clock routing check.

Second build and sign-off
-------------------------

Flat timing across the hierarchy (``make check-flat-timing``) read the scan hop ``u_preg.malformed_reg`` to ``u_preg.beat[2]_reg`` at -0.014 ns of hold at the fast corner inside every partition instance, against +0.023 ns for the block alone. At commit 6b6f0f9 the hold margin of repair at global route went from 0.05 to 0.10 ns, and 23 tree nets that drive a clock gate, a mux or a delay cell beside registers, which the tree step had left without the non-default rule, get it before global route. ``make part-final`` (4 threads) rebuilt the block from the tree on, and ``signoff run signoff/fex_part.toml --record`` gave SIGNOFF PASS with 28 checks. The same commit built from a clean clone gave a bit-identical ``final.odb``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - DRC
   * - global route, after repair
     - +0.019
     - +0.077
     -
   * - detailed route, extracted
     - +0.406
     - +0.041
     - 0
   * - sign-off
     - +0.422
     - +0.041
     - 0

Figures of the passing run::

    setup_slack_ns 0.421711  hold_slack_ns 0.041181  clock_skew_ns 0.467   port_skew_ns 0.218
    clock_slew_ps 47.8       power_mw 17.64          ir_drop_pct 0.022     drc_violations 0
    placed_cells 19033       cell_area_um2 356620    mutants_percent 90    control_mutants_percent 80
    lines_percent 98.5       branches_percent 97.2

The worst hold path at the fast corner is now ``g_lane[0].u_baseline.sample2[10]_reg`` to the scan input of ``sample_q[10]_reg``. The global router does not hold a clock net that also drives registers to the clock layers, so some of the newly ruled nets still run mostly on Metal2 and Metal3 (for example 550 of 620 um of ``clknet_3_4_0_g_lane[1].u_extract.clk0``); the clock routing check counts those (section "Own checks" in ``top_backend.rst``).

Third build on the new outline
------------------------------

The partition was rebuilt at 1237 x 800 um by the same clean ``make signoff`` of 2c22f2b and gave SIGNOFF PASS with 28 checks (``lock`` not applicable in the clone). Its tree cells stand clear of the TopMetal1 via-stack columns (582 moved, none left), no clock net mixes tree cells and registers, and the routed block's hold repair added 8 cells and routed the whole block again with no marker and no net in pieces.

.. list-table::
   :header-rows: 1

   * - figure
     - second build (6b6f0f9)
     - third build (2c22f2b)
   * - setup, hold
     - +0.422 ns, +0.041 ns
     - +0.492 ns, +0.049 ns
   * - hold before and after the routed repair (flow)
     -
     - +0.038 ns, +0.049 ns
   * - clock latency, register spread (slow)
     - 1.73 ns, 0.47 ns
     - 1.50 to 1.85 ns, 0.35 ns
   * - cell area
     - 356,620 um2
     - 355,171 um2
   * - IR drop
     - 0.022 %, fed over every strap
     - 0.027 %, fed at the top's strap crossings
   * - clock routing rule (own check)
     - 159 problems on 108 nets
     - 30 problems on 23 nets
   * - strict antenna deck (own check)
     - 4 gate areas over 220 (258.7, 244.4)
     - 4 gate areas over 220 (230.7, 222.9), 4 from 203 to 207

Build of 4e25cc7
----------------

The partition was rebuilt in the ``make signoff SIGNOFF_ARGS=--record`` run from a clean clone of 4e25cc7. Two changes reached it: a buffer for each macro on the 17 nets into two macros (34 buffers, placed before global route; ``antenna.rst``), and the repair on the routed database, which now sizes drivers up on the extracted parasitics and calls ``repair_design`` only for pins still over the limit (three drivers sized, no buffer added, 3 hold buffers). Sign-off gave SIGNOFF PASS with 28 checks, and the strict antenna deck no gate over 220 (211.3 at most, two gate areas).

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of 2c22f2b
     - build of 4e25cc7
   * - setup, hold (sign-off)
     - +0.492 ns, +0.049 ns
     - +0.472 ns, +0.052 ns
   * - placed cells, cell area
     - 18,930, 355,171 um2
     - 18,966, 355,495 um2
   * - strict antenna deck, worst ratio
     - 230.7
     - 211.3
   * - clock routing rule (own check)
     - 30 problems on 23 nets
     - 34 problems on 25 nets
