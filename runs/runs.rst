Runs
====

Each row is one run of a level's flow or of its sign-off, on 4 threads. Setup WNS is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with the long-life derates and the stated uncertainty; placement-stage timing has ideal clocks and estimated wires. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition, ``HISTORY`` 8, ripple adders
     - 700c048
     - placement
     - -0.181
     - -0.619
     -
     -
     -
     - 264,864
     - ``part_placement.rst``
   * - partition, ``HISTORY`` 12, Kogge-Stone, capture flops at the SRAM pins
     - 52d0249
     - placement
     - +0.317
     - 0
     -
     -
     -
     - 317,246
     - ``part_placement.rst``
   * - top, first placement with the partition's placed model
     - e516ee9
     - placement
     - +0.176
     - 0
     -
     -
     -
     - 335,229
     - ``top_backend.rst``
   * - partition back end, first detailed route
     - 786756c
     - detailed route
     -
     -
     -
     - 0
     - 6
     -
     - ``part_backend.rst``
   * - partition back end and sign-off
     - 8b9100f
     - sign-off, SIGNOFF PASS
     - +0.427
     - 0
     - +0.023
     - 0
     - 0
     - 352,710
     - ``part_backend.rst``
   * - top back end and sign-off, without DRC
     - RTL of 9c44f00, top database of 13:33
     - sign-off, SIGNOFF FAIL
     - +0.188
     - 0
     - +0.043
     - 0
     - 47 router markers
     - 372,050
     - ``top_backend.rst``
   * - top after a further route and ECO round, whole sign-off
     - RTL of 597e6d6, run of 14:24
     - sign-off, SIGNOFF FAIL
     - +0.414
     - 0
     - +0.026
     - 0
     - 41 (minimum area)
     - 372,037
     - ``top_backend.rst``
   * - top, third route with the trunk's wiring repaired, whole sign-off
     - 3c9fa29, run of 16:08
     - sign-off, SIGNOFF FAIL (crossings, macros, record)
     - +0.184
     - 0
     - +0.048 (shift)
     - 0
     - 0
     - 372,050
     - ``top_backend.rst``
   * - partition rebuilt with 0.10 ns hold margin and the wide rule on all tree nets
     - 6b6f0f9, recorded at 71b7cdd
     - sign-off, SIGNOFF PASS
     - +0.422
     - 0
     - +0.041
     - 0
     - 0
     - 356,620
     - ``part_backend.rst``
   * - top with plain ``make top`` on that partition and its own abstract
     - built from 6b6f0f9, recorded at ca80d1e
     - sign-off, SIGNOFF PASS
     - +0.269
     - 0
     - +0.059
     - 0
     - 0
     - 373,293
     - ``top_backend.rst``
   * - ``make signoff`` from a clean clone
     - 6b6f0f9
     - both levels to GDS (bit-identical databases), partition SIGNOFF PASS, top SIGNOFF FAIL on ``record`` only, own checks
     - +0.422, +0.269
     - 0
     - +0.041, +0.059
     - 0
     - 0
     -
     - ``top_backend.rst``
   * - ``make signoff`` from a clean clone
     - ca80d1e
     - both levels to GDS, SIGNOFF PASS at both, own checks
     - +0.422, +0.269
     - 0
     - +0.041, +0.059
     - 0
     - 0
     -
     - ``top_backend.rst``
   * - top trial, link mux test input balanced 0.30 ns later (not kept)
     - flow change not committed
     - routed, sign-off run stopped
     - +0.656 (flow)
     - 0
     - +0.038 (flow)
     - 0
     - 25 open clock nets
     -
     - ``top_backend.rst``
   * - partition on the 1237 um outline, clock rule fixes 1 (``/var/cache/argus-new``)
     - working tree after 0958194
     - sign-off, FAIL on electrical (slew 1.212 ns), goals row, record
     - +0.501
     - 0
     - +0.053
     - 0
     - 0
     - 355,190
     - ``part_backend.rst``, ``clock_rule.rst``
   * - top on the new outline, first route (``/var/cache/argus-new``)
     - working tree after 0958194
     - detailed route, stopped: its script was edited while it ran
     -
     -
     -
     - 0
     -
     -
     - ``top_backend.rst``
   * - partition with clock rule fixes 1 to 3 (``/var/cache/argus-new2``)
     - working tree of 459ab91
     - sign-off, FAIL on record only
     - +0.492
     - 0
     - +0.049
     - 0
     - 0
     - 355,170
     - ``clock_rule.rst``
   * - top on it (``/var/cache/argus-new2``)
     - working tree of 459ab91
     - sign-off, FAIL (crossings, slack -0.077, slew 1.303 ns, levels, record)
     - -0.077
     - -0.077
     - +0.058
     - 0
     - 0
     - 372,540
     - ``top_backend.rst``
   * - top with the kit's extraction per corner and setup repair (``/var/cache/argus-new3``)
     - 2c22f2b
     - sign-off, FAIL (slack -0.071, slew 1.413 ns; lvs without a partition run)
     - -0.071
     - -0.071
     - +0.012
     - 0
     - 0
     - 371,707
     - ``top_backend.rst``, ``clock_skew.rst``
   * - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
     - 2c22f2b
     - both levels to GDS; partition SIGNOFF PASS, top SIGNOFF FAIL (slack, electrical); own checks: flat timing and clock rule fail
     - +0.492, -0.071
     - 0, -0.071
     - +0.049, +0.012
     - 0
     - 0
     - 355,171, 371,707
     - ``top_backend.rst``, ``part_backend.rst``
   * - top trial without ``sg13g2_buf_1`` in repair (``/var/cache/argus-new4``)
     - flow change not committed
     - detailed route, DRT-0229
     -
     -
     -
     - 0
     -
     -
     - ``top_backend.rst``
   * - top: routed-database repair by sizing, on the clean build's routed top (``/var/cache/argus-clean3``)
     - 252204d
     - sign-off, FAIL only on the two pending rows (nothing failing under them) and record
     - +0.973
     - 0
     - +0.016
     - 0
     - 0
     - 371,689
     - ``top_backend.rst``
   * - partition: a buffer per macro on nets into two macros, from the tree on (``/var/cache/argus-p2``)
     - 252204d
     - sign-off, SIGNOFF PASS (29 checks); strict antenna 211.3
     - +0.472
     - 0
     - +0.052
     - 0
     - 0
     - 355,495
     - ``antenna.rst``
   * - partition trial, rule also three times wide on Metal2 and Metal3 (``/var/cache/argus-p2``)
     - flow change not committed
     - detailed route; clock rule 29 problems, not kept
     -
     -
     -
     - 0
     - 0
     -
     - ``clock_rule.rst``
   * - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
     - 4e25cc7
     - both levels SIGNOFF PASS; own checks all pass but the clock rule (34 and 72 problems)
     - +0.472, +0.861
     - 0, 0
     - +0.052, +0.044
     - 0
     - 0
     - 355,495, 372,141
     - ``top_backend.rst``, ``part_backend.rst``, ``final_paths.rst``
   * - clock reroute, two passes, on the clean build's routed databases (``/var/cache/argus-exp-clk``, 6 threads)
     - 3c129cc
     - clock rule 0 problems at both levels; partition sign-off FAIL on routing and drc (two Metal4 spacings)
     -
     -
     -
     -
     - 2
     -
     - ``clock_rule.rst``
   * - clock reroute, four passes and the pass for stuck tree nets, same databases (6 to 8 threads)
     - 6c46271
     - clock rule 0 problems at both levels; sign-off ``--only`` routing, drc, lvs, antenna pass (partition), routing, antenna pass (top)
     -
     -
     -
     -
     - 0
     -
     - ``clock_rule.rst``
   * - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone (``/var/cache/argus-clean6``)
     - 6c46271
     - both levels SIGNOFF PASS, and ``signoff run --release`` PASS on the same build; own checks all pass but the clock rule at the top (2 problems on 1 net; 0 in the partition)
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,495, 371,838
     - ``clock_rule.rst``, ``final_paths.rst``
   * - top: wide wires ended at their vias at the link mux, from pass 3 of the clean build's top (``/var/cache/argus-exp-clk/c6``, 8 threads)
     - fb20199
     - clock rule 0 problems; sign-off ``--only`` routing, antenna, lvs, drc pass, then the whole top sign-off SIGNOFF PASS (30 checks)
     - +0.712
     - 0
     - +0.032
     -
     - 0
     -
     - ``clock_rule.rst``
   * - top: the stuck pass routing each stuck tree net alone within the access bound, from pass 3 of the clean build of 6c46271 (``/var/cache/argus-exp-clk/c8``, 3 threads)
     - 977642d
     - clock rule 0 problems, the rule's spacing included (``link_clk`` kept, 1.68 um below Metal4); pass 4 with 0 markers, no net in pieces
     -
     -
     -
     -
     - 0
     -
     - ``clock_rule.rst``
   * - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone (``/var/cache/argus-clean9``), then ``signoff run --release`` and ``make handoff`` on it: release 1.0
     - 977642d
     - both levels SIGNOFF PASS, ``--release`` SIGNOFF PASS with nothing pending, every own check passes, ``make handoff`` and ``make check-handoff`` pass
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,495, 371,838
     - ``clock_rule.rst``, ``final_paths.rst``, ``signoff.csv``
   * - the same on 8 threads (``/var/cache/argus-clean10``), ``make signoff`` only
     - 977642d
     - exit 0, the same figures and the same stuck-pass choice
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,495, 371,838
     - ``clock_rule.rst``
   * - the release commit itself: ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a clean clone (``/var/cache/argus-clean11``, 8 threads)
     - 717f194
     - exit 0, both levels SIGNOFF PASS, every own check passes, the same stuck-pass choice, ``runs/signoff.csv`` unchanged; ``make check-handoff`` PASS
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,495, 371,838
     - ``clock_rule.rst``
   * - the release commit again on 4 threads, the default (``/var/cache/argus-clean12``)
     - 717f194
     - exit 0, the same figures and stuck-pass choice, ``runs/signoff.csv`` unchanged; ``make check-handoff`` PASS
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,495, 371,838
     - ``clock_rule.rst``
   * - release 1.1 ECO, development: partition, every unchanged net held
     - 32f38b8
     - ECO route pass left 139 markers against 46 held nets; rounds that route those nets too: 7, then 0
     -
     -
     -
     -
     - 0
     -
     - ``eco_release_1_1.rst``
   * - release 1.1 ECO, development: partition sign-off
     - 32f38b8
     - SIGNOFF FAIL on ``electrical`` only: one new gate with fanout 10 (limit 8); new nets now split into buffered groups
     - +0.480
     - 0
     - +0.051
     -
     - 0
     - 355,946
     - ``eco_release_1_1.rst``
   * - release 1.1 ECO, development: top
     - 4f5b271
     - second route pass stopped on ``VSS`` among the nets to route; after the fix sign-off failed ``routing`` and ``lvs`` on a held Metal1 wire over two new cells, since fixed by routing such nets again
     - +0.712
     - 0
     - +0.032
     -
     - 0
     -
     - ``eco_release_1_1.rst``
   * - clean clone (``/var/cache/argus-clean13``, 8 threads): 1.0 levels at 673e6b3, then ``make signoff SIGNOFF_ARGS=--record`` at fcd5289
     - fcd5289
     - all four configurations SIGNOFF PASS; ``check-ir-share`` failed on the moved feed points and ``handoff-top`` on antenna data already in the top's database, both fixed
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,946, 372,367
     - ``eco_release_1_1.rst``
   * - the same clone at 66f4c41: ``make signoff SIGNOFF_ARGS=--record`` (exit 0, 41 minutes), ``signoff run --release`` on both release 1.1 configurations and ``make handoff``: release 1.1
     - 66f4c41
     - all four configurations SIGNOFF PASS (28, 29, 30, 31 checks), ``--release`` SIGNOFF PASS (31, 32) with nothing pending, every own check passes on the 1.1 databases; flat +0.480 / +0.032, skew across the hierarchy 0.447
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,946, 372,367
     - ``eco_release_1_1.rst``, ``signoff.csv``
   * - the release commit in one step: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder (``/var/cache/argus-clean14``, 8 threads), then ``signoff run --release`` on both release 1.1 configurations and ``make handoff``
     - fb44ef1
     - exit 0 in 98 minutes, all four configurations SIGNOFF PASS, every own check passes, ``runs/signoff.csv`` unchanged; ``--release`` SIGNOFF PASS (31, 32); ``make handoff`` and ``make check-handoff`` PASS
     - +0.480, +0.712
     - 0, 0
     - +0.051, +0.032
     - 0
     - 0
     - 355,946, 372,367
     - ``eco_release_1_1.rst``

   * - release 2.0, first clean clone: ``make THREADS=8 signoff SIGNOFF_ARGS=--record``
     - 57c733d
     - stopped in the top's final stage, superseded by the tie repair after the tree and the spare give-way pass
     -
     -
     -
     -
     -
     -
     - ``release_2_0.rst``
   * - release 2.0, second clean clone
     - 6f29032
     - stopped in the top's detailed route on DRT-0218 (the hub net's trimmed clock guides)
     -
     -
     -
     -
     -
     - 336,573 (partition)
     - ``release_2_0.rst``
   * - release 2.0 run: clean clone, empty build folder, ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` (both GDS in 75 minutes)
     - 3a5dbad
     - ``fex_part`` SIGNOFF PASS (29 checks); ``fex_top`` SIGNOFF FAIL on antenna, electrical, routing and lvs (pending)
     - +0.499, +0.949
     - 0, 0
     - +0.057, +0.032
     - 0
     - 0, 1 short and 4 spacing markers
     - 336,573, 362,183
     - ``release_2_0.rst``, ``signoff.csv``

   * - release 2.0 with the framing change: partition from an empty build folder on 8 threads (GDS and views in 35 minutes), full sign-off with ``--record``
     - 3c2df4e
     - ``fex_part`` SIGNOFF PASS (30 checks), figures equal to the 3a5dbad run's
     - +0.499
     - 0
     - +0.057
     - 0
     - 0
     - 336,573
     - ``release_2_0.rst``
   * - top in the same folder, from synthesis with the changed framer (56 minutes), full sign-off
     - e014e05
     - ``fex_top`` SIGNOFF FAIL (27 pass): antenna (``clk_hub`` at ``clkbuf_gate_delay1/A``, 449.7) and fanout (``clkbuf_0_ctl_clk/X``, 16); routing and lvs passed
     - +0.760
     - 0
     - +0.026
     - 0
     - 0
     - 363,080
     - ``release_2_0.rst``
   * - top from its tree stage: tree nets over 8 loads split, a diode at each padded branch's first delay buffer
     - 893e696
     - ``fex_top`` 30 pass; antenna open (the same pin, 463), fanout passed
     - +0.783
     - 0
     - +0.043
     - 0
     - 0
     - 363,220
     - ``release_2_0.rst``
   * - top from its tree stage with a trunk buffer first on each padded branch; ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in a clean clone of db2d486 on that folder
     - fbe0d06, db2d486
     - ``fex_part`` SIGNOFF PASS (29); ``fex_top`` SIGNOFF FAIL on routing alone (4 markers of one ``link_clk`` via stack at the notch), 29 pass; own checks pass but the clock routing rule (1.7 um narrow trunk wire) and the spare islands (island 10's tie nets on Metal3)
     - +0.499, +0.770
     - 0, 0
     - +0.057, +0.037
     - 0
     - 0, 4 markers
     - 336,573, 362,953
     - ``release_2_0.rst``, ``signoff.csv``
   * - clean clone, empty build folder, ``make THREADS=8 part-final top`` (both GDS in 63 minutes)
     - fbe0d06
     - final DEFs and netlists equal to the record's folder, streams equal record by record apart from their dates; not signed off on its own
     -
     -
     -
     -
     -
     -
     - ``release_2_0.rst``

``signoff.csv`` holds the figures of the last recorded sign-off run of each level.
