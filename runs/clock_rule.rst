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

Four attempts did not bring either level to 0 (mixed nets and the clock pin's layer; trimmed guides; tree cells out of the strap columns; wide entries on the lower layers). What limited them is that the detailed router has one layer range for all nets and may leave its guides. The fifth attempt, below, routes the tree nets in a pass of their own.

In the clean build of 4e25cc7 (``make signoff`` from a clean clone) the check found 34 problems on 25 of the partition's 274 nets above the leaf level (24 with a segment over 3 um, 10 over 3 um a pin in total) and 72 on 49 of the top's 261 (45, 23, and the 4 tapered partition clock pins); no route there took the DRT-0229 recovery.

Fifth attempt: the tree nets routed again alone, on Metal4 and Metal5 only
--------------------------------------------------------------------------

Cause, restated: the detailed router reads one layer range for every net. Given Metal2 to Metal5, it joins nearby pins of a tree net by Metal2 or Metal3 wherever that costs less than two via stacks and a wide wire; given Metal4 and Metal5 only, it cannot route the signal nets. The range has to differ between nets, which it can only do in separate passes. Two facts of the router make such passes possible: it reads a special net's wiring as fixed shapes and never routes that net, and with Metal4 as its lowest routing layer it still builds via edges from each pin's access point up through the lower layers, while it gives those layers no wire edges (read in the router's public source, where it builds its grid graph).

Fix: ``flow/clock_reroute.py``, run after the last detailed route and antenna repair of each level, in four passes, each in a session of its own:

1. Every other routed net is held: its wire and guides are set aside, and its shapes, the router's patches among them, stand in as special wiring. The tree nets above the leaf level lose their wires and are routed from their guides with Metal4 and Metal5 as the only routing layers, for two iterations; each pin is reached by a straight via stack. Most markers left lie between a tree net and a held net, which cannot give way (100 in the partition, 361 at the top, in the trials).
   The router narrows a wide-rule net to the default width within three pitches of an instance pin. Each such Metal4 or Metal5 segment then gets the rule's width; where it runs into a partition's clock pin (0.4 um high, the rule's width), it moves onto the pin's centre line together with the run of wire and the via at its far end (30 nm in the trials), so that the wide wire stays within the pin.
2. The tree nets are held, their Metal4 and Metal5 shapes widened by the rule's extra spacing (0.21 um a side), and the other nets are routed again where markers stand, with their own layer range. They give way, and keep the rule's spacing from the tree nets.
3. As 1, now for ten iterations: with the other nets out of the way, the router also clears the markers of the tree nets with each other and with themselves, which pass 2 cannot touch.
   Tree nets that pass 3 leaves in a marker naming tree nets alone are then routed again by themselves with the signal layers. At the top, the link mux's two clock inputs stand 0.48 um apart, and the wide via stacks of ``link_clk`` and ``clk_link_test_3`` cannot both rise to Metal4 there (a 0.08 um Metal4 spacing that sign-off's routing check failed in a trial); routed this way they reach the pins with 2.88 um at most off Metal4 and Metal5, within the rule's access bound. Markers that name a held net are left to pass 4.
4. As 2, for what pass 3 moved; then antennas on the nets that gave way are repaired with the tree nets held and every cell in place locked, so that legalising moves only the new diodes.

Traps met on the way, each seen in a trial:

- The router stops with a segmentation fault writing pin access points back (``odb::dbITerm::setAccessPoint`` in the stack) unless the access points stored by earlier routes are cleared first.
- A held net's own wire must be detached from it, or the router deletes it.
- The router keeps the design it read between calls in one session: a second pass in the first pass's session stopped with DRT-0218 on every held net's guides. Each pass runs in its own session.
- The path iterator of the database leaves the router's patches out. Held without them, a tree net let a signal wire come within 0.18 um of a patch on Metal4, which the partition's sign-off run (``routing`` and ``drc``, M4.b) failed, together with a notch within one tree net that only pass 3 can clear. Patches are now read from the wire's raw records.
- Routing the tree nets again on their own wires (an incremental route) instead of from their guides lost connections on wide-rule nets at the top (DRT-0206) and left 149 minimum-area shapes in the partition, so every tree-net pass routes from the guides.
- Legalising the antenna diodes moved cells from under held tree nets' wires: seven nets in pieces at the top, until the cells in place were locked.

Trials on the routed databases of the clean build of 4e25cc7 (``/var/cache/argus-exp-clk``, 6 to 8 threads); the partition's result passed sign-off's ``routing``, ``drc``, ``lvs`` and ``antenna`` checks (``signoff run --only``, with its GDS streamed from the new DEF):

.. list-table::
   :header-rows: 1

   * - level
     - clock-rule problems before
     - markers after passes 1, 2, 3, 4
     - tapers widened
     - antenna rounds, violations left
     - nets in pieces
     - clock-rule problems after
   * - ``fex_part``
     - 34 on 25 nets
     - 100, 0, 0, 0
     - 0
     - 0, 0
     - 0
     - 0
   * - ``fex_top``
     - 72 on 49 nets
     - 361, 0, 3 (then 0 for the two mux inputs), 0
     - 5 (the four partition clock pins)
     - 1 (4 signal nets), 0
     - 0
     - 0

Tree-net wire off Metal4 and Metal5 fell from 778 um to 0 in the partition and from 875 um to 9.8 um at the top (the two mux inputs; via pads aside). The tree nets' Metal4 and Metal5 wire grew 2.3 % in the partition (51,531 to 52,723 um) and 3.0 % at the top (36,551 to 37,626 um). The top's result passed sign-off's ``routing`` and ``antenna`` checks.

Final clean build
-----------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 6c46271, with an empty build folder, ran the four passes at both levels (``build/fex_part/6_4_clock.rpt``, ``build/fex_top/8_1_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - level
     - markers after passes 1, 2, 3, stuck, 4
     - tapers widened
     - antenna rounds, violations
     - tree wire off Metal4 and Metal5 before, after (um)
     - clock-rule check
   * - ``fex_part``
     - 100, 0, 0, none stuck, 0
     - 0
     - 0, 0
     - 778, 0
     - PASS, 0 problems on 274 nets, longest pin access 0.00 um
   * - ``fex_top``
     - 230, 0, 2 (``link_clk``, ``clk_link_test_3``), 0, 0
     - 4
     - 0, 0
     - 764, 10.2
     - FAIL, 2 problems on 1 net

Both levels then gave SIGNOFF PASS, with no routing marker and clean DRC and LVS. The top's one failing net is ``clk_link_test_3``: routed again with the signal layers for the link mux's crowded inputs, it reached the mux's A1 pin by a 5.3 um Metal3 segment, 8.2 um off Metal4 and Metal5 for its 2 pins against a bound of 6.0 um (2.9 um at most in the trial on the previous build's database). The partition's rule is closed; the top's stays open in ``signoff/pending`` with this figure. What limits it: the two clock inputs of the link mux stand 0.48 um apart, too close for two wide via stacks to rise to Metal4, and the router offers no bound on the jog that it takes instead. A fix at the cause would space those two stacks, for example by ending the wide Metal4 wire of each at its via rather than half a width beyond it, or by placing the mux's two clock inputs on pins further apart; neither was tried.

After the final build: the two wires ended at their vias
--------------------------------------------------------

In the clean build's top, pass 3 left one marker between tree nets alone: ``link_clk``'s wide Metal4 wire ran 0.2 um past its via on the link mux's A0 pin, to x 1849.16 um, and ``clk_link_test_3``'s began 0.2 um below its via on A1, at y 1393.36 um, 0.08 um apart at the corner (``build/fex_top/8_1_clock_third_drc.rpt``). The via landings themselves (0.29 um squares) stand 0.23 um apart. The pass for such markers now ends each wide wire that ends on a via next to the marker at the via's centre instead (``end_at_vias`` in ``flow/clock_reroute.py``, commit fb20199) and routes nothing again.

Run on that build's top database from pass 3 on (``/var/cache/argus-exp-clk/c6``, 8 threads): two wire ends changed, pass 4 with 0 markers and no antenna round, no net in pieces, and the clock-rule check PASS with 0 problems on the top's 261 nets (longest pin access 0.00 um). Sign-off's ``routing``, ``antenna``, ``lvs`` and ``drc`` checks passed on it (``signoff run --only``, with the top's GDS streamed from the new DEF and the clean build's partition). A whole ``signoff run`` of the top on that database then gave SIGNOFF PASS (30 checks; setup +0.712 ns, hold +0.032 ns, as in the clean build). The project's own checks other than the clock rule were not run on it, and no clean build of the flow with this change (fb20199) has been run yet; until one is, the item stays open with the clean build's figure.

The rule's spacing measured, and the link mux's inputs routed one at a time
---------------------------------------------------------------------------

Until then no check measured the rule's double spacing on the final layout. ``checks/clock_routing.py`` now measures it (commit 977642d): every full-width Metal4 and Metal5 wire of a net above the leaf level against every other net's shape on the same layer (wires, vias, the router's patches, special wiring, and the pins and obstructions of macros and partitions; a wire that lands on a partition's clock pin overlaps that partition's obstruction there and is not counted). Run on the databases at hand:

.. list-table::
   :header-rows: 1

   * - database
     - ``fex_part``
     - ``fex_top``
   * - clean build of 6c46271 (recorded above)
     - 0 gaps below 0.42 um; nearest 0.420 um
     - 0 gaps (the 2 access-bound problems stand)
   * - the same top from pass 3 with the wire ends at vias (fb20199)
     -
     - FAIL: ``clk_link_test_3`` 0.329 um from ``link_clk``'s via on Metal4, ``link_clk`` 0.356 um from ``clk_link_test_3``'s wire (rule 0.42 um)

So the fix of fb20199 met the access bound by giving up the spacing at the mux. The two via landings stand 0.48 um apart in x and 0.42 um in y; two wide wires that leave them on Metal4, or one wide wire that passes the other's landing, cannot keep 0.42 um. One of the two via stacks has to move away, and only a hop below Metal4 within the access bound can move it.

Three ways were tried on the top's pass-3 database of the clean build of 6c46271 (``/var/cache/argus-exp-clk/c7`` and ``c8``, 2 and 3 threads):

.. list-table::
   :header-rows: 1

   * - stuck pass
     - markers
     - wire below Metal4
     - clock-rule check
   * - ``clk_link_test_3`` routed alone on Metal4 and Metal5, ``link_clk`` held at the rule's spacing
     - 2 (a short and a spacing marker at A1, where ``link_clk``'s widened wire covers the only landing)
     -
     - not run
   * - ``clk_link_test_3`` routed alone on Metal2 to Metal5, the other tree nets held at the rule's spacing
     - 0
     - 5.3 um Metal3 segment, 8.2 um for 2 pins
     - FAIL, access bound
   * - ``link_clk`` routed alone on Metal2 to Metal5, the other tree nets held at the rule's spacing
     - 0
     - 1.68 um at most
     - PASS, spacing included

The stuck pass now does the last two in turn, each net of a marker among tree nets in a session of its own, and keeps the result with no marker, within the access bound and with the least wire below Metal4; the wire ends at vias remain only as the fallback when no net qualifies (``flow/clock_reroute.py``, commit 977642d).


Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 977642d, with an empty build folder, on 4 threads (``/var/cache/argus-clean9``, about 2 hours 10 minutes), exit 0:

.. list-table::
   :header-rows: 1

   * - level
     - markers after passes 1, 2, 3, stuck, 4
     - stuck pass
     - antenna rounds, violations
     - tree wire off Metal4 and Metal5 after (um)
     - clock-rule check
   * - ``fex_part``
     - 100, 0, 0, none stuck, 0
     -
     - 0, 0
     - 0
     - PASS, 0 problems on 274 nets, spacing included, longest pin access 0.00 um
   * - ``fex_top``
     - 230, 0, 2 (``link_clk``, ``clk_link_test_3``), 0, 0
     - ``clk_link_test_3`` rejected (5.48 um longest, 8.82 um for 2 pins); ``link_clk`` kept (1.88 um, 4.40 um, each rectangle's longer side)
     - 0, 0
     - 4.4 (Metal2 3.2, Metal3 1.2)
     - PASS, 0 problems on 261 nets, spacing included, longest pin access 1.68 um

Both levels gave SIGNOFF PASS (28 and 29 checks), with no routing marker and clean DRC and LVS, and every own check passed; ``signoff run --release`` on the same build then gave SIGNOFF PASS at both levels (29 and 30 checks) with nothing pending. The rule is closed at both levels. A second clean build of 977642d on 8 threads (``/var/cache/argus-clean10``) gave the same stuck-pass choice, the same clock-rule result and the same sign-off figures, and also exited 0.

What the check still does not see: it measures spacing from full-width wires only, so a wire that the router narrowed and the flow did not widen would be counted as narrow, not measured for spacing (there is none in this build); and it does not measure the spacing of a tree net's own via landings, which the pin-access exception leaves at the layers' own rules.
