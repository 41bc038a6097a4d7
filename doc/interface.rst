Interface
=========

Argus-FEX is seen from outside through six interfaces: the sample lanes, the fast commands, the AXI4-Lite register port, the link to the serializer, the clocks and resets, and the scan port. This chapter gives everything that can be observed at the ports and in the registers, so that the block can be verified from it alone. Internal buses between the partitions and the top are given at the end, because they are the partition's ports.

Cycles are counted at rising edges of ``core_clk`` unless stated otherwise. "Sampled at edge t" means the value is captured by the rising edge t.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz (8.333 ns)
   * - ``link_clk``
     - in
     - 1
     -
     - link clock from the serializer, 80 MHz (12.5 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link domain reset, active low
   * - ``smp_lane0`` to ``smp_lane7``
     - in
     - 12 each
     - ``core_clk``
     - sample lanes, one 12-bit unsigned sample a cycle, never stalled
   * - ``fast_bcr``
     - in
     - 1
     - ``core_clk``
     - bunch-counter reset
   * - ``fast_cmd``
     - in
     - 4
     - ``core_clk``
     - fast command code
   * - ``ctl_phase``
     - out
     - 1
     - ``core_clk``
     - high in the core cycle that ends with a ``ctl_clk`` rising edge
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 16 each
     - ``ctl_clk``
     - AXI4-Lite byte addresses
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``
     - in
     - 1 each
     - ``ctl_clk``
     - AXI4-Lite handshakes
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - out
     - 1 each
     - ``ctl_clk``
     - AXI4-Lite handshakes
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ``ctl_clk``
     - write data and byte strobes
   * - ``axi_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - ``ctl_clk``
     - responses: OKAY 0, SLVERR 2, DECERR 3
   * - ``link_data``
     - out
     - 32
     - ``link_clk``
     - link word
   * - ``link_valid``
     - out
     - 1
     - ``link_clk``
     - ``link_data`` holds a word
   * - ``link_ready``
     - in
     - 1
     - ``link_clk``
     - the serializer takes the word
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``core_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - ``core_clk``
     - scan chains: bits 4p to 4p+3 belong to partition p, bits 16 to 19 to the top

``ctl_clk`` has no port. It is ``core_clk`` divided by two inside the block, and ``ctl_phase`` tells the system where its rising edges fall, so that the AXI master's 60 MHz clock can be aligned to it. The AXI port budgets assume this alignment.

Sample lanes and channels
-------------------------

Lane ``2p`` and lane ``2p+1`` belong to partition ``p``. Each lane interleaves three channels, one sample a core cycle, in a fixed rotation given by the channel phase (0, 1, 2, 0, ...). The channel number of a sample is

``channel = 6p + 3*(lane mod 2) + phase``

so that channels 0 to 23 are numbered across the four partitions. Each channel therefore receives one sample every third core cycle, which is one sample per bunch crossing (40 MS/s).

If ``fast_bcr`` is sampled high at edge t, the samples sampled at edge t+1 belong to phase 0 of bunch 0, those at t+2 to phase 1, at t+3 to phase 2, at t+4 to phase 0 of bunch 1, and so on. Without a ``fast_bcr`` the counters run on by themselves. The bunch counter counts 0 to 3563 and then returns to 0, and the 4-bit orbit counter advances by one (modulo 16) each time the bunch counter returns to 0, whether by wrapping or by ``fast_bcr``. A ``fast_bcr`` in every cycle of a long pulse restarts the bunch in every cycle and advances the orbit each time, so the system must send it as a one-cycle pulse.

While any lane runs, ``fast_bcr`` must come only in a cycle at which the phase would return to 0 anyway, so that it never moves the channel rotation. A ``fast_bcr`` that moves the phase while a lane runs leaves each channel's state with another channel until the lanes are restarted.

After a core reset the counters start at orbit 0, bunch 0 and phase 0 at an unspecified cycle of the reset's release. The channel assignment of samples is defined only from the first ``fast_bcr`` after the reset, and the system must send one before it starts a run. A ``fast_bcr`` sampled in the first 4 core cycles after the release of ``core_rst_n`` may be ignored.

Fast commands
-------------

``fast_cmd`` is sampled in every core cycle.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - effect
   * - 0
     - idle
     - none
   * - 1
     - ``CNT_CLR``
     - clears every hit, drop and overflow counter of the block (``HITS``, ``DROPS``, ``MERGE_DROPS``)
   * - 2 to 15
     - reserved
     - none

If a counter would count in the same cycle in which ``CNT_CLR`` clears it, the clear wins and the count is lost.

``DROPS`` and ``MERGE_DROPS`` saturate. A count that would take either of them past 0xFFFFFFFF leaves it at 0xFFFFFFFF, which includes a ``MERGE_DROPS`` step of 2 to 4 records in one cycle, so that a reading after a long overflow never looks small. A saturated counter stays at 0xFFFFFFFF until ``CNT_CLR`` or a reset clears it, and ``CNT_CLR`` still wins over a count in the same cycle. ``HITS`` wraps modulo 2\ :sup:`32`, since rates are taken from the difference of two readings. Release 1.0 wrapped all three counters.

Hit records
-----------

A hit record is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:59
     - ``channel``
     - 0 to 23 at the link; 0 to 5 (the local channel) inside a partition
   * - 58:55
     - ``orbit``
     - low 4 bits of the orbit counter of the detection sample
   * - 54:43
     - ``bunch``
     - bunch counter of the detection sample, 0 to 3563
   * - 42:37
     - ``fine``
     - fine time of the derivative's zero crossing, in 1/64 sample
   * - 36:21
     - ``charge``
     - window sum of corrected samples, unsigned, limited to 0 to 65535
   * - 20:9
     - ``peak``
     - corrected peak sample, unsigned
   * - 8
     - ``pileup``
     - the pulse started inside the previous pulse's tail
   * - 7:0
     -
     - zero

The fields are defined in the specification's chapter on the channel algorithm. The detection sample is the sample after the peak, and the record carries its stamp (orbit and bunch).

Link
----

The link runs on ``link_clk``. A word is transferred at every rising edge of ``link_clk`` at which ``link_valid`` and ``link_ready`` are both high. Once ``link_valid`` is high it stays high, with ``link_data`` unchanged, until the word is taken. ``link_valid`` never depends on ``link_ready`` in the same cycle.

Words are sent in frames:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header
     - ``{16'hA5C3, 4'h0, sequence[11:0]}``; ``sequence`` counts frames from 0 after a link reset and wraps
   * - record, first word
     - ``record[63:32]``
   * - record, second word
     - ``record[31:0]``
   * - trailer
     - ``{8'hFC, 3'b000, count[4:0], crc[15:0]}``; ``count`` is the number of records in the frame, 0 to 16

A frame holds 0 to 16 records. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, computed over the header and every record word of the frame in order, each word taken most significant bit first. The trailer is not included. No record's first word begins with the byte 8'hFC, because its top five bits would be channel 31, so a word that follows the header or a record's second word is the trailer exactly when it begins with that byte.

A frame is opened (its header sent) when a record is available. A record whose first word has been taken is always completed before a trailer. It is closed (its trailer sent) after its 16th record; or, when no further record has become available, at the 32nd link edge after the one that took its last record word, which launches the trailer; or when the output FIFO is flushed by a core reset, even where the link stalls until the flush exchange has ended. A frame with no record is sent only in the last case, if the flush comes between the header and the first record. When a record is available as the trailer is taken, the next frame's header is presented in the next link cycle, so a full frame takes 34 link cycles. While no record is available, between frames or inside a frame, ``link_valid`` is low.

Between core resets, records leave the link in the time order of their detection samples, so that their stamps never decrease when the orbit is counted without wrapping. Records with equal stamps leave lower partition first, and from one partition in detection order. A record is dropped, and counted in ``MERGE_DROPS``, when it reaches the head of a merge input more than 7 orbits behind the current orbit (``(orbit_now - orbit) mod 16 >= 8``). A record is dropped so only where the orbit counter advances eight times while it waits; with ``fast_bcr`` once an orbit, only a link stall of over seven orbits (624 us) does that.

Throughput: the link carries one word a link cycle, 40 M records/s without framing and 37.6 M records/s in frames of 16. At the stated average occupancy of 3.5 % on every channel (33.6 M records/s) no hit is lost. A hit is lost only where a partition's derandomizer (512 records) is full, and each such hit is counted in that partition's ``DROPS``.

AXI4-Lite register port
-----------------------

The slave serves one transaction at a time. It raises ``axi_awready`` and ``axi_wready`` together, in the same cycle, once both ``axi_awvalid`` and ``axi_wvalid`` are high. If a write (both valids) and a read are presented in the same cycle while the slave is idle, the write is served first. The response follows in a later cycle and is held until taken.

Errors are decided in this order: a misaligned address or a ``wstrb`` other than 4'hF gives SLVERR, an address that decodes to nothing gives DECERR, and any other access during a core reset gives SLVERR. During a core reset the top decodes only its own offsets and the partitions' ranges, so an unmapped top offset or an address outside every range still answers DECERR, while an unmapped offset inside a partition's range answers SLVERR, because the partition that would decode it is in reset. A write is answered with SLVERR and has no effect when ``axi_wstrb`` is not 4'hF or the address is not a multiple of 4; a read is answered with SLVERR when the address is not a multiple of 4. A read answered with SLVERR or DECERR returns read data 0. An address that decodes to nothing is answered with DECERR. Reads of write-only bits return 0. Writes to read-only registers are answered with OKAY and have no effect.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - target
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 to 0x1FFF
     - partition 0
   * - 0x2000 to 0x2FFF
     - partition 1
   * - 0x3000 to 0x3FFF
     - partition 2
   * - 0x4000 to 0x4FFF
     - partition 3
   * - 0x5000 to 0x5FFF
     - every partition at once (writes only; a read answers SLVERR)
   * - 0x6000 to 0xFFFF
     - none (DECERR)

A broadcast write is answered OKAY only if every partition answers OKAY, SLVERR if any answers SLVERR, and DECERR if any answers DECERR and none SLVERR. Every partition that answered OKAY has taken the write.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``MERGE_DROPS``
     - RO
     - 0
     - records dropped at the merge as more than 7 orbits old, 32 bits, saturates (wraps in release 1.0)
   * - 0x004
     - ``FIFO_LEVEL``
     - RO
     - 0
     - [9:0] records in the output FIFO as seen by its write side
   * - 0x008
     - ``BUNCH``
     - RO
     - 0
     - [19:16] orbit, [11:0] bunch counter at the time of the read

Any other offset below 0x1000 answers DECERR.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are from the partition's base address.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``run0``, run bit of lane 0 (channels 0 to 2); [1] ``run1``, run bit of lane 1 (channels 3 to 5)
   * - 0x004
     - ``THRESH``
     - RW
     - 64
     - [11:0] peak threshold on the corrected sample
   * - 0x008
     - ``BLSHIFT``
     - RW
     - 4
     - [3:0] baseline tracking shift, 0 to 15
   * - 0x00C
     - ``HITS``
     - RO
     - 0
     - records written to the derandomizer, 32 bits, wraps
   * - 0x010
     - ``DROPS``
     - RO
     - 0
     - records dropped because the derandomizer was full, 32 bits, saturates (wraps in release 1.0)
   * - 0x014
     - ``LEVEL``
     - RO
     - 0
     - [9:0] records in the derandomizer
   * - 0x800 to 0xBFC
     - ``TEMPLATE0``
     - RW
     - none
     - lane 0 template memory, word ``64*c + k`` at offset ``0x800 + 4*(64*c + k)``, bits [15:0]
   * - 0xC00 to 0xFFC
     - ``TEMPLATE1``
     - RW
     - none
     - lane 1 template memory, laid out alike

Other offsets answer DECERR. Unused register bits read 0 and ignore writes. Template words 192 to 255 of each lane are ordinary storage that the algorithm never reads.

A template word can be read or written only while its lane's run bit is clear. Otherwise the access is answered with SLVERR and has no effect. The template memories are not cleared by any reset, and their content is undefined after power-up.

A run bit takes effect with the sample sampled at the edge that writes ``CTRL``, two edges before the edge that samples the first response beat. Setting a run bit (0 to 1) starts the lane afresh: each of its channels takes its baseline from its first sample and holds no pulse, history or tail. Clearing it stops the lane, which then produces no hits. Hits already detected before the write response are still delivered. A change of ``THRESH`` or ``BLSHIFT`` takes effect for every sample sampled from 8 core cycles after the write response on; a sample sampled between the write's request and then can use either value.

A register read returns the value at some cycle between the request and the response. Where a counter counts in the cycle of a read, either the old or the new count is returned.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - port
     - 8.333 ns
     - sample lanes, fast commands, all processing, merge, FIFO write side
   * - ``ctl_clk``
     - ``core_clk`` through a clock gate, every other pulse
     - 16.666 ns
     - AXI4-Lite; rises at the end of each core cycle in which ``ctl_phase`` is high
   * - ``link_clk``
     - port
     - 12.5 ns
     - FIFO read side, framer, link port; asynchronous

The control clock's divider is held by reset only while ``core_rst_n`` and ``ctl_rst_n`` are both asserted. A reset of either domain alone therefore never moves ``ctl_clk`` against ``ctl_phase`` or against a master that has been aligned to it. After a joint reset the master must align itself to ``ctl_phase`` again.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer on its own clock. Its minimum length covers the synchronizers, the output FIFO's flush exchange and any register-bus transfer in flight. All three resets must be asserted together at power-up, and ``core_clk`` and ``link_clk`` must run while they are, because the synchronizers and the output FIFO's joint reset act on clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - during the reset
     - effect on the other domains
   * - ``core_rst_n``
     - 1 us (120 ``core_clk`` cycles)
     - lanes stopped (run bits 0), counters, derandomizers, merge and FIFO write side cleared; every register access is answered SLVERR with no effect; ``ctl_phase`` and ``ctl_clk`` keep running. An access accepted in the first 4 core cycles after the release of ``core_rst_n`` may also be answered SLVERR, with no effect
     - the output FIFO is flushed: the framer stops reading, closes an open frame with its trailer within 16 link cycles of the assertion, not counting cycles in which a presented word waits for ``link_ready``, and sends nothing more until records arrive after the reset. An AXI access to a register in flight at the assertion is answered SLVERR, except that one whose response is launched within 6 core cycles of the assertion may be answered as without the reset, since it was carried out before it. A template write in flight may or may not take effect
   * - ``ctl_rst_n``
     - 1 us (60 ``ctl_clk`` cycles)
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low
     - none; a register-bus request already handed to the core side is completed there (a write takes effect) and its response is dropped; a request cut in the partition is discarded whole, and a later access lands at its own address
   * - ``link_rst_n``
     - 1 us (80 ``link_clk`` cycles)
     - ``link_valid`` low from the first ``link_clk`` edge of the reset, framer cleared, frame sequence restarts at 0
     - the output FIFO is flushed: the records already in it, and those the merge writes before it sees the reset, are discarded without being counted; the merge then stops writing and holds records in the derandomizers until the reset ends, so nothing more is lost unless a derandomizer fills

The output FIFO is flushed by either reset. Its pointers never change asynchronously under logic that is running. The side whose domain is reset stops at once. The other side learns of the reset through a synchronizer, stops using the FIFO, and only then are both pointers and both pointer synchronizers cleared, each side clearing its own synchronously, in an exchange that completes within the minimum reset length. No record written before the flush leaves after it.

Scan
----

In ``shift`` mode, ``test_mode`` is high and ``scan_en`` is high. ``core_clk`` then clocks every register of the block (``ctl_clk`` and ``link_clk`` are replaced by it), the reset synchronizers are bypassed, and the resets must be held high. The shift clock is at most 25 MHz (40 ns). Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` through rising-edge flops only.

Partition ports
---------------

A partition (``fex_part``) is clocked by ``core_clk`` alone.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released synchronously to ``core_clk`` by the top
   * - ``smp_lane0``, ``smp_lane1``
     - in
     - 12 each
     - the partition's two lanes, straight from the top's ports
   * - ``tmr_bcr``
     - in
     - 1
     - high in the cycle after ``fast_bcr`` was sampled high; the sample at ``smp_lane*`` sampled at the same edge as ``tmr_bcr`` high is phase 0 of bunch 0
   * - ``tmr_clr``
     - in
     - 1
     - high in the cycle after ``fast_cmd`` was sampled as ``CNT_CLR``
   * - ``cfg_req_valid``, ``cfg_req_first``, ``cfg_req_data[7:0]``
     - in
     - 10
     - register-bus request beats
   * - ``cfg_rsp_valid``, ``cfg_rsp_first``, ``cfg_rsp_data[7:0]``
     - out
     - 10
     - register-bus response beats
   * - ``rec_valid``, ``rec_data[63:0]``
     - out
     - 65
     - record port: one record in each cycle with ``rec_valid`` high
   * - ``rec_empty``
     - out
     - 1
     - queue-empty flag, registered with the data
   * - ``rec_credit``
     - in
     - 1
     - one credit returned in each cycle with ``rec_credit`` high
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 6
     - scan

The record port is credit based. After reset the partition holds 8 credits, the depth of the merge's input FIFO for the port. Each record sent spends one, and the partition sends only while it holds a credit. The merge returns one credit for each record that it takes from its input FIFO.

``rec_empty`` is high whenever the partition holds no hit to send. ``rec_empty`` high in cycle t states that every hit whose detection sample was sampled at ``smp_lane*`` at edge t - 32 or earlier has been sent on the record port or dropped. The merge treats a port as empty only when its own input FIFO for the port is empty and ``rec_empty`` is high, and it then lets a record of another port go only if that record is not younger than the stamp of the samples taken 40 cycles earlier.

The register bus carries transfers in 8-bit beats, one beat in each cycle with ``valid`` high. A request starts with a beat that has ``first`` high. A beat with ``first`` high discards any unfinished request.

.. list-table::
   :header-rows: 1

   * - request beat
     - content
   * - 0 (``first``)
     - [7] write, [6:2] zero, [1:0] word address [9:8]
   * - 1
     - word address [7:0] (byte offset divided by 4)
   * - 2 to 5 (writes only)
     - write data, least significant byte first

.. list-table::
   :header-rows: 1

   * - response beat
     - content
   * - 0 (``first``)
     - [1:0] response: OKAY 0, SLVERR 2, DECERR 3
   * - 1 to 4 (reads only)
     - read data, least significant byte first (0 unless OKAY)

The partition answers every complete request with exactly one response and accepts the next request only after its response has been sent. A request with a nonzero bit in beat 0's [6:2] is answered with DECERR.
