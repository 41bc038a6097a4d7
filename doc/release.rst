Hand-off views and their checks
===============================

``make handoff`` writes the views of both levels, ``fex_part`` and ``fex_top`` (``DESIGN`` below), into ``build/handoff/`` from each level's final database (``build/fex_part`` and ``build/fex_top``) and then runs ``make check-handoff`` on them. The table names the check that covers each view, not whether it passes.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - checked by
   * - layout
     - ``DESIGN.gds``
     - the sign-off runs of each level (``drc`` and ``lvs`` on the same stream that the hand-off copies, ``antenna`` on the database it was written from), ``make check-antenna`` (the stricter antenna deck on both streams), ``make check-em-grid`` (current density of the supply grid against the kit's limits, from the sign-off runs' currents), and ``make check-handoff`` (present and not empty)
   * - abstract
     - ``DESIGN.lef``
     - ``make check-handoff``: the top's size is its die's bounding box, no obstruction or pin lies outside the L-shaped die, its pins match the netlist's ports and directions, every signal pin of both abstracts carries its antenna data, and the partition's pins, pin shapes and obstructions equal those of the abstract that the top was built with (``build/fex_part/views``)
   * - timing model
     - ``DESIGN_slow.lib``, ``DESIGN_typ.lib``, ``DESIGN_fast.lib``
     - ``make check-handoff``: the partition's model links the top's netlist at its corner, and the top's model has the netlist's ports and directions
   * - netlist
     - ``DESIGN.v``, ``DESIGN.physical.v``
     - ``make check-handoff``: both link at every corner with the kit's Liberty, ``DESIGN.v`` holds no physical-only cell and ``DESIGN.physical.v`` holds them
   * - parasitics
     - ``DESIGN.slow.spef``, ``DESIGN.typ.spef``, ``DESIGN.fast.spef``
     - ``make check-handoff`` (every loaded net annotated at its corner), and ``make check-flat-timing``, ``make check-clock-tree`` and ``make check-derates``, which time both levels with them
   * - scan chains
     - ``DESIGN.scan_chains.tsv``, ``DESIGN.scan_order.tsv``
     - ``make check-handoff``: the chained flops equal the netlist's scan flops
   * - constraints
     - ``DESIGN.MODE.CORNER.sdc``
     - ``make check-handoff``, which reads both modes at every corner with the views, in a session that cannot source a file outside the hand-off; the sign-off runs check the flow's constraints that these are written from (the ``sdc`` and ``constrained`` checks)

The sign-off runs are ``signoff run`` on each level's configuration, made by ``make signoff`` with the project's own checks after them. ``make check-antenna`` and ``make check-em-grid`` read the final layouts and the sign-off runs, not the hand-off folder, so they cover the views only while the hand-off is written from those same databases.

Release 1.0
-----------

Release 1.0 is declared in the README. Its design, flow and checks are those of commit 977642d. ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit with an empty build folder (4 threads) gave SIGNOFF PASS at both levels with every own check passing, ``signoff run --release`` on the same build gave SIGNOFF PASS at both levels with nothing pending, and ``make handoff`` on it wrote every view above, which ``make check-handoff`` read back with PASS (``runs/runs.rst``).

Release 1.1
-----------

Release 1.1 makes ``DROPS`` and ``MERGE_DROPS`` saturate (Interface, Fast commands). It was made at commit fb44ef1 as an ECO on the routed databases of release 1.0 (Specification, Release 1.1 ECO), so its layouts keep 1.0's ports, pins, outline, clock tree, placement and supply grid, which the ``frozen`` check of each release 1.1 configuration compares. Its hand-off differs from 1.0's in three ways. The views are written from the ECO databases, the constraints are written for each mode and corner with no file outside the hand-off, and the abstracts carry antenna data on every signal pin.

A clean clone on 8 threads built the 1.0 levels from an empty build folder at commit 673e6b3 (57 minutes), then ran ``make signoff SIGNOFF_ARGS=--record`` at commit 66f4c41, which found the 1.0 stages up to date and ran the ECO stages, the sign-off runs of both releases of each level and the own checks on the 1.1 databases (41 minutes), and exited 0. All four runs gave SIGNOFF PASS and every own check passed. ``signoff run --release`` on the two release 1.1 configurations, with nothing pending, gave SIGNOFF PASS (31 and 32 checks). ``make handoff`` on the same build wrote every view above from the 1.1 databases, and ``make check-handoff`` read them back with PASS (``runs/eco_release_1_1.rst``). The release commit was then built in one step from a clean clone with an empty build folder on 8 threads: ``make signoff SIGNOFF_ARGS=--record`` exited 0 in 98 minutes with the same figures, and ``signoff run --release`` on both release 1.1 configurations gave SIGNOFF PASS.

From release 2.0 the saturating counters and the top's crossing exceptions of 1.1 are in ``rtl/`` and ``flow/fex_top.func.sdc``, and both levels are built by the full flow, so the hand-off is written from the flow's final databases and the release 1.1 configurations are no longer run.

Release 2.0
-----------

Release 2.0 is not yet declared: the partition is signed off, and the top fails sign-off's routing check on one via stack of ``link_clk`` at the notch's edge, which ``signoff/pending`` lists (``runs/release_2_0.rst``). It is a full-layer derivative of release 1.1 with the same function, ports, memories, clocks, modes and targets. The saturating counters and the top's crossing exceptions of 1.1 are in ``rtl/`` and ``flow/fex_top.func.sdc``, and both levels are built from them by the full flow. Tie cells are shared, the top's scan-enable leaf buffers are smaller, spare-cell islands are placed at both levels, and each level's outline is derived from its new cell area (Specification, Release 2.0 area budget, Floorplan, and Tie cells and spare cells). The partition's outline shrinks from 1237 x 800 um to 1189.44 x 800 um, so its abstract, timing models and pin positions differ from release 1.1, and the top's outline shrinks from 2694 x 2540 um to 2598.88 x 2540 um with every pin east of the west column moving with it.

The link differs from 1.1 in three ways that a receiver sees (Interface, Link). The trailer is ``{8'hFC, 3'b000, count, crc}`` in place of ``{8'h3C, ...}``, and no record's first word can begin with 8'hFC, so a receiver takes a trailer by that byte alone. The next frame's header follows a taken trailer in the next link cycle when a record waits, so a full frame takes 34 link cycles and the link carries 37.6 M records/s under backlog. A frame open at a core reset is closed with its trailer within 16 link cycles of the assertion, not counting cycles in which a presented word waits for ``link_ready``, even where the link stalls past the flush, and records from after the reset start a new frame.

The hand-off differs from 1.1 in its constraints. Each port budget is written with the reference register's late arrival under ``-max`` and its early arrival under ``-min``, and ``make check-handoff`` compares every port's slack under the hand-off constraints with the block's own. The abstract of the partition is compared with the one that the top was built with, not with release 1.0's, since the outline changed.

Releases 1.0 (commit 717f194) and 1.1 (commit fb44ef1) stay buildable from their commits. A clean clone checked out at either commit builds and signs off that release with ``make signoff`` (1.1 also runs its ECO stages on the 1.0 databases of the same build folder) and writes its hand-off with ``make handoff``.
