Specification
=============

Argus-FEX is the pulse feature extractor of the forward calorimeter concentrator. It receives 24 calorimeter channels of 12-bit samples at 40 MS/s on eight lanes, finds pulses, measures their charge, peak and fine time, removes the tail of the previous pulse with a per-channel template, and sends 64-bit hit records in timestamp order to the serializer as framed 32-bit words. It is built in IHP SG13G2 for a 15-year long-life grade at 120 MHz. The ports, registers, record and frame formats, and the behaviour under reset are given in the interface chapter. This chapter gives the function and the plan that implements it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - memories
   * - partition
     - ``fex_part``
     - ``u_part0`` to ``u_part3``
     - 18,000
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist, 2 x RM_IHPSG13_1P_256x16_c2_bm_bist
   * - top
     - ``fex_top``
     - 
     - 11,000
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist

The partition is hardened once and placed four times. It serves six channels on two lanes. Lane 0 carries local channels 0, 1 and 2 and lane 1 carries local channels 3, 4 and 5, and each channel is visited every third core cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - baseline tracker
     - ``fex_baseline``
     - running baseline per channel, frozen by the pulse veto, subtracted from the sample
   * - pileup splitter
     - ``fex_pileup``
     - reads the template and subtracts amplitude x template[k] of the previous pulse
   * - pulse finder
     - ``fex_finder``
     - derivative, peak detection, amplitude and tail index update, sample history
   * - extractor
     - ``fex_extract``
     - window sum, peak, fine time by a pipelined 6-bit division, pileup flag
   * - packer
     - ``fex_packer``
     - merges the two lanes' hits into one derandomizer write a cycle, counts drops
   * - derandomizer
     - ``fex_derand``
     - 512-record queue in two 2P 512x32 macros, drained over the record port
   * - register block
     - ``fex_preg``
     - partition registers and template access on the register bus
   * - timing
     - ``fex_timing``
     - bunch, orbit and phase counters of the top, fast command decode, ``tmr_*`` to the partitions
   * - merge
     - ``fex_merge``
     - takes records from the four record ports in timestamp order into the output FIFO
   * - output FIFO
     - ``fex_ofifo``
     - 512 x 64 bits in two 2P 512x32 macros, written on ``core_clk``, read on ``link_clk``
   * - framer
     - ``fex_framer``
     - frames, CRC-16 and the link port on ``link_clk``
   * - AXI4-Lite slave
     - ``fex_axil``
     - register access on ``ctl_clk``, bridged to the register buses and the top registers
   * - clocks and resets
     - ``fex_clkrst``
     - ``ctl_clk`` divider and ``ctl_phase``, test clock muxes, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers are used only through wrappers (``fex_sram_2p``, ``fex_sram_1p``, ``fex_clkgate``, ``fex_clkmux``, ``fex_sync``, ``fex_rst_sync``).

Channel algorithm
-----------------

The algorithm is given for one channel and one visit, that is one sample ``x`` (12-bit unsigned). All arithmetic is on integers. ``>>`` on a signed value is an arithmetic shift, which rounds toward minus infinity. ``H`` is the sizing parameter ``HISTORY``, planned at 8 and set to 12 after the first synthesis, the value in the accepted range of 6 to 12 that comes nearest the planned partition size.

Channel state:

.. list-table::
   :header-rows: 1

   * - state
     - width
     - meaning
   * - ``primed``
     - 1
     - the channel has taken its first sample since its lane was started
   * - ``bacc``
     - 16, unsigned
     - baseline with 4 fraction bits
   * - ``veto``
     - 2
     - remaining samples of the pulse veto
   * - ``amp``
     - 12, unsigned
     - amplitude of the last pulse, scaling its tail
   * - ``k``
     - 0 to 64
     - distance of the current sample from the last peak; 64 means no tail
   * - ``uprev``, ``cprev``, ``dprev``
     - 13, 13, 14 signed
     - previous baseline-subtracted sample, corrected sample and derivative
   * - ``hist[0..H-1]``
     - 13 signed each
     - corrected samples since the last detection, newest first, zero where none

A visit proceeds as follows.

1. If the channel is not primed: ``bacc = x << 4``, ``veto = 0``, ``amp = 0``, ``k = 64``, ``uprev = cprev = dprev = 0``, every ``hist`` entry 0, ``primed = 1``. Nothing else happens in this visit.
2. Baseline subtraction: ``u = x - (bacc >> 4)``.
3. Tail: ``t = (amp * T[k]) >> 15`` if ``2 <= k <= 63``, else ``t = 0``. ``T[k]`` is word ``64*c + k`` of the lane's template memory for lane channel c (0 to 2), read as unsigned, so that 32768 stands for 1.0.
4. Corrected sample: ``c = u - t``, limited to -4096 to 4095.
5. Derivative: ``d = c - cprev``.
6. Detection: ``det = (dprev > 0) and (d <= 0) and (cprev > THRESH)``. The peak is the previous sample and this sample is the detection sample.
7. On detection a hit is produced with

   - ``peak = cprev``;
   - ``charge = c + hist[0] + ... + hist[H-2]``, limited to 0 to 65535, which is the window of ``H`` samples that ends at the detection sample with every sample up to and including the previous detection sample left out;
   - ``fine = min(63, (64 * dprev) / (dprev - d))``, an unsigned quotient rounded down;
   - ``pileup = 1`` if ``2 <= k <= 63`` (this sample had a tail subtracted), else 0;
   - the channel, orbit and bunch of this sample;

   and the state is updated: ``amp = uprev`` limited to 0 to 4095, ``k = 2`` (the next sample is two after the peak), every ``hist`` entry 0.
8. Without detection: ``k = min(k + 1, 64)``, and ``c`` is shifted into ``hist`` (``hist[0] = c``, the oldest entry is lost).
9. ``uprev = u``, ``cprev = c``, ``dprev = d``.
10. Pulse veto and baseline: if ``c > THRESH``, ``veto = 3`` and the baseline is held. Otherwise, if ``veto > 0``, ``veto`` is decremented and the baseline is held. Otherwise ``bacc = bacc + ((c << 4) >> BLSHIFT)``, limited to 0 to 65535.

The fine time places the derivative's zero crossing at ``n - 1.5 + fine/64`` samples, where ``n`` is the detection sample and the derivative of sample ``m`` is taken at ``m - 0.5``.

``amp`` is loaded with the peak before the previous tail was subtracted from it. The old and new tails are then both covered by the one template from the new peak on, exactly where the template is an exponential decay (``T[k] = T[1]^k``) and approximately for any other shape whose tail decays monotonically. The detection sample itself still carries the old tail's correction, since it decided the detection. Clearing the history at each detection keeps the earlier pulse's samples, which were stored before its own tail was known, out of the next pulse's charge.

A detection needs a positive derivative followed by a non-positive one, so a channel detects at most once in two visits. A lane can therefore produce three hits in three consecutive cycles but no more than three in any six, and a partition no more than six in any six. The packer's queue absorbs such a burst at one derandomizer write a cycle.

A lane whose run bit is clear produces no hit and leaves all its channels unprimed.

The baseline tracker has two known weak cases. A rise of the pedestal by more than ``THRESH`` keeps the veto set, so the baseline stays where it was until tail subtraction after a hit brings the corrected sample back under the threshold. A pulse much narrower than its template leaves a negative residue after the peak that pulls the baseline below the pedestal; once it is more than ``THRESH`` below, a flat input reads as a pulse, the veto holds the baseline there, and the channel detects about every 14 samples until its lane is restarted. Templates must therefore match the pulse shape.

The correction loop
-------------------

Each lane processes its three channels in turn, so a channel's state must be updated within three core cycles: from ``amp`` and ``k``, through the template read, the 12 x 16 multiply, the subtraction, the derivative and the peak compare, back to ``amp`` and ``k``. The loop is built as three register stages shared by the three channels of the lane, with the channel state rotating through a three-deep register so that each stage sees its own channel.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - slow-corner budget
   * - 1
     - template memory read; the previous visit's baseline step (shift, add, limit)
     - 5.0 to 5.3 ns clock to output of the 256x16 macro, captured in flops at its pins
   * - 2
     - ``amp * T[k]``, 12 x 16 multiply; ``u = x - B``, ``u - cprev`` and ``u - THRESH``
     - 6.6 ns
   * - 3
     - subtraction of the tail and limit, derivative, peak compare, ``amp``, ``k``, history and veto update
     - 6.6 ns

With 8.333 ns, 250 ps of uncertainty and the 11% late cell derate, about 6.6 ns of slow-corner logic fits a stage. The template address for a channel's next visit is needed before the stage 3 decision of the current visit is made. It is therefore formed as ``k + 1`` of the current tail, and when that visit detects a peak, the word ``T[2]``, which the next visit needs, is taken from a per-channel shadow register instead of the memory. The sample ``j`` samples after the last peak is thus corrected with ``T[j]``. The shadow registers are written together with template word 2 on the register bus and, like the memory, are not cleared by reset.

The baseline step decided in stage 3 is added to ``bacc`` in the next visit's stage 1, because the shift, add and limit do not fit behind the stage 3 compare. Stage 2 forms the differences that stage 3 would otherwise need, so that stage 3 only subtracts the tail and compares. The extractor takes the hit's fields from stage 3 and computes the window sum and the fine-time quotient outside the loop, in a pipeline of its own.

Ordering and the merge
----------------------

Records leave in non-decreasing order of (orbit, bunch), compared modulo 16 orbits. Within a partition the packer writes hits in detection order, lane 0 before lane 1 in the same cycle, so each derandomizer is already in order. The merge compares the four heads and takes the oldest. The order is exact only if a port that looks empty has no older record on its way, so the partition sends its queue-empty flag through the same registers as its data and bounds the delay from the sample port to the record port (32 cycles). The merge treats a port as empty only on that flag with its own input FIFO empty, and then releases a record of another port only once that record's stamp is no younger than the stamp of the samples taken 40 cycles earlier. Each record port is credit based with an 8-record input FIFO at the merge, deep enough for the round trip, so a busy port streams one record a cycle.

The rule holds only with these details, which the protocol model showed to be needed. The merge takes ``rec_empty`` at the edge that writes the record travelling with it into its input FIFO, and a record written at that edge makes the port non-empty. While any port has an empty input FIFO and ``rec_empty`` low, the merge releases nothing. The safe stamp is a copy of the timing counter delayed by 40 cycles, so it follows ``fast_bcr`` and the orbit wrap, and the 32-cycle guarantee plus the register stages between the partition's ``rec_empty`` register and the merge's input FIFO (F) must not exceed 40, so F is at most 8. In the design F is 1 (the merge queue's input register) and the safe stamp has no offset against the partitions' stamps, which leaves 7 cycles of margin. Conversely, ``rec_empty`` is high whenever the partition holds no hit to send, so an idle port never stalls the merge.

A head more than 7 orbits behind the current orbit is dropped and counted, so that no two heads are ever half the compare range apart. The merge never writes into a full output FIFO. It waits instead, and the derandomizers take up the backlog.

Throughput
----------

At 3.5 % occupancy on every channel the block must carry 24 x 40 MS/s x 0.035 = 33.6 M records/s. The link carries one word a link cycle, 40 M records/s, or 37.6 M records/s in full frames of 16 records and two framing words, so it is 89 % loaded. Each partition's queue fills at 8.4 M records/s on average and drains at up to the link rate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - port, south edge
     - 8.333 ns
     - 250 / 50 ps
   * - ``ctl_clk``
     - ``core_clk`` divided by two in ``fex_clkrst`` by a clock gate on the core tree
     - 16.666 ns
     - 500 / 50 ps
   * - ``link_clk``
     - port on the notch edge, asynchronous
     - 12.5 ns
     - 375 / 50 ps
   * - ``core_clk`` in ``shift``
     - port
     - 40 ns
     - 250 / 50 ps

``ctl_clk`` shares its root with ``core_clk``, so paths between the two are timed as synchronous. The divider's phase register is cleared only while both the core and the control resets are asserted (each synchronized to ``core_clk``), so that a reset of either domain alone keeps ``ctl_clk`` where the AXI master expects it. ``ctl_phase`` is a register output on ``core_clk``.

The register bus between ``fex_axil`` and the partitions runs on ``core_clk``. ``fex_axil`` hands each request from its ``ctl_clk`` side to its ``core_clk`` side with a toggle flag and holds the request registers stable until it is acknowledged, and the response returns the same way. Since the two clocks are synchronous, these are ordinary timed paths.

Five reset synchronizers build the resets that each domain needs: the core, control and link resets on their own clocks, the control reset on ``core_clk``, and the output FIFO's joint reset on ``link_clk``. The joint reset request (the two reset pins ORed, low only while both are asserted) is sampled by a two-flop synchronizer on ``core_clk``. Its output clears the FIFO's write side directly and its read side through the reset synchronizer on ``link_clk``, so both sides act on one decision. The request is never used as an asynchronous clear, because one reset asserted while the other is released leaves it low only for the time between the two edges, and such a runt at a clear pin (below the flop's minimum low pulse of 0.18 ns at sharp slews and about 4 ns at 2.5 ns slew in the slow library) can leave a synchronizer metastable or clear one side and not the other. The joint reset therefore takes effect two ``core_clk`` edges after both pins are asserted, and ``core_clk`` must run during it. A reset released within those two edges still holds its own domain for at least two more edges of its clock, so the joint reset always lands while both sides are held. The divider's phase register and the register bridge take the joint control and core reset, formed from the synchronized resets, so two resets that overlap only within the synchronizers' two cycles also count as joint. The link reset acts synchronously on the framer, so ``link_valid`` goes low at the first ``link_clk`` edge of a link reset.

The output FIFO's write pointer lives on ``core_clk`` and its read pointer on ``link_clk``, each passed to the other side in Gray code through a two-flop synchronizer. Either reset starts a flush. Each side sees the other side's reset through a synchronizer (asserted and released synchronously), stops using the FIFO, reports that it has stopped, and clears its own pointer and its copy of the other pointer only once the other side has stopped too. No pointer is ever cleared asynchronously under logic that is still running. Each side steps through four phases, published in a 2-bit Gray code through a two-flop synchronizer, and advances only when it sees the other side in the same phase or the next one.

.. list-table::
   :header-rows: 1

   * - phase
     - entered when
     - action at entry
   * - run
     - ready, and the other side is seen in ready or run, with the side's own reset released
     - the FIFO is used again
   * - stop
     - run, and the side's own reset is asserted or the other side is seen in stop
     - the side stops writing or reading
   * - cleared
     - stop, and the other side is seen in stop or cleared
     - the side clears its own pointer and both stages of its copy of the other's, and holds the copy at zero
   * - ready
     - cleared, and the other side is seen in cleared or ready, with the side's own reset released
     - none

A side writes or reads only while it sees the other side in run, which keeps a side that still sees the other in ready from using the FIFO before the other has cleared. Pointers, pointer copies and phase registers are never cleared by their own domain's reset. Only the joint reset (both domains asserted) clears them asynchronously, to ready with zero pointers, and each side releases it on its own clock. A side whose domain is reset stops at its next edge. The SRAM write enable and the pointer increment come from one register that takes the reset synchronously, so a write cannot be torn from its pointer update. Both sides reach cleared within about four edges of each clock. The write side stops accepting records at 504 entries so that the records in flight from the merge always fit, and records in flight at a flush are flushed with the FIFO's content.

Each reset must be held for its minimum length, which covers its synchronizers, the flush exchange and any register-bus transfer in flight. Resuming then waits for the exchange, not for the reset's length. The table gives, for each reset alone, the rising edge of the named clock after the release of the reset pin by which the output FIFO has resumed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum asserted length
     - output FIFO resumed
   * - ``core_rst_n``
     - 1 us (120 ``core_clk`` cycles)
     - the write side's full flag is low by ``core_clk`` edge 11
   * - ``ctl_rst_n``
     - 1 us (60 ``ctl_clk`` cycles)
     - never stopped
   * - ``link_rst_n``
     - 1 us (80 ``link_clk`` cycles)
     - a record held in a derandomizer through the reset has its frame header on ``link_valid`` by ``link_clk`` edge 16

The counts take every two-flop synchronizer as exactly two edges of its clock, as simulation does. After a core reset, edge 4 moves the write side from cleared to ready (two edges for the synchronizer, one for ``core_active`` and one for the phase). The read side sees ready and enters run within three link edges (37.5 ns), and the write side sees run two core edges later and drops its full flag at the next, which is edge 11 at the latest. After a link reset, edge 4 moves the read side into run (two edges for the synchronizer, then cleared to ready and ready to run, since the write side already waits in ready). Eight core edges follow, for the phase synchronizer, the full flag, the merge's two registers, the write, the pointer and its Gray copy, and they span 4 or 5 link edges. Seven link edges then carry the pointer to the framer (synchronizer, pointer copy, read, capture, hold and header), which gives edge 15 or 16. In silicon a synchronizer can take one more edge of its clock, which adds up to 4 core edges to the first count and up to 3 link edges to the second.

Records with equal stamps leave lower partition first, and from one partition in detection order. Any number of stale heads can be dropped in one cycle and are counted one cycle later. The delayed stamp is held at zero for the first 40 cycles after a core reset.

In ``shift`` mode ``test_mode`` selects ``core_clk`` for the control and link domains, opens the control clock gate, and bypasses the reset synchronizers, so every chain shifts on one clock. Clock gates take ``scan_en`` on their test enable. Each partition has four chains, stitched inside the partition and brought to top ports directly, and the top has four of its own.

Floorplan
---------

The die is a near-square bounding box of 2598.88 x 2540 um with its northeast quarter notched out for the serializer and its clock multiplier. Coordinates are in um from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - orientation
     - note
   * - ``u_part2``
     - (30, 30) to (1219.44, 830)
     - N
     - lanes from the south edge
   * - ``u_part1``
     - (30, 870) to (1219.44, 1670)
     - N
     - lanes from the west edge
   * - ``u_part0``
     - (30, 1710) to (1219.44, 2510)
     - N
     - lanes from the west edge
   * - pin column
     - (1219.44, 30) to (1379.44, 830)
     -
     - south-edge pins, core clock root, AXI slave
   * - ``u_part3``
     - (1379.44, 30) to (2568.88, 830)
     - FN
     - lanes from the south edge
   * - merge band
     - (1219.44, 830) to (1872.88, 1399.94)
     -
     - merge, timing, framer, register bridge; link pins on its north edge
   * - output FIFO
     - (1882.88, 850) to (2568.88, 1350)
     - MX below, R0 above
     - pins face the 60 um gap between the macros, which holds the FIFO's data registers
   * - notch
     - (1279.44, 1419.94) to (2598.88, 2540)
     -
     - outside the die
   * - notch channel
     - (1219.44, 1399.94) to (1269.44, 2510)
     -
     - the buses of ``u_part0``

Inside a partition (1189.44 x 800 um in its own frame), the derandomizer macros (685.5 x 219.8 um) sit at the northeast corner (R0, pins facing south) and the southeast corner (MX, pins facing north), and the 360 um band between them holds the packer, the derandomizer control and the record port. The template macros (236.8 x 118.8 um) sit along the north edge of the west part, the first flush with the core's west edge and the second against the derandomizer's halo, each over its lane's pileup splitter, and the lane pins are on the south edge under them. Their halos overlap each other and the derandomizer's. All other signal pins lie in the lower 260 um of the east edge band (y 240 to 500), the clock pin on Metal5 and the rest on Metal3.

Starting utilization is the standard-cell area of the scan-inserted netlist at the floorplan over the level's placement region. The placement region is the core less the macro and partition footprints with their halos and less the plain channels, which carry soft placement blockages and take repeaters only (the channels between stacked partitions, the notch channel and the strips under the south partitions). The partition's macros have 20 um halos. The top's blocks have none, and its rows are cut 2 um around them. The targets are 54 % in the partition and 50 % at the top, each held within half a point by the floorplan check of its level, which also reports the flow's figure (placed cells over the core less macros and halos). The channels between stacked partitions are 40 um wide at most.

Both outlines are derived from the cell area at the floorplan by ``make outline`` (``flow/outline.py``), which also writes the supply feed points of both levels. The partition keeps its height of 800 um and its macros' corners, and its width is the whole number of 0.48 um sites that comes nearest to 54 % and lets the top meet its own target. The width is taken out of the gap between the two template macros, where the core less their halos is 659 um high, so each site adds 316 um2 of placement region. Below a width of 1184.64 um the template macros no longer fit beside the derandomizer. The top's width is twice the partition's plus the 160 um pin column and two 30 um margins, and its height of 2540 um holds three partitions, two channels and the margins. The notch's lower edge sets the merge band's height. Its core edge lies on the 3.78 um row grid, above the output FIFO and between two TopMetal2 pairs, and each row adds about 5,100 um2 of placement region.

The sizes above follow from the estimates of the cell area at the floorplan in the release 2.0 area budget, 291,400 um2 in the partition and 305,900 um2 at the top, which need 539,630 um2 and 611,800 um2 of placement region. The partition's width of 1189.44 um gives 539,657 um2 (54.00 %) with a core of 1184.64 x 797.58 um, and a die area of 951,552 um2 against 989,600 um2 in release 1.1. The top's notch at y 1419.94 gives 611,196 um2 (50.05 %), and its bounding box gives 6,601,155 um2 against 6,842,760 um2.

Clock trees
-----------

A clock net is above the leaf level when it drives a clock-tree cell (buffer, inverter, clock gate, clock mux or delay cell) or a partition's clock pin. A leaf net drives only register and macro clock pins. No net mixes the two, so clock gates, muxes and the SRAMs' delayed clocks are fed from branches of their own, and a register that the tree builder leaves beside tree cells moves to a neighbouring leaf net. Every net above the leaf level is routed on Metal4 and Metal5 at double width and spacing, with only the pin-access via stacks off those layers (at most 3 um of wire in any segment and 3 um for each pin of the net in total). Tree cells are kept out of the TopMetal1 straps' via-stack columns, where no Metal2 or Metal4 track is free for a straight via stack. After the last detailed route of each level, these nets are routed again alone, with Metal4 and Metal5 as the only routing layers and every other net held in place, so that each of their pins is reached by a via stack; the other nets then give way to them, keeping the rule's spacing. Where the router narrows such a net towards a partition's clock pin, that wire is widened to the rule on the pin's centre line. Where two such nets meet on adjacent pins of one cell and their wide wires come too close there, each of them is routed again alone, with Metal2 to Metal5 and the other nets held at the rule's spacing, so that a hop within the access bound moves its via stack away from the other pin; the result with no marker and the least wire off Metal4 and Metal5 is kept. The rule's spacing holds from each full-width Metal4 and Metal5 wire of these nets to every shape of another net on the same layer, vias, special wiring and macro or partition pins and obstructions included (a wire that lands on a partition's clock pin overlaps that partition's obstruction there). Antenna diodes on clock nets count as neither kind of load.

Tie cells and spare cells
-------------------------

Every flip-flop of the kit has a reset pin, so each register without reset has its ``RESET_B`` tied high, and the SRAMs' test and unused inputs are tied too. A tie cell drives at most 8 tied pins, the kit's fanout limit, and each of them lies within 40 um (Manhattan) of the tie cell's output. No tie net leaves its level, and a tie net holds the pins of at most one SRAM. At the floorplan the tied pins of one register are grouped in bit order, eight to a cell, and the SRAM pins by their place on the macro. After global placement they are grouped again by location, each tie cell fixed on a free site within 28 um of every flip-flop pin that it holds, which leaves 12 um for the clock-tree stage to move a flip-flop. Pins that the clock-tree stage still moves beyond 40 um are tied again after it. ``make check-ties`` holds the final databases to these rules.

Spare cells stand in islands for a later metal-only ECO. An island holds two scan flip-flops with reset (``sg13g2_sdfrbpq_1``), two NAND2, two NOR2, one AOI21, one MUX2, two inverters, one ``sg13g2_buf_2`` and one XOR2, with three tie-low and one tie-high cell of its own, in three rows of 23 um (246.8 um2). Islands are placed at the floorplan on a lattice of 180 um pitch, snapped to free sites clear of macros, halos, pins and partitions, and further islands are added where a point of the rows is still farther than 180 um from one. Every standard cell then lies within 200 um (Manhattan) of an island, which leaves 20 um for cells that placement moves into a corner. Their placement is locked, and the spare gates, tie cells and tie nets are marked so that no repair touches them.

Every spare input is tied, ``RESET_B`` high and the scan enable, scan data and data inputs low, so a spare flip-flop neither resets nor shifts and is in no scan chain. Its outputs are open. Its clock pin is connected to ``core_clk`` and gets a leaf of the clock tree like any other register. A tied clock pin would leave an unclocked register, which sign-off's timing setup check does not accept, and an ECO can only use a flip-flop that already sits on a balanced clock. An ECO in the link domain moves the clock pin to a nearby ``link_clk`` leaf net.

The islands' tie nets are routed on Metal1 and Metal2 only, so that an ECO can cut a tie on those layers. After the last detailed route of each level they are routed again alone with those two layers and every other net held, and the other nets then give way to them. ``make check-spares`` reads each final database and fails on a missing cell kind, an untied input, a driven output, a spare flip-flop in a chain or off the clock, a tie wire off Metal1 and Metal2, or a standard cell farther than 200 um from an island.

A metal-only ECO on these spares may change Metal1 to Metal5 and Via1 to Via4. The base layers (wells, active, poly, implants and contacts) and the supply layers TopMetal1 and TopMetal2, with their vias, stay as they are, as do the cells' placement and the partitions' pins and abstract.

Power
-----

Signals use Metal1 to Metal5. The partition grid has Metal1 rails, Metal5 straps and TopMetal1 straps, with its supply pins on TopMetal1. The SRAMs' upright Metal4 supply pins are crossed by Metal5 straps. The top adds TopMetal2 straps over the whole die and joins the partitions from TopMetal2 to their TopMetal1. TopMetal2 lines wider than 5 um are kept 5 um apart where they run side by side for over 50 um. The 2 % static drop limit is shared, 1.2 % in the partition and 0.8 % at the top. Each level is judged with its supply fed where it will enter, at the west ends of the top's TopMetal2 straps and, in the partition, at the crossings of those straps with its TopMetal1 straps.

Timing derates
--------------

Both levels are timed in every mode and at every corner with the derates below, which each SDC file sets for the whole design. The late cell derate compounds the on-chip variation with the aging of the long-life grade (1.05 x 1.06 = 1.113). Aging slows the transistors and not the wires, so net delays carry the on-chip variation alone, and the early derates take no credit for aging. A derate measured on the final netlists and parasitics must lie within 0.001 of the table's value.

.. list-table::
   :header-rows: 1

   * - delay
     - side
     - on-chip variation
     - aging
     - derate
   * - cell
     - late
     - 1.05
     - 1.06
     - 1.113
   * - cell
     - early
     - 0.95
     - 1.00
     - 0.95
   * - net
     - late
     - 1.05
     - 1.00
     - 1.05
   * - net
     - early
     - 0.95
     - 1.00
     - 0.95

Applied rules and their checks
------------------------------

The rules below hold at both levels. Each is measured either by a check of the sign-off command or by one of the project's own checks, which are make targets that ``make signoff`` runs after the sign-off command.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - applied by
     - measured by
   * - aging derates
     - the derate table, within 0.001
     - ``set_timing_derate`` in the four SDC files
     - ``make check-derates``, with the sign-off ``sdc`` check for the 5 % on-chip variation
   * - clock routing
     - nets above the leaf level on Metal4 and Metal5 at double width and spacing, with at most 3 um of wire off those layers in any segment and 3 um for each pin of the net in total, the rule's spacing from each full-width wire to every other net's shape on the same layer, and no net that drives both tree cells and register or macro clock pins
     - the clock trees' non-default rule in the flow of each level
     - ``make check-clock-rule``
   * - data transition
     - 1.2 ns
     - ``set_max_transition`` on the design in the four SDC files
     - the sign-off ``electrical`` check
   * - clock transition
     - 0.6 ns
     - ``set_max_transition -clock_path`` in the four SDC files
     - the sign-off ``electrical`` check at each level, and ``make check-clock-tree`` across the hierarchy
   * - antenna ratio
     - 200, and up to 220 where only the stricter deck finds it
     - antenna repair in the flow, diodes at the partition's inputs, and a buffer for each macro on a net into two macros, beside that macro's pins
     - the sign-off ``antenna`` and ``drc`` checks, and ``make check-antenna``

The stricter deck is a run-time copy of the kit's antenna deck that counts a diode only on the layers up to the one that joins it. The kit's deck counts a diode that only a higher metal joins, which leaves gates unprotected while their net is built.

Protocol models
---------------

The record ordering protocol and the output FIFO's flush exchange are model-checked in Murphi (``make model``, outside CI, with rumur). Each model has variants that break one rule and must fail, so that the check itself is seen to catch the hazard.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
     - leaves out
   * - record order
     - two ports, partition queues of 2, input FIFOs and credits of 2, one or two register stages each way, the 32 and 40-cycle rule scaled to 4 and 5
     - non-decreasing output stamps, each record out exactly once, credits conserved, no deadlock
     - orbits, the modulo-16 compare and the 7-orbit drop, ``fast_bcr``, resets, throughput
   * - FIFO flush
     - four entries, 3-bit Gray pointers, two-flop synchronizers, clocks interleaved freely, resets of either side at any step
     - no entry read after a flush that was written before it, none read twice or before it was written, the FIFO works after both resets end, no pointer changed asynchronously under running logic
     - the framer's closing frame, the merge holding records, the exchange's duration

The variants reproduce the findings that the rules above answer: a safe delay one cycle short, a merge that ignores ``rec_empty`` (design review R6), a flag read from the port register instead of at the FIFO write, pointers cleared asynchronously by either reset (design review R2 and C3), a torn write, a clear before the other side has stopped, and a resume before the other side has cleared.

RTL freeze
----------

The RTL was frozen after the first full pass of both levels to GDS and sign-off, with ``HISTORY`` at 12. Since then an RTL change needs a reason from a report, a review or a failing test. Release 1.1 was made as an ECO on the frozen design's database, with sign-off configurations of its own. Release 2.0 is built from ``rtl/`` by the full flow, and the ECO stages stay in ``flow/eco.mk`` for a later change. In 2.0 the framer was changed after port-level tests failed on it: the trailer's marker, the header that follows a taken trailer, and a flush kept until the open frame's trailer is loaded (Interface, Link). The last change before the freeze guarded the packer's and the derandomizer's assertions by the reset, because gate-level simulation of the top started some partitions in a random state in which they fired before reset had acted. The synthesized netlist did not change.

Release 1.1 ECO
---------------

Release 1.1 makes ``DROPS`` and ``MERGE_DROPS`` saturate (Interface, Fast commands). It was made at commit fb44ef1 as an ECO on the routed databases of release 1.0, whose RTL, constraints and flow stayed as they were, so that ``make`` still rebuilt the 1.0 databases. The RTL change was the patch ``eco/saturating_drops.patch``, which ``make eco-rtl`` applied to a copy of the RTL in the build folder. The top's functional constraints changed with it (``eco/crossing_exceptions.patch``). Their crossing exceptions name the synchronizers' first stages and the scan hops between the clock domains in place of whole clocks, so that no other crossing can hide under them. The patched copy was synthesized with the 1.0 synthesis script and settings. From release 2.0 both changes are in ``rtl/`` and ``flow/fex_top.func.sdc``, and the patches and the release 1.1 configurations are kept only in the history at that commit.

The ECO stage of each level (``flow/eco/netlist_eco.py``) brings in the fan-in cones of the changed registers from the patched synthesis, down to registers, macro pins and ports, whose names match the routed database. The registers' D pins move to the new cones, and the old gates that nothing else reads are removed. A new net over the kit's fanout limit of 8 drives buffers that share its loads, since synthesis leaves fanout to the flow's repair. The new cells are placed at free sites next to their logic with every start cell locked, and the fillers are put back. Only the changed nets are routed, with every other net held as fixed wiring. An unchanged net whose wire blocks a new cell's pin is routed again as well, except the clock nets above the leaf level, which keep their routing rule. Antenna diodes are added where the rerouted nets need them. No global placement, clock tree synthesis or full detailed route is run again. The partition is done first, and the top's ECO reads its new layout and timing views. In release 1.1 the partition's abstract had to stay as in 1.0, which ``make check-handoff`` compared.

.. list-table::
   :header-rows: 1

   * - level
     - changed registers
     - new cone cells
     - fanout buffers
     - 1.0 cone gates
     - cone leaves
   * - ``fex_part``
     - ``drops[31:0]`` of the packer
     - 181
     - 2 (one net of 10 loads)
     - 138 (127 read by nothing else)
     - 37
   * - ``fex_top``
     - ``merge_drops[31:0]`` of the merge
     - 152
     - 12
     - 143 (135 read by nothing else)
     - 36

The counts are those of the patched synthesis and the 1.0 database, which the ECO stage reports before it edits anything. The release 1.1 sign-off configurations (``fex_part_eco`` and ``fex_top_eco``) bounded the ECO's figures from them. A start cell is never moved or resized. The cells added are the new cone and its fanout buffers, plus at most one antenna diode for each of their output nets. The cells removed are at most the 1.0 cone's gates, since none of their nets carries a diode in the 1.0 database. A net routed again is a net of the new cone, a leaf net that gains loads, a net of the 1.0 cone that is removed, a net that the removed gates read, or an unchanged net that gives way at a new cell's pins, at most one for each new cell.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_part``
     - ``fex_top``
   * - ``cells_added``
     - 183 to 366 (183 + 183)
     - 164 to 328 (164 + 164)
   * - ``cells_removed``
     - at most 138
     - at most 143
   * - ``cells_resized``, ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 580 (183 + 37 + 138 + 37 + 183, rounded up)
     - at most 550 (164 + 36 + 143 + 36 + 164, rounded up)

Each [frozen] table started from the level's 1.0 final database and kept its ports, pins, pin order, outline, clock tree, placement and supply layers (TopMetal1, and TopMetal2 at the top). The removed gates were listed as its exceptions, which ``make eco-frozen`` wrote from the ECO's report. Equivalence was proved against the patched synthesis, and the testbench ran on the patched RTL and on the ECO netlists.

The saturation itself is tested on ``rtl/`` by ``tests/saturation`` (``make ci-saturation``), which presets the counters by deposit, because no bench run can count to 2\ :sup:`32`. The sign-off command's own mutants cannot reach that test, since its mutated design is flattened and a deposit names the RTL's hierarchy. Faults planted in the saturating counters (``tests/cases/faults``) are run by the ``faults`` check of each level's sign-off configuration against that test instead.

Release 2.0 area budget
-----------------------

Release 2.0 is a full-layer derivative of release 1.1. The saturating counters of 1.1 move into the RTL, the area that the 1.1 layout spends on tie cells and on the top's scan-enable tree is recovered, spare-cell islands are designed in for metal-only ECOs, and each level's outline is derived again from its new cell area. Function, interfaces, memories, clocks, modes, corners and every target stay as they are. The figures of release 1.1 below are those of its final databases, broken down by unit and cell class in the run record ``runs/area_breakdown_1_1.rst`` (``flow/area_breakdown.py``).

Every flip-flop of the kit has a reset pin, so a register without reset needs its ``RESET_B`` tied high, and the 1.1 flow gave every tied pin a tie cell of its own. In 2.0 a tie cell drives up to 8 tied pins, the kit's fanout limit, with each pin within 40 um (Manhattan) of the tie cell's output. Neighbouring bits of one register share a tie cell. The estimate of about six pins a tie cell allows for the bits that placement spreads apart. The top's scan-enable tree used ``sg13g2_buf_8`` for every buffer. The 514 buffers that drive flip-flops (six loads on average, all within one placement cluster) become ``sg13g2_buf_2``, and the 112 repeaters on the way to them stay as they are. The enable is held by case analysis in ``func`` and is timed against the 40 ns ``shift`` clock only.

A spare-cell island holds two scan flip-flops with reset, two NAND2, two NOR2, one AOI21, one MUX2, two inverters, a ``sg13g2_buf_2`` and one XOR2 (12 cells, 232.2 um2). Their 27 inputs are tied by four tie cells of the island's own (29.0 um2), so an island takes 246.8 um2. Islands stand on a lattice that puts every point of the level's placement region within 180 um (Manhattan) of an island, which leaves 20 um of margin below the 200 um that an ECO may reach. This needs about 20 islands in the partition and about 36 at the top, where the merge band, the pin column, the output FIFO's gap, the notch channel, the channels between the partitions and the strips under the south partitions each need their own.

.. list-table::
   :header-rows: 1

   * - item
     - ``fex_part`` um2
     - ``fex_top`` um2
   * - release 1.1 cell area
     - 355,945
     - 372,367
   * - tie cells in 1.1
     - 23,783 (3,277 cells)
     - 20,974 (2,890 cells)
   * - shared tie cells, about 550 and 480
     - -19,791
     - -17,490
   * - scan-enable buffers that drive flip-flops
     -
     - -7,461 (514 x 14.5)
   * - spare islands, about 20 and 36
     - +4,936
     - +8,885
   * - expected release 2.0 cell area
     - 341,090 (-4.2 %)
     - 356,301 (-4.3 %)
   * - bound of the 2.0 sign-off goal ``cell_area_um2``
     - 348,800
     - 364,900

The goals hold each level 2 % below release 1.1, spare cells included, and leave the difference to the expected figure for repair and clock-tree cells that the new outline may change. The clock-tree buffers (``sg13g2_buf_16`` leaves in the partition), the hold cells and the merge's input FIFOs are not changed. The clock trees are sized for the 0.6 ns slew limit at the slow corner with the aging derate, and a change of a queue's depth would need a new proof from the record-order model.

The outline follows from the cell area at the floorplan, which is the scan-inserted netlist with its shared tie cells and the spare islands. In the partition, 306,227 um2 at the 1.1 floorplan less 19,791 um2 of tie cells and plus 4,936 um2 of islands leaves about 291,400 um2, which needs about 539,600 um2 of placement region at 54 %. With the macros and the height unchanged the partition loses about 34 um of width, to about 1203 x 800 um (962,400 um2, against 989,600 um2 in 1.1). The top loses twice that width with the partitions, and its merge band is sized again for 50 % with about 305,900 um2 at the floorplan (the scan-enable tree is built later, in placement), so its bounding box is expected near 2626 x 2540 um (6,670,000 um2, against 6,842,760 um2). The ``die_area_um2`` goal of each level is the area of the outline that is derived from the measured floorplan, and it must lie below the 1.1 figure.
