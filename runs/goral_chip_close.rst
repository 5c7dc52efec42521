goral_chip close-out pass
=========================

This pass rebuilt goral_chip from the RTL of commit c02f03a, as flow variant
``base``, through the routed repair and the GDS with its seal ring and fill,
and ran the whole sign-off on it. goral_qe's views were those of its final
run in build/flow/goral_qe/views. The flow is that of commits 98cb434 and
41f7b69, run at 8 threads with OR_SEED 7::

   make chip-synth chip-floorplan chip-place CHIP_VARIANT=base
   make chip-finish CHIP_VARIANT=base
   signoff run signoff/goral_chip.toml -j 8 --out build/chipclose/signoff

``chip-finish`` now runs the tree with its scan and egress sessions, the
route, the finish, the routed repair (``chip-eco``) and the seal ring and
fill (``chip-gds``). The sign-off configuration reads ``base``.

The figures before are those of the earlier whole sign-off run. Its export
script read the database of variant ``final``, not ``final2``, so that run
had neither the scan-enable change nor the split clock branches.

.. image:: goral_chip_close.png
   :alt: Routed goral_chip with its pad ring, the seven line-slice SRAMs in
         two columns and goral_qe in the north-east

Wire estimates
--------------

The routed chip's long nets run on Metal5 across the SRAM rows. The
platform's figure for Metal5 is 0.086 fF/um, while a least-squares fit of
the kit's extraction over 2,468 routed nets of the earlier chip gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Extracted (fF/um)
   * - Metal2
     - 0.169
     - 0.124
   * - Metal3
     - 0.183
     - 0.144
   * - Metal4
     - 0.166
     - 0.176
   * - Metal5
     - 0.086
     - 0.191

Sign-off scales the nominal extraction by 1.12 at the slow corner and 0.88
at the fast one, and gives Via1 to Via4 20 ohm a cut. The flow reads its
figures from flow/goral_chip/parasitics.tcl at every stage, one set a
corner, and its routed reports read the extraction with the same scales.
Slew and load are repaired 30% inside their limits.

Work list
---------

**scan_en open.** The scan swap joined the 5,120 scan enables to the bond
pad's side of the scan_en pad. flow/goral_chip/scan.tcl moves them to the
pad's core net, and the routing, LVS and extraction checks no longer name
scan_en.

**Setup.** The worst path is still u_egress/select_entry[1] to
g_slice[2].u_slice/slice_word[0] (43 endpoints, -2.017 ns at sign-off). One
register in the east band drives the select logic of all seven slices, up
to 1.8 mm away across the SRAM rows, and each slice_word flop sits toward
u_egress, away from its mux, so a size-1 fan-out buffer and a nor2 each
drive 0.3 to 0.5 pF. With the fitted layer figures the estimate after
global routing read -1.022 ns, and the routed chip before its repair
-0.903 ns. The routed repair then made it worse. repair_design and
repair_timing on the extracted chip time every new net from a wire-load
model (EST-0027), so a size-1 repeater (wire10452) was put on a 0.46 pF
net and reached a 2.9 ns slew. The fix that holds is in the RTL: a copy of
the select registers for each slice, loaded from the same next-state
logic and kept apart in synthesis, so that each copy is placed at its
slice.

**Electrical.** Capacitance misses fell from 150 to 54 pins and slew
misses from 5,350 (scan_en) to 146 pins at the slow corner. Fanout now
passes, because every clock driver with more than 8 loads is split by
position after the tree (flow/goral_chip/balance.tcl). What is left are
the SRAM address pins (A_ADDR up to 3.68 ns, limit 0.60 ns), driven over
long nets from buffer_control, and the repeaters that the routed repair
added.

**Clock slew.** A gated branch whose flops lay on both sides of an SRAM
row had detoured round it at every level. Each part beyond a row now gets
a copy of its clock gate, which the tree reaches like any other gate
(flow/goral_chip/clock.tcl). The 194 line_q pins at 562 ps are gone. Five
slice_word clock pins remain at 469 ps at the typical corner.

**Hold.** Functional hold and output hold pass at every corner. The egress
outputs are repaired to 0.40 ns of hold at the fast corner with delay
cells ahead of their pads, after R12 of the design review.

**Scan mode.** Every tester input gets delay cells behind its pad, added
with the scan constraints loaded after the tree until its hold and removal
slack is 0.15 ns at both corners (flow/goral_chip/scan_hold.tcl, 112
cells, rst_n 4 of them). Removal from rst_n now passes. Scan-mode hold
still misses at 29 to 106 endpoints, on register-to-register paths between
the ingress and ring domains, which scan mode clocks from clk_core, and on
a few in_data paths at the fast corner. The flow repairs hold with the
functional constraints only.

**Top layer.** Sign-off counts a port's pin as part of its net, and the
pins sat on the bond pads' TopMetal2. The bond pad's pin has the same
square on every layer from Metal2 up, so the floorplan now puts each
signal port's pin on Metal5 (flow/goral_chip/floorplan.tcl). The
detailed router took them without a marker.

**Density.** The earlier chip's GDS had no Activ fill and too little metal
fill. flow/goral_chip/fill.py now fills Activ and GatPoly in separate
4 um squares and Metal1 over the runs of filler cells, and the kit's
filler.py fills Metal1 to TopMetal2. The kit's density deck on the earlier
routed chip with the new Activ fill read:

::

   Activ      Density % = 37.44%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 14.99%  [Min = 15.00%]

and 15.20% GatPoly once bands of GatPoly squares were added. The metal
windows that missed 25% there were over goral_qe (Metal2 19.8 to 22.7%,
Metal3 and Metal4 22.3 to 23.9%), over the lower SRAMs (Metal5 24.9%) and
over logic rows (Metal1 19.7 to 24.9%). The Metal1 strips were added for
the last of these. On this pass the kit's density deck read 37.14% Activ
and 15.15% GatPoly, and Metal1 now passes in every window. Eight windows
still miss 25%, three on Metal2, two each on Metal3 and Metal4 over
goral_qe, and one on Metal5 over goral_qe as well. The Metal1 strips themselves broke the kit's
5 um fill width (6,465 M1Fil.a2 markers), because each run of filler
cells gave one long strip. fill.py now cuts them into pieces of at most
4 um (commit 641d727), which a local width and space check passes, but
that GDS has not been through the deck.

Routed repair
-------------

flow/goral_chip/eco.tcl reads the finished database with the extraction
that flow/goral_chip/extract.tcl writes in a session of its own, since
extraction drops the router's patches. It repairs slew, load, setup and
hold, legalizes only new and resized cells, drops the wires of every net
whose pins changed, reroutes them, runs up to two antenna rounds and fills
the rows again. It writes the fill stage, so that the flow's final report
and GDS come from the repaired chip. On this pass:

::

   ECO before, slow: setup WNS -0.903 ns, TNS -7.311 ns, hold WNS -0.667 ns, TNS -4.082 ns
   ECO before, fast: setup WNS 4.589 ns, TNS 0.000 ns, hold WNS -0.520 ns, TNS -8.702 ns
   ECO before: 226 slew and 150 capacitance misses
   ECO: 451 new or resized cells
   ECO: wires of 1026 nets dropped

The reroute ended without a router marker, and one antenna violation was
left after two rounds (net7719, a clock-gate enable that now also reaches
a gate copy, ratio 413 against 200). Sign-off's own checker then found the
double-width clock trunk broken, which the router had not reported:

::

   fail opens: 3 of 28989 signal nets open: clock_trunk_net_1 (clock_trunk_2/A on Metal1 at 391.970 1729.555 um does not reach clock_tap_1_0/A), ...
   fail rules/Min_Area/Metal4: 4 in .../routing/violations.txt: clock_trunk_net_0 at 391.680 1044.960 um, ...
   fail rules/Short/Metal2: 2 in .../routing/violations.txt: clk_core_pad and inst:u_pad_s01_clk_core at 380.803 319.915 um, ...

LVS shows the same three nets in two pieces each. The earlier routed chip,
with the same trunk and no routed repair, had no such open, so the repair's
reroute is the likely cause, but the database before the repair was not
checked by sign-off on this pass. The trunk nets must be rerouted (their
wires dropped and routed again with the rule) before the chip can pass
routing, LVS and extraction.

Clock tree
----------

With placement parasitics after the tree, the flops were clocked 2.956 to
3.391 ns after the clk_core pin at the slow corner (window 0.435 ns) and
1.300 to 1.581 ns at the fast corner (window 0.301 ns). On the routed and
repaired chip, from the flow's extraction with sign-off's scales
(``final.tcl``, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Arrival (ns)
     - Internal delay (ns)
     - Arrival with delay (ns)
   * - slow
     - 4,579 flops
     - 2.646 to 3.765, mean 2.914
     - -
     - -
   * - slow
     - 7 SRAM A_CLK pins
     - 1.986 to 2.147
     - 0.849
     - 2.835 to 2.996
   * - slow
     - u_qe/clk_core
     - 1.759
     - 1.079
     - 2.838
   * - slow
     - out_clk pad input
     - 2.533
     - -
     - 2.533
   * - fast
     - 4,579 flops
     - 1.161 to 1.845, mean 1.307
     - -
     - -
   * - fast
     - 7 SRAM A_CLK pins
     - 0.827 to 0.889
     - 0.341
     - 1.168 to 1.230
   * - fast
     - u_qe/clk_core
     - 0.755
     - 0.474
     - 1.229
   * - fast
     - out_clk pad input
     - 1.042
     - -
     - 1.042

The routed window is 1.232 ns at the slow corner and 0.802 ns at the fast
corner, against the target of 0.6 ns, and the latest flop is at 3.765 ns
against 3.5 ns. The tree is built on placement estimates, and a few of its
nets were routed round the SRAM rows: after global routing two buffers of
the register tree, clkbuf_4_3_0 and clkbuf_leaf_177, read 1.10 and 0.84 ns.
The hold buffers and egress delay cells come to 723 cells, 11,806 um2, or
1.97% of the standard-cell area.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Before (variant final)
     - After (variant base)
   * - setup/func/slow
     - -1.567 ns, 40 endpoints
     - -2.017 ns, 43 endpoints
   * - hold/func, typical and fast
     - -0.039 ns, -0.158 ns
     - pass
   * - output_hold/func/fast
     - -0.061 ns, 3 endpoints
     - pass
   * - removal/scan/slow
     - -2.242 ns, 495 endpoints
     - pass
   * - hold/scan, slow / typical / fast
     - -1.805 / -1.330 / -1.064 ns
     - -0.194 / -0.241 / -0.302 ns
   * - electrical slew, slow
     - 5,350 pins
     - 146 pins
   * - electrical capacitance, slow
     - 150 pins
     - 54 pins
   * - electrical fanout
     - 14 pins
     - pass
   * - clocks slew, typical
     - 562 ps, 194 pins
     - 469 ps, 5 pins
   * - port_skew/scan/slow
     - 1.121 ns
     - 1.211 ns (limit 1.2)
   * - parasitics
     - scan_en
     - clock_trunk_net_0 to _2
   * - antenna
     - pass
     - 1 net
   * - routing/opens, lvs/opens
     - scan_en
     - clock_trunk_net_0 to _2
   * - routing/top_layer
     - 80 nets on TopMetal2
     - pass
   * - routing/rules
     - pass
     - 6 Min_Area and 2 Short markers on the trunk (M3.d and M4.d in the deck)
   * - drc density (AFil.g, GFil.g, M1Fil.h)
     - AFil.g, 6 M1Fil.h windows
     - pass
   * - drc M2Fil.h to M5Fil.h
     - 9 windows
     - 8 windows
   * - drc M1Fil.a2
     - pass
     - 6,465 markers
