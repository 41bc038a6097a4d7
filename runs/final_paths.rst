Worst paths of the final build
==============================

The worst setup path at the slow corner and the worst hold paths at the fast corner of each level, as ``signoff run`` timed them in the ``make signoff SIGNOFF_ARGS=--record`` run from a clean clone of commit 4e25cc7 with an empty build folder. The lines are taken from the sign-off runs' ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; the cell-by-cell lines between the header and the sums are left out. The top times each partition by its Liberty view; flat timing across the hierarchy is in ``flat_timing.rst``.

::

    == fex_part setup func slow_1p08V_125C worst 0.4717
    Startpoint: g_lane[1].u_extract.part1[2]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_lane[1].u_extract.charge2[11]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
        ...
                                            8.9909   data arrival time
                                 -0.2500    9.7207   clock uncertainty
                                  0.0700    9.7908   clock reconvergence pessimism
                                 -0.3282    9.4626   library setup time
                                            9.4626   data required time
                                           -8.9909   data arrival time
                                            0.4717   slack (MET)
    == fex_part hold func fast_1p32V_m40C worst 0.0524
    Startpoint: u_packer.entry[21]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_derand.u_low.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
        ...
                                            1.0354   data arrival time
                                  0.0500    0.6575   clock uncertainty
                                  0.0000    0.6575   clock reconvergence pessimism
                                  0.3255    0.9831   library hold time
                                            0.9831   data required time
                                           -1.0354   data arrival time
                                            0.0524   slack (MET)
    == fex_top setup func slow_1p08V_125C worst 0.8609
    Startpoint: u_merge.g_port[0].u_queue.popped_ptr[2]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: merge_data[23]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
        ...
                                            9.6810   data arrival time
                                 -0.2500   10.6448   clock uncertainty
                                  0.2752   10.9201   clock reconvergence pessimism
                                 -0.3781   10.5420   library setup time
                                           10.5420   data required time
                                           -9.6810   data arrival time
                                            0.8609   slack (MET)
    == fex_top hold func fast_1p32V_m40C worst 0.0494
    Startpoint: scan_in[17] (input port clocked by core_clk)
    Endpoint: u_merge.g_port[2].u_queue.store[0][28]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
        ...
                                            1.2351   data arrival time
                                  0.0500    1.3070   clock uncertainty
                                  0.0000    1.3070   clock reconvergence pessimism
                                 -0.1214    1.1857   library hold time
                                            1.1857   data required time
                                           -1.2351   data arrival time
                                            0.0494   slack (MET)
    == fex_top hold shift fast_1p32V_m40C worst 0.0437
    Startpoint: u_ofifo.wr_peer_bin[0]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_ofifo.capture[42]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
        ...
                                            1.2310   data arrival time
                                  0.0500    1.3166   clock uncertainty
                                 -0.0315    1.2851   clock reconvergence pessimism
                                 -0.0978    1.1873   library hold time
                                            1.1873   data required time
                                           -1.2310   data arrival time
                                            0.0437   slack (MET)
