Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second review of the plan added cases C1 to C4. Findings V1 to V3 came from the review of the landed work, F1 to F7 from the review of the first full pass against the requirements and the locked limits, G1 to G6 from the review of release 1.0's hand-off, and H1 to H5 from the review of release 1.1, answered in release 2.0 (H3 belongs to the next ECO). Each finding below was shown with a failing case, and the plan was changed as stated. The last column names the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The control clock's phase is unknown at the boundary. A master that divides the same 120 MHz clock lands on the other core edge half the time, leaving 8.333 - 8.3 - 0.5 = -0.47 ns for AXI inputs. A divider cleared by the core reset would also stop ``ctl_clk`` during a core reset.
     - blocking
     - ``ctl_phase`` marks each control clock edge. The divider is not cleared by the core reset alone (see C4).
     - ``core_reset``: ``ctl_phase`` stays aligned with the bench's AXI clock, and register accesses answer SLVERR during the reset. The alignment assertion runs in every run.
   * - R2
     - A core reset alone clears the FIFO write pointer while the read pointer stays at 300. The link side then sees 724 entries and sends about 200 stale records with good CRCs, and the write side can overwrite unread words.
     - blocking
     - Either reset flushes the output FIFO. Both pointers and their synchronizers are cleared in an exchange between the two sides (see C3), and the framer closes an open frame.
     - ``core_reset`` and ``link_reset``: a reset of one domain alone in mid-traffic, swept over the cycles of a pointer transfer; no stale or repeated record, every frame's CRC checked.
   * - R3
     - A 40 um notch channel has 166 vertical tracks, about 99 usable with Metal2 derated, against 133 signals of ``u_part0`` plus the double-width clock.
     - blocking
     - Notch channel of 60 um, ``cfg_*`` at most 24 wires (20 used), ``tmr_*`` at most 4 (2 used), partition pins in the lower 260 um of the east band, pin column of 160 um.
     - Run: top global route (``runs/top_backend.rst``). The notch channel used 92 of its 250 vertical tracks on Metal2 and Metal4 and the pin column 342 of 668, with no overflow.
   * - R4
     - The single-port template memory is read in almost every cycle while a lane runs. An AXI template access would wait indefinitely or corrupt a channel's correction for 64 samples.
     - serious
     - Template words can be accessed only while the lane's run bit is clear; otherwise SLVERR with no effect.
     - ``random``: template write and read in mid-traffic answer SLVERR and the records still match; with the lane stopped, written words read back.
   * - R5
     - After a 150 us link stall, a new record at bunch 1904 compares as older than a queued record at bunch 3041 modulo 4096, so newer data leaves first. The first ``fast_bcr`` after a core reset can do the same.
     - serious
     - Records carry 4 orbit bits. The merge compares (orbit, bunch) modulo 16 orbits and drops and counts a head more than 7 orbits old.
     - ``overflow``: ``link_ready`` low for 150 us, then released; order holds and the drop counters match. ``order``: the first ``fast_bcr`` after a core reset.
   * - R6
     - With registers at both ends of a record port, a popped record is followed no earlier than four cycles later. A later record of another partition passes the age test in that gap and leaves ahead of four older ones.
     - serious
     - Credit-based record ports with an 8-record FIFO at each merge input. The queue-empty flag travels with the data, and a port counts as empty only on that flag, after the partition's bounded delay of 32 cycles.
     - ``order``: a shower of six records of one bunch in one partition with a later record in another. The ordering assertion runs in every run.
   * - R7
     - The amplitude register takes the new pulse at detection, so window samples after the peak have the pulse's own tail subtracted. A template-shaped pulse (50, 200, 400, 300, 180) would sum to 950 instead of 1130.
     - serious
     - The charge window is the ``HISTORY`` samples that end at the detection sample.
     - ``pulses`` and the reference model's unit tests: template-shaped pulses and pileup pairs give the model's charge.
   * - R8
     - Identical partitions cannot number channels 0 to 23, so three partitions would send wrong channel numbers.
     - minor
     - The packer writes the local channel and the merge writes 6p plus it.
     - ``pulses``: one pulse on each of the 24 channels arrives with its own number.
   * - R9
     - A partition's queue is in lane and phase order within a bunch, so an order on bunch and fine time fails about every 1.3 us.
     - minor
     - The order is non-decreasing (orbit, bunch). Records with equal stamps leave lower partition first, and from one partition in detection order.
     - The bench's checker uses that order; ``pulses`` and ``order`` hold two hits in one bunch.
   * - R10
     - The 2P macro's input hold is 0.85 ns only at the sharpest slews; the table gives 1.06 ns at 0.35 ns clock slew and 1.38 ns at 0.6 ns.
     - minor
     - Hold is taken from the table at the tree's real slew, and the delay cells for about 112 inputs a level are counted in the area.
     - Run: partition clock tree and routing (``runs/part_backend.rst``). With the SRAM clocks 0.48 ns early, 2 delay cells were needed at the SRAM inputs, whose hold slack is +0.218 ns slow and +0.079 ns fast after routing.
   * - R11
     - A control reset between the two beats of a register-bus transfer leaves one beat in the partition, and every later transfer is a beat out of step. A core reset just after a template write cannot undo the write.
     - minor
     - Each register-bus beat carries a first-beat marker and a cut request is discarded. A template write in flight at a core reset may or may not take effect.
     - ``ctl_reset``: control reset between beats, then a write that must land at its own address. ``core_reset``: core reset one cycle after a template write, either outcome accepted.
   * - C1
     - With ``HISTORY`` 8, pulse 1 (500, 1000, 800 at samples 9 to 11) is detected at 11, pulse 2 (150, 300, 240 at 13 to 15) at 15. Its window, samples 8 to 15, holds pulse 1's stored samples at full value, giving a charge of 2990 in place of about 690.
     - serious
     - The history is cleared at every detection, so the window leaves out every sample up to and including the previous detection sample.
     - Reference model unit test; ``pulses``.
   * - C2
     - With ``T[k] = 0.8^k`` and threshold 50, a second pulse detected inside the first's tail replaces the amplitude (1000 to 300), so the first tail is no longer subtracted, and samples 16 and 17 (262, 210) form a false third hit.
     - serious
     - At detection the amplitude is loaded with the baseline-subtracted peak before tail subtraction (710 here), so one template covers both tails. The record keeps the corrected peak. This is exact for an exponential template and approximate for other monotonic tails.
     - Reference model unit test; ``pulses``.
   * - C3
     - ``core_rst_n`` alone is asserted just before a ``link_clk`` edge while the framer is in mid-frame. If the read pointer and its synchronizer cleared asynchronously, the empty flag would change inside the setup window of framer flops that are not in reset, and a frame could be corrupted. The same holds for a link reset under the running merge.
     - serious
     - The other side sees the reset through a synchronizer, stops using the FIFO, and only then does each side clear its own pointer and its copy of the other's, synchronously. The exchange lies within the 1 us minimum reset length.
     - ``core_reset``, ``link_reset`` and ``resets``: each reset alone in each cycle of a pointer transfer.
   * - C4
     - ``ctl_rst_n`` alone, released on the other core phase, would move ``ctl_clk`` half a period away from a master aligned to ``ctl_phase``, leaving AXI inputs 8.333 ns instead of 16.666 ns.
     - serious
     - The divider's phase register is cleared only while the core and control resets are both asserted. The master must realign after a joint reset.
     - ``ctl_reset`` and ``core_reset``: the bench aligns its AXI clock once after power-up and asserts alignment in every run.
   * - V1
     - The output FIFO's joint reset was the OR of ``core_rst_n`` and ``link_rst_n`` (one ``sg13g2_or2_1`` in the synthesized top), wired straight to the clear pins of both sides' reset synchronizers. When ``link_rst_n`` is asserted less than the flops' minimum low pulse (0.18 to 4.1 ns by slew in the slow library) before ``core_rst_n`` is released, that runt reaches the clears. A synchronizer can then go metastable and release the FIFO's clears at no defined edge, or one side is cleared and the other not. Because the released reset has lasted its minimum length, both sides hold zero pointers at that moment and only a phase register can differ, so no corrupted record was found, but correctness rested on that state rather than on the reset structure.
     - minor
     - The OR is sampled by a two-flop synchronizer on ``core_clk``. Its output clears the write side directly and the read side through its reset synchronizer, so a clear lasts at least one core cycle and both sides take the same decision. The top must be synthesized again.
     - Argument from the netlist structure, not simulated. The ten bench runs pass on the changed RTL.
   * - V2
     - A write side that goes from cleared straight to run once it sees the read side in ready (mutant 98 of the top's default draw) passed every run, because no bound on resuming after a reset was given. After a link reset alone it presents held records at ``link_clk`` edge 18 or 19 after the release instead of 15 or 16.
     - minor
     - Each reset's minimum length and the edge by which the output FIFO has resumed are given in the specification's section on clocks, resets and modes, and the minimum lengths in the interface's reset table.
     - ``link_reset`` and ``resets``: after every link reset alone with records held in the derandomizers, the first frame header must come by ``link_clk`` edge 16. Mutant 98 is caught by ``link_reset``. The core reset's bound, on the write side's full flag, is checked in RTL by the resume test of ``make ci`` (``tests/resume``), since the bench also drives the netlists.
   * - V3
     - Mutant draws other than the default caught too few. The top's draw with seed 2 caught 25 of 30, and the survivors of the other draws included bits of the derivative and of the limit compare at a sample limited to -4096, a drop counter that a core reset did not clear, and a write side that leaves run while it still sees the read side in ready.
     - minor
     - The bench adds detections at samples limited to -4096, with peaks chosen so that any one-bit change of the limited derivative moves the fine time, and one detection sample at -4095 (``pulses``). It adds a core reset after every partition has dropped records, with the counters read back as zero (``overflow``), and a core reset 0.5 ns after the link half of a joint reset ends, after which the FIFO must carry records again (``link_reset``).
     - ``signoff run --only mutants`` of both levels on the RTL with V1's change, default draw and seeds 1 to 3. The top catches 30, 27, 27 and 27 of 30 and 20, 17, 17 and 19 of 20, the partition 27, 30, 30 and 28 of 30 and 16, 19, 17 and 19 of 20.
   * - F1
     - Starting utilization was 49.6 % in the partition and 41.1 % at the top by the flow's count, against 54 % and 50 %, and the floorplan checks bounded it only from above, so an oversized outline passed.
     - blocking
     - Outline from the targets (1237 x 800 um and 2694 x 2540 um), die-area ceilings in the limits, and floorplan checks that hold each level to its target within one point, the top's plain channels left out as the specification defines.
     - The floorplan checks (the partition's in ``make ci``, both levels' in the flow), seen to fail on the old outline (``runs/outline.rst``); release build of 977642d: 53.6 % and 50.1 %, and ``goals`` in both sign-off runs (989,600 and 6,842,760 um2 under 992,000 and 6,860,000).
   * - F2
     - The clock routing rule had 105 problems in the partition and 115 at the top: segments off Metal4 and Metal5, and nets driving both registers and clock gates, which the router kept off the clock layers.
     - blocking
     - Leaf nets drive only register and macro clock pins; trees built so that no net mixes the two; every net above the leaf level routed again alone on Metal4 and Metal5 at the rule after the last detailed route; the check bounds each net's total wire off those layers and measures the rule's spacing.
     - ``make check-clock-rule`` in the release build of 977642d: 0 problems on 274 nets in the partition and 261 at the top, spacing included (``runs/clock_rule.rst``).
   * - F3
     - The README called the design signed off while three own checks failed.
     - serious
     - The README's status states what is open until every own check passes.
     - The README at each landing; it declares sign-off only from the release build, where ``make signoff`` exited 0.
   * - F4
     - Sign-off fed both grids over all their top straps, so the 0.022 % and 0.043 % drops and the IR share check tested nothing.
     - serious
     - Real feed points as ``power.sources``: the top's TopMetal2 strap ends where the chip's supply reaches the block, and the partition's TopMetal1 pins where the top's grid lands.
     - ``ir`` in both sign-off runs and ``make check-ir-share``, release build: 0.028 % in the partition (share 1.2 %) and 0.273 % at the top (share 0.8 %) (``runs/power.rst``).
   * - F5
     - The late cell derate was 1.11, the sum of 5 % on-chip variation and 6 % aging, where the two compound to 1.113; the derate check compared the SDC with a copy of its own value.
     - minor
     - 1.113 in the specification's derate table and in every SDC; the check takes its expected values from the specification, within 0.001.
     - ``make check-derates``, 12 runs passing in the release build, seen to fail on a partition SDC with 1.11 (``tests/cases/checks``).
   * - F6
     - Flat hold was -0.006 ns on a partition scan hop, 31 ps worse than sign-off's figure for the block; hold repair at global route added 5 cells for 330 endpoints under its margin; shift skew was 0.820 ns through the link mux's test input.
     - serious
     - The cause of the 31 ps found (two copies of the cell Liberty) and the 16 ps (boundary nets left unannotated); the flat check times the top's real trunk at each partition pin, while the partition's constraints keep the ``sg13g2_buf_4`` driver that the limits prescribe (0.3 ps on the hop); a hold repair on the routed partition; shift balancing from the test input's arrival.
     - ``make check-flat-timing`` and ``make check-clock-tree`` at both corners and modes, release build: setup +0.480 ns, hold +0.032 ns, skew across the hierarchy 0.447 ns in both modes (``runs/flat_timing.rst``, ``runs/clock_skew.rst``).
   * - F7
     - A stricter antenna deck found ratios of 203 to 259 inside the partition against 200.
     - minor
     - Diodes joined below the offending layer, the deck run by ``make signoff``, ratios from 200 to 220 listed.
     - ``make check-antenna`` on both GDS, release build: nothing over 220; 211.3 on 2 gate areas in the partition and 213.3 on 2 of the top's own (``runs/antenna.rst``).
   * - G1
     - The hand-off constraints sourced the sign-off command's own SDC helper for their port budgets, so they could not be read on a machine without it.
     - serious
     - The hand-off writes one constraint file for each mode and corner, with the mean register arrival at that corner written in as a number (Integration notes, Hand-off views).
     - ``make check-handoff`` reads every file in a session that refuses to source a file outside the hand-off, and was seen to fail on the 1.0 constraints (``tests/cases/handoff``, case ``released_sdc``).
   * - G2
     - The abstracts carried no antenna data, so the top's antenna repair, and the chip's router and check, saw no gate behind a block pin.
     - serious
     - ``flow/abstract_antenna.py`` adds gate and diffusion areas to every signal pin of both abstracts from the cells and diodes on its net, by layer; the top's ECO gives the partition pins in its database the same data before its antenna check and repair.
     - ``make check-handoff`` fails on a signal pin without them (seen to fail on the 1.0 abstracts, case ``released_lef``); the top's ECO stage reports 176 partition pins with gate areas and 0 violating nets before and after (``runs/eco_release_1_1.rst``).
   * - G3
     - No run listed the top's excepted endpoints. Listed, the four clock-to-clock crossing exceptions also covered 36 scan data inputs of ordinary registers, where the scan chains hop between the link and core domains.
     - serious
     - Release 1.1's constraints name the synchronizers' first stages in the crossing exceptions and give the scan hops four exceptions of their own, whose every endpoint must be a scan data input with its scan enable held low.
     - ``make check-exceptions``, in ``make signoff``: every endpoint of the 10 exceptions is a synchronizer's first stage, a reset path's pin or such a scan hop; it fails on the 1.0 constraints and on three bad copies (``runs/excepted_endpoints.rst``, ``tests/cases/checks``).
   * - G4
     - The partition's port budgets named no modes, so the shift mode was held to the functional figures without saying so.
     - minor
     - Each budget names its mode; the shift budgets repeat the functional figures, which the partition's shift constraints also use.
     - The ``sdc`` check of both partition configurations, in ``make signoff``.
   * - G5
     - The routed-database repair kept a fallback that buffers new nets as if they had no wire.
     - minor
     - Kept in the 1.0 flow, which must rebuild the released databases; the ECO of 1.1 uses no repair at all. Whether it acts is read from the stage's logs.
     - The release build of 1.0: no pin was over the slew limit before or after sizing at either level, so ``repair_design`` never ran and inserted nothing (``runs/eco_release_1_1.rst``).
   * - G6
     - The README gave ``make signoff`` as about 2 hours; a clean checkout on 4 threads took 222 minutes.
     - minor
     - The README gives the time of a recorded run with its thread count.
     - The README's table of commands.
   * - H1
     - The hand-off constraints put one arrival into each port budget, so a port path read with them was better than the block's own sign-off: by up to 0.135 ns in the partition at the slow corner and, because the timer adds a generated clock's source latency to plain port delays itself, by up to 2.38 ns on the top's AXI ports.
     - serious
     - The sign-off helper gives a reference register's clock pin, whose late arrival the timer uses for ``-max`` delays and its early arrival for ``-min`` delays. The hand-off writes those two arrivals into the ``-max`` and ``-min`` budgets at each corner, with a generated clock's source arrival taken off, rounded towards the pessimistic side.
     - ``make check-handoff`` times every port of both levels in each mode and corner under the hand-off constraints and under the block's own, and fails where a hand-off slack is better by over 1 ps. It failed in all 12 budget sessions on the release 1.1 hand-off and passed on the same databases with the new constraints (largest difference 0, worst -0.001 ns).
   * - H2
     - The top's stamps held the partition views' absolute path, so a build folder served only the checkout that made it.
     - minor
     - The top names the partition's views and stream by a relative path that no rule builds, and the stamp recipes run under ``make -n``, so a dry run compares content and prints only what must be rebuilt.
     - Two clones of db2d486 sharing the release build folder: ``make -n THREADS=8 part-final top`` in the second printed no stage and no changed stamp, and ``make`` there ran none.
   * - H4
     - No breakdown of either level's area existed. The 1.1 partition held 3,277 tie cells, one for each tied pin (23,783 um2, 6.7 % of its cell area), and the top 2,890, because every flip-flop of the kit has a reset pin. The block had no spare cells for a metal-only ECO.
     - serious
     - The breakdown by unit and cell class (``flow/area_breakdown.py``), an area budget in the specification before the change, shared tie cells, smaller scan-enable leaf buffers at the top, spare-cell islands at both levels, and outlines derived from the new cell area.
     - ``runs/area_breakdown_1_1.rst`` and ``runs/release_2_0.rst``; the ``cell_area_um2`` and ``die_area_um2`` goals of both sign-off configurations; ``make check-spares`` and ``make check-ties`` in ``make signoff``, each seen to fail on the release 1.1 databases.
   * - H5
     - The partition's mutant draw was at the bar (26 of 30), with one survivor in the saturating logic that no bench of the mutants check can reach.
     - minor
     - Every survivor of the 2.0 draw is listed in the README with the test that catches it or the reason that no port-level test can. The partition port test (``tests/partition``) catches two survivors, and runs as an extra bench of the partition's configuration, which does not count at a release.
     - The ``mutants`` check of both 2.0 sign-off runs; ``tests/partition`` in ``make ci``, and two faults of the partition's configuration planted for those survivors.
