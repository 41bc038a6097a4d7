Clock routing rule
==================

The specification routes every clock net above the leaf level on Metal4 and Metal5 at double width and spacing, with only the pin-access via stacks off those layers. On the layouts of 6b6f0f9 the project's check (now with a bound on each net's total length off those layers and a class of its own for mixed nets) found::

    fex_part  FAIL 159 problems on 108 nets: 8 mix leaf and tree loads, 105 with a segment off Metal4 and Metal5 over 3 um, 46 over 3 um a pin in total
    fex_top   FAIL 174 problems on 120 nets: 1 mixes leaf and tree loads, 1 without the rule, 114 with a segment over 3 um, 58 over 3 um a pin in total

Causes
------

- Mixed nets. The partition's load splitting left a register beside the split buffers on eight nets, and the SRAMs' clocks were hung on tree buffers that also clocked registers. The global router applies the clock layer range only to nets without register loads, so these nets ran hundreds of um on Metal2 and Metal3 (550 um on one).
- The partition's clock pin was on Metal3, so the root net ran 21 um on Metal3 from the pin.
- Supply via stacks. The TopMetal1 straps join the Metal1 rails with via stacks at every row, which leaves no Metal2 or Metal4 track free across a 3.3 um wide column every 18.9 um. A tree buffer under a strap reaches Metal4 only by a jog on Metal3 (5.8 um on ``clknet_4_1__leaf_g_lane[0].u_finder.state_clk``, whose buffer stood under the strap at x 23.9 to 27.2 um).
- Guides. The global router gives a tree net guides on Metal2 and Metal3 across the gcells of its pins, and the detailed router then joins nearby pins along them (10.9 um of Metal2 between three stacked leaf buffers).

Fixes
-----

The procedures are in ``flow/clock_rules.tcl`` and run at both levels.

1. ``separate_clock_leaves`` moves a register that stands on a net with tree cells to the nearest split buffer's leaf net with room, or behind a buffer of its own. The SRAMs' clocks are hung only on tree buffers that clock no register. The partition's clock pin is on Metal5. ``assign_clock_rule`` gives the wide rule to every net above the leaf level, as the specification defines it.
2. ``keep_clock_guides_at_pins`` removes the guides of those nets below Metal4 except within 1.5 um of their pins, before each detailed route.
3. ``clear_strap_columns`` moves every tree cell out of the TopMetal1 via-stack columns (0.5 um margin) to the nearest free site in its row, fixes it there and legalises the other cells around it.

Results
-------

.. list-table::
   :header-rows: 1

   * - partition run
     - mixed nets
     - segments over 3 um
     - totals over 3 um a pin
     - problems (nets)
   * - 6b6f0f9 layout
     - 8
     - 105
     - 46
     - 159 (108)
   * - fix 1, rebuild of /var/cache/argus-new
     - 0
     - 78
     - 27
     - 105 (80)
   * - fix 1 and 2, same global route, routed again
     - 0
     - 29
     - 5
     - 34 (29)
   * - fix 1, 2 and 3, rebuild of /var/cache/argus-new2, after routing
     - 0
     - 22
     - 7
     - 29 (23)

None of these runs left a routing marker or an open net. Where nets still fail, the detailed router left the guides: 47.5 um of Metal3 on ``clknet_0_u_packer.g_entry[1].u_gate.gclk`` and 37.8 um of Metal2 on ``g_lane[1].u_pileup.g_shadow[1].shadow_clk``, both between pins 55 to 90 um apart, where the Metal4 guide was free of markers. The router offers no per-net layer range, so these stand as a listed miss.

Open nets after an incremental route
------------------------------------

The trial top of the previous build, whose link mux test input was balanced 0.30 ns later, failed sign-off with 25 wide-rule clock nets open::

    fail opens: 25 of 22001 signal nets open: clk_gate_delay11 (clkbuf_gate_1/A on Metal1 at 1364.720 542.222 um
      does not reach clkbuf_gate_delay11/X), clk_fifo_write_3 (...), clknet_4_9__leaf_clk_column_2 (...) and 20 more

Its routed database before the slew repair had none. The repair added one cell and took the wires of two nets, and the incremental detailed route that followed wrote 25 other wide-rule nets back with a segment missing. ``clk_fifo_write_3``, for one, kept a lone point where its 162 um Metal5 segment had been (``NEW Metal5 ( 2293040 1101240 200 )`` in the DEF). The signed-off top of 6b6f0f9 had passed only because its repair changed nothing, so no incremental route ran. The partition's new hold repair showed the same: four added cells and an incremental route left 42 of its 274 wide-rule nets in pieces.

Both levels' repairs on the routed database now take every signal wire and route the whole block again from its guides, which costs a full detailed route (9 minutes for the partition). ``flow/wire_opens.py`` follows each stage that routes: it joins each net's wire and pin shapes and fails the stage on any net whose pins lie in more than one piece. On the trial's database it lists the same 25 nets that sign-off found, and none on the signed-off top.

Trimmed guides that the router cannot split
-------------------------------------------

A trial top (the fifth build's placement with ``sg13g2_buf_1`` kept out of repair, ``/var/cache/argus-new4``) stopped 82 s into its first detailed route::

    [ERROR DRT-0229] genGuides_split split_indices is empty on Metal4.

The router splits each guide at its crossings with the guides of the layers next to it and at pins; a Metal4 guide that crosses neither, and covers no pin, has nothing to split at. ``keep_clock_guides_at_pins`` had taken the Metal3 guides that joined one such Metal4 guide to the rest of its net. ``route_with_clock_guides`` in ``flow/clock_rules.tcl`` now runs every detailed route of a clock-trimmed guide set at both levels; on DRT-0229 it puts the global router's own guides back for the trimmed nets and routes again, and says so in the stage's log. On that trial's global-route database (``6_grt.odb``) the first route stopped with DRT-0229 as before, the guides were restored, and the second passed guide processing and track assignment and began detailed routing (the run was stopped there, since only the recovery was in question). A build that takes this path routes its clock nets on the untrimmed guides, so the clock-rule check counts more problems for it; none of the builds recorded here took it.

Further attempt: a wide rule on Metal2 and Metal3 as well
---------------------------------------------------------

The remaining problems are short hops. On the top of the clean build of 2c22f2b, ``clk_band_delay3`` joins two adjacent delay buffers by a 9.1 um Metal3 wire between their via stacks, although the global router's guides for it are Metal4 at each pin and Metal5 across, and its Metal3 guides cover only 2.6 um around each pin: the detailed router left the guides because the straight Metal3 hop costs less than two via stacks and a wide Metal5 wire. ``clknet_4_15_0_clk_column_2`` jogs 6.7 um on Metal3 from its pin to the Metal4 track where its wide wire fits.

To make such hops costly, a trial gave the rule three times the width and spacing on Metal2 and Metal3 too (the check accepts the extra entries) and rebuilt the partition from the tree on (``/var/cache/argus-p2``, the flow of 252204d). It routed with no marker, and the check on its routed database found 29 problems on 23 nets, against 34 on 25 on the final database of the same flow without the entries (each routed in full from its guides): the router tapers a rule's wires to the default width near pins, where these hops lie, so the wide entries do not reach them. The trial was not kept.

Four attempts have not brought either level to 0 (mixed nets and the clock pin's layer; trimmed guides; tree cells out of the strap columns; wide entries on the lower layers). The item stays open with the final build's figures; what limits it is that the detailed router has no per-net layer range and may leave its guides.

In the final clean build (``make signoff`` from a clean clone of 4e25cc7) the check found 34 problems on 25 of the partition's 274 nets above the leaf level (24 with a segment over 3 um, 10 over 3 um a pin in total) and 72 on 49 of the top's 261 (45, 23, and the 4 tapered partition clock pins); no route there took the DRT-0229 recovery.
