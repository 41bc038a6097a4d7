Top back end and sign-off
=========================

The top was taken from placement to GDS on 4 threads and signed off with ``signoff run signoff/fex_top.toml`` four times. The first three runs (13:34, 14:24, 16:08) ended SIGNOFF FAIL and are described below as they were. The fourth, on the layout that plain ``make top`` built from the partition of commit 6b6f0f9 with the partition's own abstract, gave SIGNOFF PASS with 30 checks and is recorded in ``signoff.csv`` (section "Fourth build and sign-off").

Placement
---------

The first placement, with the partitions' placed timing model, met setup with +0.176 ns at the slow corner. The worst paths were ``scan_en`` to the scan-enable pins of the merge queues, which the functional constraints later held low at the top as the partition's constraints already did. Flat timing had shown it reaching the partitions' scan pins 3.9 ns late.

Clock tree
----------

The core clock has a trunk of its own from the south pin up the pin column to a hub at the merge band, with branches to the four partition clock pins and to the top's sinks. Its 284 nets above the leaf level carry the double-width, double-spacing rule on Metal4 and Metal5. Hold repair after the tree inserted 765 delay cells, 17 of them at the output FIFO's SRAM inputs, and the tree stage ended with setup at -1.554 ns (slow) before routing repair.

.. list-table::
   :header-rows: 1

   * - sinks, slow corner
     - arrival (ns)
   * - partition clock pins
     - 2.543 to 2.589
   * - top core_clk registers
     - 2.543 to 2.683 (skew 0.140)
   * - ctl_clk registers
     - 2.693 to 2.722
   * - link_clk registers
     - 1.571 to 1.719
   * - output FIFO SRAM, write and read clocks
     - 2.147 and 1.185

The project's flat clock check (``make check-clock-tree``, on the top's netlist with the four partition netlists and both levels' extracted parasitics) measured the skew within each domain across the hierarchy at 0.564 ns for core_clk at the slow corner (registers from 2.583 ns in ``u_part0`` to 3.146 ns in ``u_part2``), 0.141 ns for link_clk and 0.028 ns for ctl_clk, all within the 0.8 ns target, and the worst clock-tree slew at 0.316 ns, within 0.6 ns.

Routing
-------

Global route had no overflow. The notch channel used 92 of its 250 vertical tracks on Metal2 and Metal4 and the pin column 342 of 668, which is design review R3's run. 472 diodes protect the partition inputs and the gates that partition outputs drive. After detailed routing and an ECO stage (7 cells added, 80 nets rerouted), the router reported no marker.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - placement, ideal clock
     - +0.176
     - 0
     -
     -
   * - clock tree
     - -1.554
     - -94.0
     - -1.160 (fast)
     -
   * - global route, after repair
     - +0.512
     - 0
     - -0.151 (slow)
     - 0
   * - final, extracted
     - +0.662
     - 0
     - +0.049 (fast)
     - 0
   * - sign-off
     - +0.188
     - 0
     - +0.043
     - 0

Sign-off failures
-----------------

The first run (13:34) failed as below. In the whole run (14:24) the antenna, slew and gate-level items passed, and the clock trunk left 24 opens and 41 minimum-area markers (31 M4.d and 10 M5.d in the DRC deck), with the crossings, macro and record items as before.

::

    routing   26 of 21767 signal nets open: clk_hub (clkbuf_u_part1_delay1/A on Metal1 ...)
              rules/Min_Area/Metal4: 36, rules/Metal_Spacing/Metal4: 1
    lvs       26 opens: clk_hub is in 3 pieces ...
    antenna   fifo_data[19] ratio 205.96, net7976 ratio 319.40, net8999 (at most 200)
    electrical 10 pins over 1.2 ns; worst _23504_/A2 1.98 ns
    crossings 40 crossings with no [[crossing]] entry: core_rst_n to u_clkrst.u_fifo_core_rst ...
    macros    lef/fex_part: 6 differences from the LEF that the layout was made with (obstructions)
    gatesim   fex_packer.sv:82: assertion failed in u_part0 from a random start

The opens, the Metal4 minimum-area markers and the LVS opens all sit on the clock trunk nets, whose wires were drawn by script on Metal4 and Metal5 and did not join every pin. The top was built with a trimmed copy of the partition's abstract, which is why the macro check finds other obstructions than in the partition's own view. The assertion was evaluated before reset in a random start and is now guarded by the reset (commit 597e6d6). Not run in this run: the DRC deck on the top's GDS.

Own checks
----------

``make -k checks-all`` on the same databases (the partition's from its passing sign-off): the scan flush passed on all 20 chains (4 of 756 to 757 flops in each partition, 4 of the top's own), the four-state reset check passed at both levels on RTL and netlist, the TopMetal2 spacing and the aging derates passed, and the clock slew and skew across the hierarchy passed as above. Flat timing failed on hold at the fast corner by 14 ps (-0.014 ns in func and shift; setup +0.249 ns at the slow corner), and the clock routing rule failed: 146 problems on the top's 268 clock nets above the leaf level and 375 on the partition's 368, mostly pin-access segments off Metal4 and Metal5 longer than the check's 3 um allowance. The IR-drop share was not judged, since the top's sign-off report was being rewritten at the time.

Third run
---------

A later route of the same flow, with the clock trunk's wiring repaired and the shift-mode hold repaired in the flow (232 hold delay cells, 11 at the SRAM inputs), was signed off at 16:08. Routing, DRC (0 markers in 841 s), LVS and parasitics passed, with setup +0.184 ns at the slow corner and shift hold +0.048 ns. Only the crossings, macro and record items remained. The own checks were not rerun on this layout.

Fourth build and sign-off
-------------------------

Three changes closed the open items. The partition's abstract now clips its obstructions to the block's outline (commit 5edcb07): the bloated obstructions had followed the TopMetal1 supply stripes 0.63 um below the south edge and covered the access to ``smp_lane0[0]``; clipped, the abstract is the one the third route had used as a copy, so plain ``make top`` needs no other view. The reset pins and the output FIFO's pointer and flush-phase synchronizers got ``[[crossing]]`` entries (reset scheme for the functional mode, synchroniser scheme for the Gray pointers and phases). The partition was rebuilt with more hold margin (``part_backend.rst``, "Second build and sign-off"), and the top rebuilt on its views.

``make top`` (4 threads) ran from the floorplan on; detailed routing took 30 minutes and the ECO stage changed nothing. ``signoff run signoff/fex_top.toml --record`` at 17:31 gave SIGNOFF PASS, 30 checks passed::

    setup_slack_ns 0.26852   hold_slack_ns 0.058503   clock_skew_ns 0.409   port_skew_ns 0.196
    clock_slew_ps 75.4       power_mw 95.09           ir_drop_pct 0.043     drc_violations 0
    placed_cells 21932       cell_area_um2 373293     mutants_percent 100   control_mutants_percent 95
    lines_percent 99.3       branches_percent 98.5    crossings 40 (all listed)

The worst setup path is in the merge queue of port 3 (``head_stamp[6]_reg`` to ``head_valid_reg``), the worst hold path a scan hop at the merge queue of port 2 in the shift mode.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit 6b6f0f9 with an empty build folder rebuilt both levels; the partition's and the top's ``final.odb`` were bit-identical to the ones above (the top's GDS files differ only in the time stamps of the library and structure headers, as a record-by-record comparison showed). The partition's run passed; the top's failed only ``record``, since that commit held no top row, and passed its other 29 checks with the figures above. The own checks then ran as below. A second clean clone, of commit ca80d1e, which holds both rows, gave SIGNOFF PASS at both levels with the recorded figures, and the same own-check results.

Own checks
~~~~~~~~~~

``make -k checks-all`` on these layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - pass, all 20 chains (756 to 768 flops each), 854 shift cycles
   * - four-state reset
     - pass, both levels, RTL and netlist
   * - flat timing across the hierarchy
     - fail: hold -0.006 ns at the fast corner (func and shift) on ``g_lane[0].u_baseline.sample2[10]_reg`` to the scan input of ``sample_q[10]_reg`` inside three partition instances; setup +0.301 ns (slow)
   * - clock slew and skew across the hierarchy
     - fail: core_clk skew 0.820 ns in the shift mode at the slow corner (link registers from 2.470 ns, ``u_part3`` up to 3.290 ns); 0.562 ns in func, link_clk 0.244 ns, ctl_clk 0.018 ns; slew 0.203 ns worst
   * - TopMetal2 spacing
     - pass, wide lines side by side at least 10 um apart
   * - clock routing rule
     - fail: 105 problems on the partition's 268 and 115 on the top's 265 clock nets above the leaf level
   * - aging derates
     - pass, 12 runs
   * - IR-drop shares
     - pass, 0.022 % + 0.043 % against 1.2 % and 0.8 %

The flat hold miss is inside the partition. The same sta setup reads the block alone at +0.010 ns with either the flow's or sign-off's extracted parasitics for the fast corner, against sign-off's +0.041 ns, and the hierarchy takes another 16 ps; where sign-off's timing of the block differs from this setup was not found. The partition's hold margin of repair went from 0.05 to 0.10 ns between the builds, but repair at global route then added only 5 cells for 330 endpoints under the margin, and the worst flat hold went from -0.014 ns to -0.006 ns.

In the shift mode the link registers take core_clk through the link mux's test input, which the trunk balances to the partition clock pins plus the partition view's insertion; the partitions' registers spread 0.47 ns behind their pins, so the link registers come 0.26 ns ahead of the earliest of them. A trial that aims the test input 0.30 ns later (``TOP_LINK_TEST_LATE``) brought the shift skew to 0.578 ns, but its detailed route left 25 clock nets open (delay-buffer and leaf nets of the trunk) and 57 minimum-area markers, so it was not kept.

The clock routing rule counts the partition's nets that drive a clock gate, a mux or a delay cell as well as registers: they carry the wide rule since commit 6b6f0f9, but the global router keeps only nets without register loads on the clock layers, so some still run mostly on Metal2 and Metal3.

Antenna probe
~~~~~~~~~~~~~

A stricter copy of the kit's antenna deck, which does not count a diode that only a higher metal joins, was run once on the top's GDS (8 minutes). It found six gate areas inside the partition with ratios of 203 to 259 and one top gate (at 1597, 1377 um) at 200.3, against the rule's 200. The kit's own deck and sign-off's antenna check pass them. This was a probe, not a project check; the partition's boundary diodes were not changed for it.

Fifth build on the new outline
------------------------------

The top was rebuilt on the 1237 um partition of the same commit by ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 2c22f2b. Global route had no overflow, and the notch channel's cut used 97 of its 250 vertical tracks (Metal2 57 of 125, Metal4 40 of 125) with the record buses of ``u_part0``; the pin column used 344 of 666. Detailed route and the whole-block route after the repair left no marker and no net in pieces. Sign-off failed on two items::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.071043 ns, u_clkrst.u_core_rst.stage2_reg/Q to u_part1/rst_n
    FAIL  electrical  slew/func/slow_1p08V_125C: 9 pins over; worst place7315/A 1.413 ns (at most 1.2)

Both lie on the core reset's buffer tree. After the reset synchronizer and its test bypass (``sg13g2_a21oi_2``, ``sg13g2_inv_2``) the reset passes ``fanout9061`` (``sg13g2_buf_1``), which drives 222 fF over eight loads at 1.40 ns of slew, and a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` placement buffers into the partitions' reset pins. Repair at placement sized the tree on estimated wires. The repair on the routed database, which now reads the kit's extraction spread by corner, found ten slew misses and no setup miss under its 0.05 ns margin and fixed them, but the whole-block route that follows it lengthened the tree's wires again. The flow's own final report agrees with sign-off (setup -0.071 ns, slew 1.41 ns at ``fanout9061/X``).

A trial that kept ``sg13g2_buf_1`` out of the top's repair stopped in its first detailed route with ``[ERROR DRT-0229] genGuides_split split_indices is empty on Metal4``, on a guide set that ``keep_clock_guides_at_pins`` had trimmed, so the trimming can leave the router a guide set it cannot split. The trial was not kept, and the fix of the reset tree is still open: repair again after the whole-block route, or size the reset tree for the routed wires before it.

.. list-table::
   :header-rows: 1

   * - check
     - previous build (6b6f0f9)
     - fifth build (2c22f2b, clean clone)
   * - sign-off
     - PASS, 30 checks
     - FAIL on slack and electrical
   * - setup, hold
     - +0.269 ns, +0.059 ns
     - -0.071 ns, +0.012 ns
   * - flat setup, hold (own check)
     - +0.301 ns, -0.006 ns
     - -0.377 ns, +0.012 ns
   * - skew across the hierarchy, shift (own check)
     - 0.820 ns
     - 0.428 ns
   * - clock routing rule (own check)
     - 115 problems (174 as now counted)
     - 57 problems on 36 nets
   * - IR drop, top share
     - 0.043 %, fed over every strap
     - 0.273 %, fed at the west strap ends
   * - die area
     - 7,162,800 um2
     - 6,842,760 um2

The reset tree's cause, found after that run
--------------------------------------------

The repair on the routed database reads the extracted parasitics and no estimate. Its log says so twice::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.

A net that repair creates therefore has no wire in its view. The fanout miss was the core reset itself: ``_17854_/Y`` drives five buffers and four antenna diodes that the router stage had added, nine loads against the Liberty's limit of 8 (sign-off sets diodes aside and counts five). Repair split eight of them onto a new ``sg13g2_buf_1``, ``fanout9061``, sized for pins alone; once routed, its net had 222 fF, 1.40 ns of slew, and the reset reached ``u_part1/rst_n`` 1.3 ns later. Wire length was not the cause: the net did not exist before the repair.

The repair on the routed database now sizes drivers up and adds no net (``flow/eco_sizing.tcl``): each driver of a pin within 20 % of the slew or capacitance limit goes one drive step up, up to four rounds, on the extracted parasitics, which stay valid since no wire changes. ``repair_design`` runs only on pins still over the limit itself, and setup repair there sizes and swaps pins only (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``). The partition's repair on its routed database does the same.

On the clean build's routed top (its partition unchanged), the new stage sized seven drivers (``fanout9031`` and ``place6675`` from ``sg13g2_buf_1`` to ``_2``, three inverters, a NAND and one register), left two pins within the margin (1.09 and 0.99 ns, below the limit, on drivers with no larger size in the library), added no cell, and routed the block again. ``signoff run signoff/fex_top.toml`` on it (``/var/cache/so-top1``) passed every check but ``record`` and the two pending rows, which it reported with "nothing fails under the pending row": setup +0.973 ns, hold +0.016 ns, no slew miss. The rows were removed at commit 4e25cc7.

.. list-table::
   :header-rows: 1

   * - routed top, slow corner
     - fifth build (2c22f2b)
     - same layout, new ECO stage
   * - cells added by the ECO
     - 4 buffers (``fanout9061`` on the reset)
     - 0 (7 drivers sized up)
   * - setup, sign-off
     - -0.071 ns (``u_part1/rst_n``)
     - +0.973 ns
   * - worst slew, sign-off
     - 1.413 ns (9 pins over 1.2)
     - under 1.2 ns
   * - hold, sign-off
     - +0.012 ns
     - +0.016 ns

Sixth build: clean clone of 4e25cc7
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 4e25cc7 with an empty build folder (about 1 hour 45 minutes on 4 threads). The partition carries a buffer per macro on its nets into two macros (``antenna.rst``); its placement and global route are those of the fifth build. The top's detailed route needed no restored guides, and its repair on the routed database sized three drivers (an inverter, ``fanout9057`` from ``sg13g2_buf_1`` to ``_2``, another inverter) and added no cell. Both levels signed off::

    SIGNOFF PASS fex_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fex_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's place; ``signoff run --only lock`` on both levels in the project's own checkout passed. ``record`` is not applicable while the run writes the record.

.. list-table::
   :header-rows: 1

   * - check
     - fifth build (2c22f2b)
     - sixth build (4e25cc7)
   * - sign-off
     - FAIL on slack and electrical
     - PASS, 29 checks
   * - setup, hold (sign-off)
     - -0.071 ns, +0.012 ns
     - +0.861 ns, +0.044 ns
   * - worst data slew
     - 1.413 ns
     - under 1.2 ns (no miss)
   * - flat setup, hold (own check)
     - -0.377 ns, +0.012 ns
     - +0.472 ns, +0.044 ns
   * - skew across the hierarchy, func and shift (own check)
     - 0.428 ns
     - 0.425 ns
   * - clock routing rule (own check)
     - 57 problems on 36 nets
     - 72 problems on 49 nets
   * - strict antenna deck, top's own gates
     - 206.8
     - 205.4
   * - IR drop, top share
     - 0.273 %
     - 0.274 %

The clock-rule count moved with the route (the checks' nets and problems are listed in ``clock_rule.rst``); it is the one own check that fails. The worst paths are in ``final_paths.rst``.
