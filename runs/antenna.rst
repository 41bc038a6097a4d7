Antennas by the stricter deck
=============================

The kit's antenna deck counts a diode that only a higher metal joins to a gate, which protects nothing while the lower metals are built. A run-time copy of the deck that counts a diode only on the layers up to the one that joins it (the edit given in sign-off's notes on this kit) runs in ``make check-antenna`` on both levels' final GDS. It fails on any ratio over 220 and lists those between 200 and 220.

On the layouts of 6b6f0f9 it failed::

    fex_part  258.7 (two gate areas) and 244.4 (two) over 220, from Metal4, inside u_derand.u_low.u_macro
              (RSC_IHPSG13_DFNQMX2IX1, near the B-port address pins), and 203.0 (two)
    fex_top   the same six in each partition instance, and 200.3 (two) on place7978 (sg13g2_buf_2)

All failing gates were inside the lower derandomizer SRAM, on nets that the router took along Metal4 into its north-facing pins. On the first rebuilt partition (``/var/cache/argus-new``), whose narrower outline moved the macro and the routes into it, no ratio exceeded 220::

    209.9  allowed  from Metal4  at (916.88, 625.07) um  u_derand.u_high.u_macro (RSC_IHPSG13_DFNQMX2IX1)
    209.9  allowed  from Metal4  at (916.88, 626.88) um  u_derand.u_high.u_macro
    207.1  allowed  from Metal3  at (1080.93, 203.99) um u_derand.u_low.u_macro
    207.1  allowed  from Metal3  at (1080.93, 205.80) um u_derand.u_low.u_macro
    203.0  allowed  from Metal3  at (1027.89, 591.47) um u_derand.u_high.u_macro
    203.0  allowed  from Metal3  at (1027.89, 593.28) um u_derand.u_high.u_macro
    PASS no antenna ratio over 220

That first rebuild passed only by chance. The clean build of 2c22f2b, the final one, fails again::

    230.7  OVER 220  from Metal4  at (916.88, 165.94) um  u_derand.u_low.u_macro (RSC_IHPSG13_DFNQMX2IX1)
    230.7  OVER 220  from Metal4  at (916.88, 167.75) um  u_derand.u_low.u_macro
    222.9  OVER 220  from Metal4  at (916.88, 629.52) um  u_derand.u_high.u_macro
    222.9  OVER 220  from Metal4  at (916.88, 631.33) um  u_derand.u_high.u_macro
    207.1 and 203.0 (two each)  allowed
    FAIL 4 gate areas over the ratio 220

The gates lie 368.2 um into both macros from their west edge, behind ``A_ADDR[2]``. The write address is one net for both macros, and the router runs it about 357 um on Metal4 between the lower macro's north-facing and the upper macro's south-facing pin rows. The flow's antenna repair counts its diodes whatever metal joins them, so it sees no fault. At the top the same four areas fail in each partition instance (16), and the top's own gates reach 206.8 at most (``u_ofifo.u_ram_high.u_macro``, from Metal3), within the allowance.

No gate was fixed at its cause in that build. The fix is a diode joined below Metal4 beside each of these SRAM pins, which the 20 um halo keeps out of the rows there, or a buffer for each macro on the shared address nets, so that neither pin row sees the other's Metal4.

Fix: a buffer per macro on nets into two macros
-----------------------------------------------

``split_macro_nets`` in ``flow/part/global_route.tcl`` runs before global route. A net with input pins on two or more macros gets, for each macro, an ``sg13g2_buf_2`` placed on the pins' side 2 um outside the 20 um halo, which drives that macro's pins alone. The partition has 34 such buffers on 17 nets: 26 on the derandomizer's shared address and enable nets (``A_ADDR``, ``B_ADDR``, ``A_MEN``/``A_WEN``, ``B_MEN``/``B_REN``) and 8 on nets into both template SRAMs. The long wire between the pin rows then ends on the buffers' inputs, where the flow's antenna repair puts its diodes beside the gate, and each macro pin sees only the short net from its own buffer.

The partition was rebuilt from the tree on in a trial clone (``/var/cache/argus-p2``, commit 252204d's flow; the clean build's placement). Setup at global route was unchanged (+0.003 ns), the block signed off (SIGNOFF PASS, 29 checks, setup +0.472 ns, hold +0.052 ns), and the strict deck gave::

    211.3  allowed  from Metal3  at (1098.62, 203.99) um  u_derand.u_low.u_macro (RSC_IHPSG13_DFNQMX2IX1)
    211.3  allowed  from Metal3  at (1098.62, 205.80) um  u_derand.u_low.u_macro
    2 gate areas over 200: 2 up to 220, 0 over it
    PASS no antenna ratio over 220

.. list-table::
   :header-rows: 1

   * - build
     - worst ratio inside ``fex_part``
     - gate areas over 220
     - gate areas from 200 to 220
   * - clean build of 2c22f2b
     - 230.7 (Metal4)
     - 4
     - 4
   * - trial with a buffer per macro
     - 211.3 (Metal3)
     - 0
     - 2


The check's first run in the clean build failed before it judged anything (``klayout wrote no report``), because KLayout resolved the relative report path from the GDS's folder; the script now passes an absolute path, and the run was repeated in the same clone.
   * - clean clone of 4e25cc7 (``make signoff``)
     - 211.3 (Metal3)
     - 0
     - 2

In that clean run ``make check-antenna`` passed on both streams: inside ``fex_part`` the same two gate areas at 211.3, and in ``fex_top`` those two in each partition instance and the top's own worst, 205.4 from Metal4 at ``u_ofifo.u_ram_low.u_macro`` (two gate areas); 10 gate areas between 200 and 220 in all, none over 220.
