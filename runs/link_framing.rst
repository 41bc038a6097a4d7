Link framing in release 2.0
===========================

Three faults of the link side were found at the top's ports after the first 2.0 release run, and the framer (``rtl/fex_framer.sv``) was changed for all three before the top was laid out again. The partition's RTL did not change. The tests are the locked testbench, which parses trailers by 8'hFC, and the framing testbench (``tests/framing``, ``make ci-framing``, and an extra bench of ``fex_top`` in sign-off). Each was run on the framer of 3c2df4e and on the changed one (1c171e8).

Cause and fix
-------------

The trailer's marker 8'h3C was also a legal ``{channel, orbit[3:1]}`` byte, so a record of channel 7 in orbit 8 with a bunch below 544 had a first word of a trailer's form. The marker is now 8'hFC, whose top five bits are no channel of the link, and the reference model's parser takes a trailer by its marker alone.

The framer went from its trailer state to idle, and only idle loaded a header, so every frame behind a backlog cost one link cycle with ``link_valid`` low. The trailer state now loads the next header when a record waits.

The framer read the flush as a level, and only in cycles in which a word could advance, while the output FIFO's read side ends its flush when the exchange completes. A link stall that outlasted the exchange hid the flush, and records from after the reset joined the open frame. The framer now keeps a flush seen while a frame is open until it has loaded that frame's trailer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - test
     - framer of 3c2df4e
     - changed framer
   * - locked testbench, 14 runs
     - 14 fail (``expected a trailer after 16 records, got 3c10d538`` and others)
     - 14 pass
   * - full frames behind a backlog
     - 2,652 words in 2,729 link cycles, 36.58 M records/s, 35 cycles a frame
     - 2,652 words in 2,652 link cycles, 37.65 M records/s, 34 cycles a frame
   * - core reset with a frame open, 13 cases, link ready or stalled
     - post-reset records in the open frame, trailer up to 47 counted link cycles after the assertion
     - trailer within 6 counted link cycles, post-reset records in a new frame
   * - record of channel 7, orbit 8, bunch 34 (first word ``3c011400``)
     - trailers rejected for their marker 3C
     - received intact

Lines from the framing testbench on the framer of 3c2df4e::

    ERROR pace at link cycle 9648 (120603.1 ns): no header in the link cycle after the trailer while records wait (link_valid 0, word 3c10fd2c)
    throughput: 78 full frames, 2652 words in 2729 link cycles, 1248 records, 36.58 M records/s (interface: 37.6)
    ERROR flush at link cycle 8583 (107291.6 ns): record from after the core reset sent in frame 4, which was open at the reset: ch 0 orbit 1 bunch 20 fine 32 charge 2476 peak 2476 pileup 0
    flush: 13 core resets with a frame open, trailer within 47 counted link cycles at the worst

and on the changed framer::

    throughput: 78 full frames, 2652 words in 2652 link cycles, 1248 records, 37.65 M records/s (interface: 37.6)
    flush: 13 core resets with a frame open, trailer within 6 counted link cycles at the worst

With the framing testbench as an extra bench, the top's mutants in sign-off's draw were caught 30 of 30 (all) and 20 of 20 (control); the design's own bench, which binds at a release, is judged alone in the full sign-off runs (``runs/release_2_0.rst``). A second draw (``--seed 2``) left two survivors in the output FIFO, the RAM clocked on the other edge and a read-side flush condition that only a link reset reaches; no port-level test was written for them.

Not covered
-----------

The framing testbench applies no link reset and no test mode, and does not wrap the frame sequence number. It treats a record as available 150 core cycles after its detection, a figure of its own, since the interface gives no latency.
