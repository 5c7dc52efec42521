Goral-QM specification
======================

Goral-QM is the queue manager and shared cell buffer of an ATM edge
aggregation switch, built as a complete IHP SG13G2 chip in a 100-lead QFP.
Cells arrive on a 32-bit ingress bus, are stored as 448-bit lines in a buffer
of 1,024 lines held in seven SRAMs, and leave on a 32-bit egress bus toward
the fabric. A queue engine keeps 1,024 circuits linked under 256 paths and
four service classes in three further SRAMs, admits or discards each cell
against its pools, and schedules the egress. The core clock is 103.68 MHz
(9.645 ns).

What is seen at the pads and registers is specified in the interface document
(*Goral-QM interface*). The port contract of the queue engine partition is in
*Queue engine partition interface*. This document gives the implementation
that meets them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
   * - goral_chip
     - goral_chip
     - Pad ring and corners, clock and reset logic, ingress, the cell buffer
       of seven line slices, buffer control, egress, control ring, and one
       instance ``u_qe`` of goral_qe.
   * - goral_qe
     - goral_qe
     - Command arbiter, context pipeline, accounting, scheduler, engine
       registers and counters, and the three context SRAMs.

goral_qe is hardened on its own and placed in the chip as a block. Both sides
of its boundary are registered, so the budgets of the two levels are
independent.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - pad clk_core
     - 9.645 ns, 40.0 ns in scan
     - core, egress, goral_qe
   * - in_clk
     - pad in_clk
     - 15.150 ns (66 MHz, the interface's highest ingress rate; 51.84 MHz in
       operation), asynchronous
     - ingress capture and FIFO write side
   * - ring_clk
     - pad ring_clk
     - 80.0 ns, asynchronous
     - ring shift register
   * - out_clk
     - clk_core divided by 2, forwarded on pad out_clk
     - 19.290 ns
     - egress bus

Two modes are signed off. ``func`` is the functional mode. ``scan`` is scan
shift at 25 MHz on the clk_core pad with test_mode and scan_en at 1, in which
the in_clk and ring_clk flops are clocked from clk_core through test clock
muxes. Setup is signed off at slow_1p08V_125C with maximum RC and hold at
fast_1p32V_m40C with minimum RC, both at every corner, with 5% OCV early and
late. Uncertainty is 0.30 ns for setup and 0.05 ns for hold.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Cell time
     - 28 core cycles
     - A cell is 14 words. At 51.84 MHz the ingress takes 14 words in
       270.1 ns, and 270.1 ns / 9.645 ns = 28. The rate is 3.70 million cells
       per second each way.
   * - Engine slots per cell time
     - 7
     - One command starts every 4 cycles, 28 / 4 = 7. A cell time needs one
       enqueue and one dequeue, which leaves 5 slots for ring commands and
       clean-up dequeues.
   * - Buffer
     - 1,024 lines of 448 bits
     - 14 words of 32 bits make 448 bits, held as seven 64-bit slices, one
       1024x64 SRAM each.
   * - Line entries per direction
     - LINE_ENTRIES, 3 to 6
     - The egress needs one entry on the bus and one waiting to send at full
       rate, and keeps the last free entry for a class 0 cell, so at least 3.
       The value is set from the first synthesis to bring the chip nearest
       30,000 cells: the flow's synthesis gives 27,155, 28,996, 32,745 and
       34,952 cells for both levels at 3, 4, 5 and 6 entries (ABC's buffers
       left out, as the floorplan removes them), so LINE_ENTRIES is 4. The
       counts are in the record of the first placed trial of goral_chip.
   * - Counter widths
     - 11 bits for n, G, C, S and depths
     - A class or circuit can hold all 1,024 lines, so 0 to 1,024 needs 11
       bits.
   * - SRAM read margin
     - about 2 ns
     - Read data is valid 7.35 ns after the SRAM clock at the slow corner.
       The clock tree clocks each SRAM earlier than the flops by its internal
       clock delay, and the read data register sits at the macro pins.

Latency budget
--------------

The limit is 24 core cycles from the in_clk edge that samples word 13 of a
class 0 cell to the clk_core edge that launches its word 0, for an empty
class 0. The budget below is counted register by register at the worst phase
between the clocks, with the egress bus idle.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Cycles
   * - Word 13 written into the FIFO from the pad, Gray pointer through two
       synchronizer stages
     - chip
     - up to 3
   * - FIFO read register
     - chip
     - 1
   * - Word bus register and line write (words 12 and 13 go straight to the
       DIN of CB6)
     - chip
     - 1
   * - enq_written through the boundary registers
     - chip, goral_qe
     - 2
   * - Wait for an engine slot
     - goral_qe
     - up to 3
   * - Enqueue start to commit and class head record
     - goral_qe
     - 4
   * - Dequeue start to deq_addr out of goral_qe
     - goral_qe
     - 1
   * - deq_addr to the macros
     - chip
     - 1
   * - SRAM read into the egress slice
     - chip
     - 2
   * - Slice word select, egress combine register, out register on the
       out_clk phase
     - chip
     - up to 4
   * - Total
     -
     - up to 22

The ingress announces a cell one slot before its last word, and the engine
then starts no ring command, so a ring command never adds a slot. The line
write precedes the enqueue, so a dequeue never reads a line before it is
written. A cell that arrives just after a purge of the circuit recorded as the
class head finds no record, and its dequeue reads the path and circuit
contexts first.

Under load a class 0 cell also waits for the cell on the bus, up to 28 cycles
more, because a cell is sent as 14 consecutive words and never cut. The
limit is therefore met only while the egress bus is idle, and missed while
the egress sends other classes. No pipelining can recover those cycles
within the bus format.

.. include:: plan_ring.rst

.. include:: plan_chip.rst

.. include:: plan_engine.rst

Floorplan
---------

The core is square, and its side is set by 52% utilization, defined as the
standard-cell area of both levels plus all ten SRAMs over the chip's core
area. The ten SRAMs take 2.284 mm2 (eight 784.48 x 336.46 um, seven in the
line slices and one for the circuit context, one 784.48 x 118.78 um and one
236.8 x 336.46 um). The pad ring alone needs a die
of 2.56 mm. With the 70 um bond pads, the 70 um seal-ring offset and the
180 um pads, the die is the core plus about 0.71 mm.

Core coordinates in um, with the origin at the south-west corner of the
core:

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Ingress capture, FIFO, assembly, clock root, resets
     - south-west corner, x 0-260, y 0-900, and a west spine x 0-260
       carrying the word bus north
   * - CB0 (MX), CB1 (MX), channel 1, CB2 (R0), CB3 (R0)
     - columns at x 260-1044 and 1084-1868; CB0 and CB1 at y 0-336,
       channel 1 at y 336-566, CB2 and CB3 at y 566-902
   * - CB4 (MX), CB5 (MX), channel 2, CB6 (R0)
     - CB4 and CB5 at y 922-1258, channel 2 at y 1258-1488, CB6 in the west
       column at y 1488-1824
   * - goral_qe
     - about 1,100 x 800 in the north-east, x 1084-2184, y 1508-2308
   * - Egress
     - east band x 1868-2390 below y 1508 and x 2184-2390 above it, and a
       strip along the north edge from x 400 for out_data[15:0]
   * - Control ring
     - north-west, x 0-1084 above CB6

Each pair of macros faces its channel with its pin edge, and the channel
holds that pair's line slices and read data registers. Word buses enter the
channels from the west spine and leave to the east band. At 6 entries channel
1 needs about 280 um and channel 2 about 210 um, and the rows above move up to
suit.

The clock enters at the south-west corner and runs on a trunk with a
non-default rule north along the west band and east along channel 2 to the
centre of the core. The tree builder clusters the flops and clock gates into
leaves; each band that the macros leave free (the west band, channels 1 and
2, the east band below goral_qe, the band east of goral_qe and the pocket
north of SRAM slice 6 and west of goral_qe) then drives its leaves from a
tree of its own, with drivers of at most eight loads, fed by a line from the
nearest trunk node that runs along the band. No clock wire crosses a macro
row from one band to the next. Register leaves and clock-gate leaves have
separate trees in each band, and each band's root and each clock gate is
delayed to the latest branch less 0.15 ns. SRAMs, the goral_qe clock pin
(early by the partition's own insertion delay, as a flat session of both
levels measures it) and the out_clk divider are tapped earlier than the
flops by their offsets.

The insertion limit of 3.5 ns at the slow corner is shared among the
segments of the path from the clk_core pad to a flop as below. The tree is
built to 3.2 ns and a window of 0.45 ns, which leaves 0.3 ns and 0.15 ns for
routed parasitics and the fill. A flop behind a clock gate takes the gate,
its driver and the gated branch in the last segment, and a free flop takes
the balance buffers there instead. The measured figures are the routed
trial's slow-corner path (variant s4, the flow's extraction) and the repair
pass's fast-corner path at sign-off (variant eco2).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget, slow (ns)
     - Budget, fast (ns)
     - Measured, slow (ns)
     - Measured, fast (ns)
   * - Pad, to the pad's core pin
     - 0.45
     - 0.20
     - 0.43
     - 0.17
   * - Trunk to the core centre, with the root buffer
     - 0.95
     - 0.42
     - 0.91
     - 0.41
   * - Tree from the root to a leaf buffer
     - 0.80
     - 0.40
     - 0.79
     - 0.38
   * - Clock gate, gated branch or balance buffers, to the flop
     - 1.00
     - 0.50
     - 1.04 (mean flop 3.17 on the global route)
     - 0.61
   * - Total
     - 3.20
     - 1.52
     - 3.17 mean, 3.63 latest
     - 1.57

The measured figures above come from the tree built before the clock
regions. On the clock-region run (runs/goral_chip_clock_regions.rst) the
sign-off extraction gives flops and SRAMs (with their internal delay)
between 2.757 and 3.338 ns at the slow corner, a window of 0.581 ns, and
1.173 to 1.504 ns at the fast corner. The SRAM clock pins
are tapped from the trunk and delayed to the flops' mean less the SRAM's
internal clock delay (0.849 ns slow, 0.341 ns fast), goral_qe's clock pin to
the mean less the partition's own insertion, and the out_clk pad input to the
mean.

The power grid uses Metal1 rails, Metal5 straps and both top metals, with a
core ring fed from the VDD and VSS pads in the middle of each side. goral_qe
has its supply pins on TopMetal1 and is joined from TopMetal2. Signals stay on
Metal1 to Metal5. The static IR drop limit of 3% per rail is shared as 2.0%
for goral_chip and 1.0% for goral_qe.

.. list-table::
   :header-rows: 1

   * - Shapes
     - Direction
     - Width (um)
     - Pitch (um)
     - Joined to
   * - Metal1 rails
     - horizontal
     - 0.44
     - 3.78 (every row)
     - TopMetal1
   * - Metal5 straps over the cells
     - horizontal
     - 1.4
     - 75.6 (a VSS and VDD pair every 20 rows)
     - TopMetal1
   * - Metal5 straps over the SRAMs
     - horizontal
     - 1.8
     - 24.0
     - Metal4 SRAM pins and TopMetal1
   * - TopMetal1 straps
     - vertical
     - 4.0
     - 75.6 in goral_chip, 50.4 in goral_qe
     - Metal1, Metal5 and TopMetal2
   * - TopMetal2 straps (goral_chip)
     - horizontal
     - 4.0
     - 75.6
     - TopMetal1 and the core ring
   * - Core ring (goral_chip)
     - TopMetal1 vertical, TopMetal2 horizontal
     - 10.0, the VDD and VSS bands 5.0 um apart (the kit's TM2.bR)
     - one band per net, 4.0 um from the core
     - the straps and the supply pads

Metal5 runs the same way as the rails, so a strap cannot be joined to the
rail beneath it. Each strap is centred in its row, 0.97 um clear of both
rails, and is joined to TopMetal1 only. The rails reach TopMetal1 through via
stacks at every crossing, and these stacks pass clear of the straps. The
straps leave most of Metal5 to the signals. A 1.4 um strap between two tracks
(0.42 um pitch, 0.2 um wires, 0.24 um spacing to wide metal) takes 4 of the 9
tracks in its row, so a pair every 20 rows takes 8 of 180 tracks, 4.4% of
Metal5 over the cells. In goral_chip the channel between the SRAM columns
also has a 2.0 um VDD strap on TopMetal1 at x 1063.9, next to the VSS strap
of the regular pitch.

The Metal5 straps barely change the static drop, because they meet the rails
only where TopMetal1 does and add little to the top metals above them. The
table gives the worst drop from analyze_power_grid at the slow corner with
default activity, on the databases of flow variant pdn5, with the straps and
again with them removed. Average drops moved by 0.02 mV or less. The chip
figures see goral_qe through its abstract view only. Both levels stay well
inside their shares.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Net
     - Without Metal5 straps (mV)
     - With Metal5 straps (mV)
   * - goral_qe, placed
     - VDD
     - 1.50
     - 1.50 (0.12%)
   * - goral_qe, placed
     - VSS
     - 1.19
     - 1.19 (0.10%)
   * - goral_qe, global route
     - VDD
     - 5.12
     - 5.12 (0.43%)
   * - goral_qe, global route
     - VSS
     - 1.60
     - 1.60 (0.13%)
   * - goral_chip, placed
     - VDD
     - 7.25
     - 7.24 (0.60%)
   * - goral_chip, placed
     - VSS
     - 5.80
     - 5.80 (0.48%)
