Clock slew at the typical corner
================================

Sign-off of the release 1.0 chip (variant r1eco) left ten clock pins over the
150 ps slew limit at the typical corner::

  fail slew/func/typ_1p20V_25C: 506.04 ps (at most 150),
    u_control_ring/u_registers/ctl_wdata[58]$_DFFE_PN0P_/CLK; 10 of 5181 pins over

The pins fall into two groups. Four control-ring registers stand in the pocket
north of the channel between SRAM slice 6 and goral_qe, and their leaf
``clknet_leaf_168_clock_root_regs`` is driven from (1412, 1833) um, south of
the channel. The router found no room in the channel and ran the leaf round
goral_qe, 2,218 um of wire for a 459 um box. Five slice registers
(``slice_word[21]`` of slices 0 and 2, ``slice_word[7]`` and ``[9]`` of slice
4, ``slice_word[23]`` of slice 2) hang on level-6 branch nets of the tree
that run from beside goral_qe down to the slice rows, with up to 2,931 um of
wire. The tenth pin, ``result_data[0]``, reads 167 ps.

Three attempts were made.

Reseat through the channels (s5a)
---------------------------------

The tree builder's drivers that no short route joins to their loads are
moved to the loads' centre after the tree is built (``balance.tcl``). The
driver of ``clknet_leaf_168`` stood in SRAM slice 6's halo, so that SRAM
counted with its outline only, and the 20 um left between it and goral_qe's
halo let the route test pass. The trial counted the channels' placement
blockages as obstacles too. It moved 55 drivers instead of 51, among them
the driver of ``clknet_leaf_168``, and was judged at global route on the
release build's placement:

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - Release 1.0 base
     - s5a
   * - Latest flop arrival
     - 3.798 ns
     - 4.223 ns
   * - Hold WNS before the global-route rebalance
     - +0.147 ns
     - -0.266 ns

The long wire moved to the level above, whose driver stands south of the
SRAM row as well, and the pocket's registers arrived 0.425 ns later. The run
was stopped at global route and the change was not kept.

Repeaters on leaves that run round a macro (r1clk)
--------------------------------------------------

A routed-database stage (``flow/goral_chip/clock_leaf.tcl``) put a repeater
at the loads of every leaf whose routed wire was over 1 mm and three times
the box of its pins. It found 17 such leaves, among them
``clknet_leaf_168``, but not the branch nets to the slices, whose wire is
long because their loads are far apart. On r1eco, without a repair round
after it, sign-off read::

  fail slew/func/typ_1p20V_25C: 475.33 ps (at most 150),
    g_slice[0].u_slice/slice_word[21]$_DFF_P_/CLK; 6 of 5181 pins over
  fail hold/func/fast_1p32V_m40C: -0.016127 ns (at least 0), ... 1 of 11060 endpoints miss

Repeaters at the slow pins (r1clk2)
-----------------------------------

The stage now reads the flow's own extraction at the typical corner and
takes each register clock pin over 145 ps, leaving 5 ps for sign-off's
extraction. It puts one repeater, the leaf driver's own master, at the
centre of the slow pins of each net and drives only those pins from it, so
the long wire becomes the single load of the leaf driver. Macro clock pins
are left alone, since a repeater there would shift their balance. On r1eco
it placed six repeaters for the ten pins, and one round of the routed repair
followed::

  Clock leaf: clkleaf_0 (sg13g2_buf_16) at (1339, 849) um drives 2 loads of clknet_6_29__leaf_clock_root_regs
  Clock leaf: clkleaf_4 (sg13g2_buf_16) at (1402, 2242) um drives 4 loads of clknet_leaf_168_clock_root_regs

Sign-off's clocks, slack and electrical checks on the result
(``--only clocks,slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Item
     - r1eco
     - r1clk2
   * - Clock pins over 150 ps, typical corner
     - 10, worst 506 ps
     - 0
   * - Setup WNS, slow corner
     - +0.066 ns
     - +0.004 ns
   * - Hold WNS, fast corner
     - +0.081 ns
     - +0.081 ns
   * - Electrical items
     - 19 of 19
     - 19 of 19

The setup path is the same as on r1eco, ``u_egress/fill_entry[3]`` to
``g_slice[2].u_slice/word_select[2]``. The clocks check then failed only
because the pending row for clock slew had nothing left to cover. The stage
runs in ``make chip-eco`` ahead of the two rounds of the routed repair. The
repeaters are named ``clock_leaf_N`` in the flow (``clkleaf_N`` in this
trial), and the area report counts them with the tree.

Not checked here: the drop, DRC and LVS of r1clk2, which was not signed off
whole, and the clock report's insertion and window, which the repeaters
raise for these ten registers by about one buffer delay.
