Release 1.1 ECO: saturating drop counters
=========================================

Release 1.1 makes ``DROPS`` and ``MERGE_DROPS`` saturate. It was made as an ECO on the routed 1.0 databases (specification, Release 1.1 ECO): ``eco/saturating_drops.patch`` changes ``fex_packer`` and ``fex_merge``, and ``eco/crossing_exceptions.patch`` narrows the top's crossing exceptions. Both are applied to a copy of the RTL and constraints, and the copy is synthesized with the 1.0 script. The development runs below read the 1.0 databases of the release build of 977642d. The release figures are those of the clean build in Results.

The patch's cones
-----------------

The ECO stage reads the changed registers' fan-in cones from the patched synthesis down to registers, ports and macro pins, and those of the 1.0 database in the same way (``build/eco/LEVEL/eco.rpt``)::

    fex_part                            fex_top
    registers_changed 32                registers_changed 32
    cone_cells_new 181                  cone_cells_new 152
    cone_leaves 37                      cone_leaves 36
    cone_cells_old 138                  cone_cells_old 143
    fanout_buffers 2                    fanout_buffers 12
    cells_removed 127                   cells_removed 135
    cells_added 183                     cells_added 164

At both levels the leaves are the 32 counter registers themselves and the few registers and inputs that give the count and the clear. Of the 1.0 cones, 11 gates of the partition and 8 of the top also feed other logic and stay. No cone held a hold buffer or an antenna diode.

What failed on the way
----------------------

The first routing pass held every unchanged net and routed the 227 changed nets of the partition. It left 139 markers, mostly Metal2 shorts against 46 held nets whose wires run over the new cells' pins, which the router cannot move. Routing those nets again as well left 7 markers, and one more net brought it to 0 in a third pass. The clock leaf nets among them are routed again too. Only the nets above the leaf level, which carry the clock routing rule, are always held. At the top the first pass left 250 markers against 62 nets, and the second 0.

The top's first run stopped in its second pass: a marker against ``VSS`` had put the supply net on the list of nets to route again, and the pass found it without a signal wire. Supply nets now stay held.

The partition's first sign-off run failed ``electrical`` on one new gate driving 10 loads (the kit's fanout limit is 8). Synthesis leaves fanout to the flow's repair, which the ECO does not run, so the ECO stage now splits every new net over the limit into buffered groups of 8 at most (2 buffers in the partition, 12 at the top). Every other check of that run passed, ``frozen``, ``goals`` and ``faults`` among them.

The top's first sign-off run failed ``routing`` and ``lvs`` on one short::

    fail shorts: 3 shorts: eco_net_09808 to net6610 on Metal1 at 1337.280 304.080 um, ...
    fail shorts: 1 shorts: eco_net_09844 [eco_split9/A (1364.40, 300.51)] with net6610 [_23336_/B (1321.92, 292.95)] ...

``net6610`` had a Metal1 wire from x 1333.36 to 1338.80 um at y 304.0 um, over the row sites where legalisation put ``eco_14081`` and ``eco_14095``, whose Metal1 pins it then touched. The router had reported no marker, because it read the held net as fixed wiring. The ECO stage now routes again every unchanged net whose Metal1 wire, patch or Metal1 via lies over a new cell (5 nets at the top).

The first timing report of the top's ECO showed hold slack of -1.38 ns on ``ctl_clk`` paths. It came from the report session, which read the constraints without the generated clocks that the top's report script creates once the tree is built. The top's ECO is now timed by that same script (``flow/top/repair.tcl``, report only, with the partition's new views), which gives the 1.0 figures.

A ``make eco-top`` in the project's checkout, whose build folder came from a clone in another folder, started the 1.0 top again from its floorplan. The top's stamps hold the partition views' absolute path, so a build folder serves only the checkout that made it. It was stopped after the power grid stage. Every later development run named the 1.0 databases as up to date (``make -o``).

The first ``make signoff`` of the clean clone, at fcd5289, gave SIGNOFF PASS in all four sign-off runs but failed two own steps. ``check-ir-share`` read the feed points from ``signoff/fex_part.toml`` alone, where they no longer stand since the configurations share ``signoff/fex_part.base.toml``, and failed with "gives fex_part no power.sources". It now follows the includes. The top's hand-off abstract stopped with "fex_part/cfg_req_data[0] already has antenna data", because the top's ECO database already carries the partition pins' values. A master with the same values is now left as it is, and other values still fail. The run was made again after both fixes.

The directed saturation test first missed a fault that stops ``DROPS`` at 0x7FFFFFFF. It now crosses 0x7FFFFFFF, 0x0000FFFF, 0xFFFEFFFF and other values whose low bits are all ones at both counters, and each of the four faults planted in the ECO patch fails it.

Results
-------

The release figures come from a clean clone on 8 threads. It built the 1.0 levels from an empty build folder at commit 673e6b3, then ran ``make signoff SIGNOFF_ARGS=--record`` at commit 66f4c41 (exit 0, 41 minutes), which found the 1.0 stages up to date by content and ran the ECO stages, the four sign-off runs and the own checks on the 1.1 databases. Before (1.0) and after (1.1), from the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_part`` 1.0
     - ``fex_part`` 1.1
     - ``fex_top`` 1.0
     - ``fex_top`` 1.1
   * - sign-off
     - PASS (28 checks)
     - PASS (30 checks)
     - PASS (29 checks)
     - PASS (31 checks)
   * - setup slack, every mode and corner
     - +0.480 ns
     - +0.480 ns
     - +0.712 ns
     - +0.712 ns
   * - hold slack, every mode and corner
     - +0.051 ns
     - +0.051 ns
     - +0.032 ns
     - +0.032 ns
   * - clock skew, clock slew at typical
     - 0.339 ns, 51 ps
     - 0.339 ns, 51 ps
     - 0.217 ns, 85 ps
     - 0.217 ns, 85 ps
   * - standard-cell area
     - 355,495 um2
     - 355,946 um2
     - 371,838 um2
     - 372,367 um2
   * - power, workload, typical corner
     - 17.56 mW
     - 17.56 mW
     - 94.51 mW
     - 94.53 mW
   * - mutants caught (all, control)
     - 90 %, 80 %
     - 87 %, 80 %
     - 100 %, 100 %
     - 100 %, 100 %

The ``frozen`` figures of the 1.1 runs against the goals that the specification derives from the cones:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_part``
     - goal
     - ``fex_top``
     - goal
   * - ``cells_added``
     - 183
     - 183 to 366
     - 164
     - 164 to 328
   * - ``cells_removed``
     - 127
     - at most 138
     - 135
     - at most 143
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 405
     - at most 580
     - 405
     - at most 550

``signoff run --release`` on both release 1.1 configurations of that build, with nothing pending, gave SIGNOFF PASS (31 and 32 checks), and ``make handoff`` with ``make check-handoff`` passed. The own checks on the 1.1 databases all passed: flat timing +0.480 ns setup and +0.032 ns hold, skew across the hierarchy 0.447 ns in both modes, clock slew 0.204 ns, IR 0.028 % + 0.273 %, grid current density 7.5 % and 13.7 % of the limits, strict antenna ratios 211.3 and 213.3 at most, the clock rule with 0 problems on 274 and 261 nets, and 149 excepted endpoints under the 10 exceptions of the 1.1 constraints, each of its exception's kind.

The release commit (fb44ef1) was then built in one step: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder on 8 threads exited 0 in 98 minutes with all four configurations SIGNOFF PASS, every own check passing and ``runs/signoff.csv`` unchanged, and ``signoff run --release`` gave SIGNOFF PASS on both release 1.1 configurations.

The partition's 1.1 mutant draw (26 of 30 caught) holds one mutant in the new logic: ``'&drops' stuck at 0 in '!(&drops)'`` (``fex_packer.sv`` line 77), which makes ``DROPS`` wrap and survives, because no bench run reaches the limit. A bench that could catch it must preset the counter, and such a bench does not build in the mutants check, whose design is flattened. The same change is the planted fault ``packer_wraps``, which the directed test catches in the ``faults`` check.

The sign-off command counts a net whose wiring differs from the start, the removed gates' nets among them. The ECO stage's own count of nets routed again was 280 in the partition (229 changed, 51 that gave way) and 271 at the top (213 changed, 5 of them over new cells, and 58 that gave way), with no router marker and no antenna violation left. No diode was added. The ports, pins, pin order, outline, clock tree, placement of every start cell and the supply layers passed ``frozen`` at both levels, with the removed gates as its only exceptions. The partition's abstract written from its ECO database equals that of 1.0. Before its cones came in, the top's database gave its 176 partition input pins the gate areas of the partition's new database, and ``check_antennas`` found 0 violating nets at the top both without and with them.

The routed-database repair of 1.0
---------------------------------

The 1.0 flow's last repair sizes drivers on the extracted wires and passes only what sizing leaves to ``repair_design``, which buffers new nets as if they had no wire. In the release build of 977642d both levels' sizing reports (``6_3_eco_sizing.rpt``, ``8_eco_sizing.rpt``) and the reports of what was left (``*_sizing_left.rpt``) are empty, and neither log has the line ``eco: repair_design on``. The fallback therefore did not run and inserted nothing. It stays in the 1.0 flow, which must rebuild the released databases. The ECO of 1.1 runs no repair.
