Integration notes
=================

Argus-FEX is delivered as one hard macro, ``fex_top``. The four partitions, with four SRAMs each, and the top's two output FIFO SRAMs are placed inside it. The outline is a near-square with its northeast corner left out for the serializer and its clock multiplier, which adjoin the notch's inner edges. The block is expected in the chip's southwest corner, with the pad ring along its west and south edges and the serializer in the notch.

Outline
-------

Coordinates are in um from the die's southwest corner. They were read from the top's floorplan database of the outline that the specification's Floorplan section derives from the estimated cell areas of release 2.0. The die is the L-shaped polygon with the corners (0, 0), (2598.88, 0), (2598.88, 1419.94), (1279.44, 1419.94), (1279.44, 2540) and (0, 2540). Its bounding box is 2598.88 x 2540 um, and the notch from (1279.44, 1419.94) to (2598.88, 2540) lies outside the die. The notch's inner edges are its south edge at y 1419.94 (x 1279.44 to 2598.88) and its west edge at x 1279.44 (y 1419.94 to 2540).

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_part0``
     - (30, 1710) to (1219.44, 2510)
     - N
   * - ``u_part1``
     - (30, 870) to (1219.44, 1670)
     - N
   * - ``u_part2``
     - (30, 30) to (1219.44, 830)
     - N
   * - ``u_part3``
     - (1379.44, 30) to (2568.88, 830)
     - FN
   * - ``u_ofifo.u_ram_high.u_macro``
     - (1882.88, 850) to (2568.37, 1069.77)
     - FS
   * - ``u_ofifo.u_ram_low.u_macro``
     - (1882.88, 1130.23) to (2568.37, 1350)
     - N

The regions between them are given in the specification's Floorplan section.

Pins
----

The top has 297 signal pins and the supplies ``VDD`` and ``VSS``, whose straps are described under Power. Every signal pin is a rectangle 0.20 um wide along its edge and 0.72 um deep from the die edge. The coordinates are pin centres along the edge, and a range runs from bit 0 to the highest bit. On the south edge, the pins from x 1220.16 to 1378.56 um sit on a 0.96 um pitch and alternate between Metal2 and Metal4, starting with Metal2 at the west end. There each ``scan_out[i]`` lies just east of its ``scan_in[i]``, and where a row names several single pins they follow one another eastward in the order named.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - layer
     - edge
     - coordinate (um)
   * - sample lanes
     - ``smp_lane0``
     - Metal3
     - west
     - y 1704.36 to 1690.50
   * -
     - ``smp_lane1``
     - Metal3
     - west
     - y 1689.24 to 1675.38
   * -
     - ``smp_lane2``
     - Metal3
     - west
     - y 864.36 to 850.50
   * -
     - ``smp_lane3``
     - Metal3
     - west
     - y 849.24 to 835.38
   * -
     - ``smp_lane4``
     - Metal2
     - south
     - x 137.28 to 164.16
   * -
     - ``smp_lane5``
     - Metal2
     - south
     - x 379.20 to 406.08
   * -
     - ``smp_lane6``
     - Metal2
     - south
     - x 2461.44 to 2435.04
   * -
     - ``smp_lane7``
     - Metal2
     - south
     - x 2219.52 to 2193.12
   * - fast commands
     - ``fast_bcr``
     - Metal4
     - south
     - x 1248.00
   * -
     - ``fast_cmd``
     - Metal2, Metal4
     - south
     - x 1248.96 to 1251.84
   * - clocks and resets
     - ``core_clk``
     - Metal2
     - south
     - x 1252.80
   * -
     - ``ctl_phase``
     - Metal4
     - south
     - x 1253.76
   * -
     - ``core_rst_n``
     - Metal2
     - south
     - x 1245.12
   * -
     - ``ctl_rst_n``
     - Metal4
     - south
     - x 1246.08
   * -
     - ``link_rst_n``
     - Metal2
     - south
     - x 1247.04
   * -
     - ``link_clk``
     - Metal2
     - notch, south edge
     - x 1791.84
   * - AXI4-Lite
     - ``axi_awaddr``
     - Metal2, Metal4
     - south
     - x 1254.72 to 1269.12
   * -
     - ``axi_araddr``
     - Metal2, Metal4
     - south
     - x 1270.08 to 1284.48
   * -
     - ``axi_wdata``
     - Metal2, Metal4
     - south
     - x 1285.44 to 1315.20
   * -
     - ``axi_wstrb``
     - Metal2, Metal4
     - south
     - x 1316.16 to 1319.04
   * -
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``
     - Metal2, Metal4
     - south
     - x 1320.00 to 1323.84
   * -
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - Metal2, Metal4
     - south
     - x 1324.80 to 1328.64
   * -
     - ``axi_bresp``, ``axi_rresp``
     - Metal2, Metal4
     - south
     - x 1329.60 to 1332.48
   * -
     - ``axi_rdata``
     - Metal2, Metal4
     - south
     - x 1333.44 to 1363.20
   * - link
     - ``link_ready``, ``link_valid``, ``link_data``
     - Metal2
     - notch, south edge
     - x 1748.64 to 1830.24, listed below
   * - scan
     - ``scan_en``
     - Metal2
     - south
     - x 1243.20
   * -
     - ``test_mode``
     - Metal4
     - south
     - x 1244.16
   * -
     - ``scan_in[8]`` to ``[11]``, ``scan_out[8]`` to ``[11]``
     - Metal2 (in), Metal4 (out)
     - south
     - x 1220.16 to 1226.88
   * -
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - Metal2 (in), Metal4 (out)
     - south
     - x 1227.84 to 1242.24
   * -
     - ``scan_in[16]`` to ``[19]``, ``scan_out[16]`` to ``[19]``
     - Metal2 (in), Metal4 (out)
     - south
     - x 1364.16 to 1370.88
   * -
     - ``scan_in[12]`` to ``[15]``, ``scan_out[12]`` to ``[15]``
     - Metal2 (in), Metal4 (out)
     - south
     - x 1371.84 to 1378.56

The link pins and ``link_clk`` lie on Metal2 on the notch's south edge, each from y 1419.22 to 1419.94 um, on a 2.40 um pitch. They are reached from the notch.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - x (um)
   * - ``link_ready``
     - in
     - 1748.64
   * - ``link_valid``
     - out
     - 1751.04
   * - ``link_data[0]``
     - out
     - 1753.44
   * - ``link_data[1]``
     - out
     - 1755.84
   * - ``link_data[2]``
     - out
     - 1758.24
   * - ``link_data[3]``
     - out
     - 1760.64
   * - ``link_data[4]``
     - out
     - 1763.04
   * - ``link_data[5]``
     - out
     - 1765.44
   * - ``link_data[6]``
     - out
     - 1767.84
   * - ``link_data[7]``
     - out
     - 1770.24
   * - ``link_data[8]``
     - out
     - 1772.64
   * - ``link_data[9]``
     - out
     - 1775.04
   * - ``link_data[10]``
     - out
     - 1777.44
   * - ``link_data[11]``
     - out
     - 1779.84
   * - ``link_data[12]``
     - out
     - 1782.24
   * - ``link_data[13]``
     - out
     - 1784.64
   * - ``link_data[14]``
     - out
     - 1787.04
   * - ``link_data[15]``
     - out
     - 1789.44
   * - ``link_clk``
     - in
     - 1791.84
   * - ``link_data[16]``
     - out
     - 1794.24
   * - ``link_data[17]``
     - out
     - 1796.64
   * - ``link_data[18]``
     - out
     - 1799.04
   * - ``link_data[19]``
     - out
     - 1801.44
   * - ``link_data[20]``
     - out
     - 1803.84
   * - ``link_data[21]``
     - out
     - 1806.24
   * - ``link_data[22]``
     - out
     - 1808.64
   * - ``link_data[23]``
     - out
     - 1811.04
   * - ``link_data[24]``
     - out
     - 1813.44
   * - ``link_data[25]``
     - out
     - 1815.84
   * - ``link_data[26]``
     - out
     - 1818.24
   * - ``link_data[27]``
     - out
     - 1820.64
   * - ``link_data[28]``
     - out
     - 1823.04
   * - ``link_data[29]``
     - out
     - 1825.44
   * - ``link_data[30]``
     - out
     - 1827.84
   * - ``link_data[31]``
     - out
     - 1830.24

Clocks
------

``core_clk`` runs at 120 MHz. The control clock ``ctl_clk`` has no port. It is ``core_clk`` divided by two inside the block, and ``ctl_phase`` is high in the core cycle that ends with a ``ctl_clk`` rising edge. The AXI master's 60 MHz clock must be aligned so that it rises at the end of every core cycle in which ``ctl_phase`` is high, because the AXI port budgets count from that edge. The divider is cleared only while the core and control resets are both asserted. After such a joint reset the master must align again, and a reset of one domain alone never moves ``ctl_clk``.

``link_clk`` comes from the serializer at 80 MHz and may have any phase against ``core_clk``. ``link_data``, ``link_valid`` and ``link_ready`` are timed against ``link_clk`` at the block's pin, with no allowance for the block's clock tree, because the serializer's clock is not balanced with it.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock. All three resets must be asserted together at power-up. ``core_clk`` and ``link_clk`` must run during every reset, power-up included, because the synchronizers and the output FIFO's joint reset act on their edges. The joint reset is requested while ``core_rst_n`` and ``link_rst_n`` are both asserted. It is sampled on ``core_clk`` and reaches the FIFO's read side through a reset synchronizer on ``link_clk``, so it takes effect two ``core_clk`` edges after both pins are asserted.

Each minimum length covers the synchronizers, the output FIFO's flush exchange and any register-bus transfer in flight. The last column gives, for each reset alone, the rising edge after the pin's release by which the output FIFO has resumed. It counts every synchronizer as two edges of its clock. In silicon a synchronizer can take one more edge, which adds up to 4 ``core_clk`` edges to the first bound and up to 3 ``link_clk`` edges to the second.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - during the reset
     - output FIFO resumed
   * - ``core_rst_n``
     - 1 us (120 ``core_clk`` cycles)
     - Lanes are stopped and counters, derandomizers, merge and FIFO write side cleared. Every register access is answered SLVERR. ``ctl_phase`` and ``ctl_clk`` keep running. The output FIFO is flushed and the framer closes an open frame with its trailer.
     - write side's full flag low by ``core_clk`` edge 11
   * - ``ctl_rst_n``
     - 1 us (60 ``ctl_clk`` cycles)
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. A register-bus request already handed to the core side completes there and its response is dropped.
     - never stopped
   * - ``link_rst_n``
     - 1 us (80 ``link_clk`` cycles)
     - ``link_valid`` is low from the first ``link_clk`` edge, the framer is cleared and the frame sequence restarts at 0. The records in the output FIFO are discarded without being counted, and the merge holds new records in the derandomizers.
     - frame header of a record held through the reset on ``link_valid`` by ``link_clk`` edge 16

The interface chapter's Resets section gives each reset's effect on registers and the AXI port in full. After a core reset the system must send ``fast_bcr`` before it sets any run bit, because the channel phase is defined only from the first ``fast_bcr``. The template memories are not cleared by any reset and must be written before a lane is started.

Start-up sequence:

1. Start ``core_clk`` and ``link_clk``, assert all three resets for at least their minimum length, then release them.
2. Align the AXI master's clock to ``ctl_phase``.
3. Send one ``fast_bcr`` pulse.
4. Write the templates (broadcast writes at 0x5000 + offset reach every partition), ``THRESH`` and ``BLSHIFT``.
5. Set the run bits in ``CTRL``.

Scan
----

In shift, ``test_mode`` and ``scan_en`` are high, the resets are held high and ``core_clk`` runs at 25 MHz at most. ``core_clk`` then clocks every register of the block, since ``test_mode`` replaces ``ctl_clk`` and ``link_clk`` by it and bypasses the reset synchronizers. The shift constraints assume ``link_clk`` is held low. ``scan_en`` is also the clock gates' test enable. The 20 chains run from ``scan_in[i]`` to ``scan_out[i]`` through rising-edge flops only, 15,180 flops in all. The lengths were read from the scan stitching reports of both levels.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - flops per chain
   * - 4p, 4p+1, 4p+2, 4p+3
     - partition ``u_part<p>`` (p = 0 to 3), stitched inside the partition, with no flop of the top between it and the top ports
     - 756, 757, 757, 757
   * - 16 to 19
     - the top's own logic
     - 768 each

The constraints have a functional mode and a shift mode, and neither times a capture cycle with ``test_mode`` high and ``scan_en`` low. The SRAMs have no BIST connection. Their BIST inputs are tied off inside the block.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. They are brought out on TopMetal2 straps that run east to west, each a pin over its whole length. The straps are 10 um wide and come in pairs on an 84 um pitch, ``VSS`` below ``VDD`` with 10 um between them. The 16 lower pairs (k = 0 to 15) run from the west edge to the east edge, below the notch's south edge at y 1419.94 um. The 13 upper pairs (k = 16 to 28) run from the west edge to x 1277.44 um and end 2 um short of the notch's west edge.

.. list-table::
   :header-rows: 1

   * - net
     - lower edge of strap k
     - k
   * - ``VSS``
     - y = 79 + 84 k um
     - 0 to 28
   * - ``VDD``
     - y = 99 + 84 k um
     - 0 to 28

Two 5 um straps along the south edge (``VSS`` at y 11.5 um, ``VDD`` at y 19.5 um) run in two pieces, from x 30.24 to 1250.93 um and from 1342.15 to 2568.48 um. They reach no die edge and need no connection.

The chip grid must join the straps at their west ends, where the pins reach the die's west edge. The drop budgets assume that the supply enters there and nowhere else. No strap ends on the south edge. The east ends are not counted as feeds. The upper pairs face the serializer and its clock multiplier across the notch, which are usually kept on a supply of their own, and the lower pairs end on the east edge beside them. A chip grid that also joins the east ends can only lower the drop.

The static drop limit of 2 % of the supply is split between the levels, and each level is judged with the feed it will have in place.

.. list-table::
   :header-rows: 1

   * - level
     - drop budget
     - supply fed at
   * - ``fex_top``
     - 0.8 %
     - the west ends of the 29 ``VDD`` and 29 ``VSS`` TopMetal2 straps
   * - ``fex_part``
     - 1.2 %
     - the points where the top's TopMetal2 straps cross the partition's TopMetal1 pins, at y = 74 + 84 j um (``VDD``) and 54 + 84 j um (``VSS``), j = 0 to 8, in the partition's frame

Every partition sees the same crossings, because the partitions are placed at y 30, 870 and 1710 um, whole multiples of the 84 um pitch apart, and ``u_part3`` is mirrored east to west only. A change to the top's strap pitch or first pair, or to the partitions' rows, moves the crossings, and ``make outline`` derives both feeds again with the outline.

Port budgets
------------

The budgets are those of the top's sign-off limits and its constraints. An input budget is the latest arrival at the pin after the reference edge, and an output budget is the time the outside needs before the next edge. The earliest input change and the outside's hold are 0 ns on every port. The ``core_clk`` and ``ctl_clk`` budgets count from the clock's mean arrival at the block's registers, and the link budgets from ``link_clk`` at the block's pin. Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input (ns)
     - output (ns)
   * - ``smp_lane*``
     - func
     - ``core_clk``
     - 3.75
     -
   * - ``fast_bcr``, ``fast_cmd``
     - func
     - ``core_clk``
     - 3.3
     -
   * - ``ctl_phase``
     - func
     - ``core_clk``
     -
     - 4.15
   * - ``axi_*``
     - func
     - ``ctl_clk``
     - 8.3
     - 8.3
   * - ``link_ready``
     - func
     - ``link_clk``, at the pin
     - 4.4
     -
   * - ``link_data*``, ``link_valid``
     - func
     - ``link_clk``, at the pin
     -
     - 4.4
   * - ``scan_en``, ``scan_in*``
     - func
     - ``core_clk``
     - 3.3
     -
   * - ``scan_out*``
     - func
     - ``core_clk``
     -
     - 4.15
   * - sample lanes, fast commands, AXI, link and scan data ports
     - shift
     - ``core_clk``
     - 16.0
     - 20.0

The reset pins are asynchronous and ``test_mode`` is static, so they have no budget.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases (``build/fex_part`` and ``build/fex_top``) into ``build/handoff/``, with ``fex_part`` and ``fex_top`` as ``DESIGN``. Release 1.1, made as an ECO at commit fb44ef1, wrote them from its ECO databases instead. Each file is written under a temporary name and renamed once complete. The target then reads every view back.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``DESIGN.gds``, the top's with the partitions' layout merged
   * - abstract
     - ``DESIGN.lef``, with antenna data on every signal pin
   * - timing model
     - ``DESIGN_slow.lib``, ``DESIGN_typ.lib``, ``DESIGN_fast.lib``
   * - netlist
     - ``DESIGN.v`` without fill, tap, diode and decap cells, ``DESIGN.physical.v`` with every cell
   * - parasitics
     - ``DESIGN.slow.spef``, ``DESIGN.typ.spef``, ``DESIGN.fast.spef``
   * - scan chains
     - ``DESIGN.scan_chains.tsv`` (ports, enable, length), ``DESIGN.scan_order.tsv``
   * - constraints
     - ``DESIGN.MODE.CORNER.sdc`` for the modes ``func`` and ``shift`` and the corners ``slow``, ``typ`` and ``fast``

The top's netlist holds the partitions as instances of ``fex_part``, so flat timing at the chip level needs the partition's views as well.

The top's abstract has SIZE 2598.88 BY 2540, the bounding box. Its obstructions cover the L-shaped die only, and the OVERLAP layer gives the same outline as the two rectangles (0, 0) to (2598.88, 1419.94) and (0, 1419.94) to (1279.44, 2540). The notch is free, so the link pins on its edges can be reached from it. The partition's abstract is 1189.44 BY 800 with its obstructions clipped to its outline.

Each timing model is written in a session with that corner alone, from the functional constraints and the parasitics of that corner, with no port driver set. The parasitics use the kit's extraction rules at nominal, with the capacitance 12 % higher at the slow corner and 12 % lower at the fast one. They name the antenna diodes, so they must be read with ``DESIGN.physical.v``.

The constraints need nothing outside the hand-off. The flow's own constraints refer the port budgets, by a helper of the sign-off command that an integrator does not have, to the clock pin of the register nearest the clock's mean register arrival, and the timer counts a ``-max`` delay from that pin's late arrival and a ``-min`` delay from its early one. The hand-off writes one file for each mode and corner instead, against a plain clock reference, in which the late arrival at that corner is added to every ``-max`` input delay and taken off every ``-max`` output delay, and the early arrival likewise for ``-min``. The timer adds a generated clock's source latency to plain port delays itself, so the figures for ``ctl_clk`` count from the output of its clock gate. Each figure is rounded to the picosecond towards the pessimistic side, so port slack read with these files is never better than the sign-off command's and at most 1 ps worse. The link constraints use plain clock references and are copied as they are.

Each signal pin of both abstracts carries ``ANTENNAGATEAREA`` (inputs, under ``ANTENNAMODEL OXIDE1``) or ``ANTENNADIFFAREA`` (outputs and pins with diodes), summed from the cells and diodes that the pin's net reaches inside the block, each with the ``LAYER`` at which that area joins the pin's wiring. No partial metal area is written, so the block's own wire on a pin's net is not seen from above.

``make check-handoff`` reads the views back with the kit's LEF and Liberty and, for the top, the partition's abstract and model. At every corner it links both netlists of each level, reads the parasitics with the netlist that has every cell, and reads the constraints of both modes, in a session in which Tcl's ``source`` is refused for any file outside the hand-off folder. It parses both abstracts, requires the antenna data on every signal pin, and compares the partition's pins, pin shapes and obstructions with the 1.0 abstract. It compares the scan tables with the netlists and the top's abstract and model with its ports, and checks the top's abstract against its outline. For each level, mode and corner it then times every port twice on the level's final database, with the flow's Liberty and the hand-off's parasitics as the sign-off runs read them: once with the flow's own constraints and the sign-off command's helper, and once with the hand-off's file. A missing or empty view, an unlinked cell, a loaded net without parasitics, a flop count or port list that differs, an obstruction or pin outside the die, or a port whose setup or hold slack under the hand-off's file is better than under the flow's own by more than 1 ps fails the check.

Note that the kit's own Liberty, which ``make check-handoff`` reads, is a later revision than the copy that the flow and the sign-off runs read. It gives input pins a range of capacitance and moves hold slack by tens of picoseconds, so hold slack on the block's paths read at the chip level can differ from the block's own by that much.

Chip-level work
---------------

Fill and density
~~~~~~~~~~~~~~~~

The block has filler cells but no metal fill. The chip's fill must cover the block, and the kit's density rules must be checked at the chip level.

Antennas
~~~~~~~~

The block's own figures from the stricter antenna deck are listed in the run record "Antennas by the stricter deck". In the partition that deck finds two gate areas at 211.3, at pins of the lower derandomizer SRAM, and at the top two at 205.4 at the output FIFO's lower SRAM, all under its limit of 220. The block's checks see only its own wires. The chip's wires to the block's input pins add to the ratios of the gates behind them, which the abstract's gate areas give to the chip's router and antenna check, and the chip's antenna check must still run on the merged layout.

Serializer keep-outs
~~~~~~~~~~~~~~~~~~~~

The notch holds no shape of the block, and the abstract has no obstruction in it. The link pins and ``link_clk`` sit on the notch's south edge on Metal2, and the serializer's wiring must leave room to reach them. The block's TopMetal2 straps above y 1419.94 um end at x 1277.44 um, 2 um short of the notch's west edge, which is the kit's minimum TopMetal2 spacing.

Supply join
~~~~~~~~~~~

The chip's TopMetal2 grid must continue the 29 ``VDD`` and 29 ``VSS`` straps across the die's west edge, where each strap has a pin shape from x 0 to 2 um. The 16 lower pairs have the same pin shape at the east edge, from x 2596.88 to 2598.88 um, for a chip that also joins them there.
