Ingress
-------

The ingress takes words from the pads on in_clk, moves them into the core
domain through an 8-word FIFO, frames cells, and broadcasts their words to the
line slices. Each unit runs in one clock domain.

.. list-table:: Ingress units
   :header-rows: 1

   * - Unit
     - Clock
     - Reset
     - Contents
   * - ingress_capture
     - in_clk
     - rst_in_n
     - FIFO storage, write pointer, read-pointer synchronizers, the
       synchronizer that shows the core side out of reset
   * - ingress_fifo
     - clk_core
     - rst_fifo_n
     - Read pointer, write-pointer synchronizers, FIFO read register
   * - ingress_assembly
     - clk_core
     - rst_fifo_n, and rst_core_n for the registers of free_addr,
       free_valid and enq_ready
     - Framer, line entry allocation, word bus register, enqueue interface
       to u_qe, event pulses to control_ring

FIFO
~~~~

The storage holds 8 words of 34 bits (in_data, in_soc and in_parity) and is
written straight from the pads on the in_clk edge, with no capture register
in front. Word 13 is therefore in the FIFO at the edge that samples it. Both
pointers are 4-bit Gray counts, and each crosses to the other side through
four sync_bit instances. The read side reads one word a cycle into the FIFO
read register whenever the synchronized write pointer differs from its read
pointer. Because clk_core is faster than in_clk at its 66 MHz maximum, the
FIFO never holds more than a few words. A word that finds it full would be
dropped.

rst_in_n and rst_fifo_n have the same three causes (rst_n, a core soft reset
and an ingress soft reset), so both halves of the FIFO and the framer are
always reset together. Each side releases on its own clock. The write side
takes words only after fifo_ready, a clk_core flop released with rst_fifo_n,
has reached it through a sync_bit, and only from the first in_soc after that.
The read side reads only while ingress_ready from clock_reset shows the in_clk
side out of reset. No word is accepted while either side is in reset, and the
first word in the FIFO after a reset always carries in_soc.

.. list-table:: Ingress crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - write_gray
     - in_clk
     - clk_core
     - Synchronizer, u_ingress_fifo.g_write_sync[*].u_sync
   * - read_gray
     - clk_core
     - in_clk
     - Synchronizer, u_ingress_capture.g_read_sync[*].u_sync
   * - fifo_ready
     - clk_core
     - in_clk
     - Synchronizer, u_ingress_capture.u_sync_ready
   * - FIFO storage
     - in_clk
     - clk_core
     - Qualified. The FIFO read register loads only when the synchronized
       write pointer shows the word written.

Framing
~~~~~~~

The framer looks at the word in the FIFO read register.

.. list-table:: Framer states
   :header-rows: 1

   * - State
     - Entered
     - Word without in_soc
     - Word with in_soc
   * - HUNT
     - reset
     - Dropped, not counted
     - Starts a cell
   * - CELL
     - in_soc
     - Next word of the cell. Word 13 ends it and moves to IDLE.
     - Short cell, counted in LENGTH_ERRORS, and a new cell starts
   * - IDLE
     - word 13
     - Counted in LENGTH_ERRORS, moves to TRAIL
     - Starts a cell
   * - TRAIL
     - a word after word 13
     - Dropped
     - Starts a cell

Every cell that starts with in_soc is counted once, by the first check in
this table that it fails:

.. list-table:: Ingress checks in order
   :header-rows: 1

   * - Order
     - Check
     - Decided at
     - Counter
   * - 1
     - A free line entry
     - word 0
     - NO_ENTRY_DROPS
   * - 2
     - 14 words before the next in_soc
     - the next in_soc
     - LENGTH_ERRORS
   * - 3
     - Good parity on every word
     - word 13
     - PARITY_ERRORS
   * - 4
     - The cell was announced and a buffer line is free
     - word 13
     - NO_BUFFER_DROPS
   * - 5
     - None failed
     - enq_written
     - CELLS_IN

Each counter event is a one-cycle pulse to control_ring in the cycle after the
deciding word leaves the FIFO read register. The CELLS_IN pulse comes with
enq_written.

Line entries and word bus
~~~~~~~~~~~~~~~~~~~~~~~~~

At word 0 the framer takes the lowest free ingress entry, and it frees the
entry when the line is written or the cell is discarded. Every word of the
cell is then put on the word bus register: bus_data, bus_index (0 to 13),
bus_entry and bus_valid. Slice k loads words 2k and 2k+1 into its part of
entry bus_entry, so no 448-bit bus leaves the ingress corner.

Note that a line is written no more than two cycles after its word 13, so
never more than two ingress entries are busy. The other LINE_ENTRIES - 2
ingress entries are never used, and NO_ENTRY_DROPS stays at 0 in operation.

Enqueue
~~~~~~~

The cell is announced when its word 10 is in the FIFO read register with an
entry, good parity so far and enq_ready at 1. enq_valid then rises, with
enq_circuit taken from word 0. enq_written follows at least four cycles after
enq_valid rises, so u_qe has seen the announcement for a whole slot before
the enqueue reaches it. Even when the FIFO delivers words 10 to 13 on
consecutive cycles this wait costs no cycle, and at full rate the lead is
about six cycles.

A cell whose words stop after its announcement would hold back every engine
command from the ring. The announcement is therefore withdrawn when no word
has arrived for 16 cycles, and made again by the next word of the cell. Such
a cell can then wait up to four more cycles for its offer.

Word 13 decides the line write. The buffer line at free_addr can be used when
the registered free_valid and enq_ready are 1, no line is in flight, and
enq_written has not been sent in the last four cycles. The wait is needed
because u_qe may show the old line on free_valid for three cycles after
enq_written. When the checks pass, ingress_assembly requests the line write
from buffer_control in the same cycle, and sends enq_written with enq_addr for
one cycle from the edge at which the macros write, or later if the
announcement is younger than four cycles. enq_valid falls in the next
cycle. When an announced cell is lost, enq_valid falls without
enq_written.

ingress_announce to control_ring is enq_valid itself, and engine_ready is the
registered enq_ready.

Line slices
-----------

The seven line_slice instances g_slice[k].u_slice each hold macro CB k
(sram_1024x64 u_sram) and the 64-bit slices of every line entry. Slice k holds
words 2k (bits 31:0) and 2k+1 (bits 63:32) of each line. LINE_ENTRIES is a
parameter of goral_chip, passed to every unit, and must be 3 to 6. The RTL
does not check the range, because it holds no system tasks.

.. list-table:: Registers of a slice
   :header-rows: 1

   * - Register
     - Size
     - Clock
     - Loaded
   * - Ingress entry words
     - LINE_ENTRIES x 2 x 32
     - A clock_gate for each word
     - From bus_data when bus_entry and bus_index select the word
   * - Egress entries
     - LINE_ENTRIES x 64
     - A clock_gate for each entry
     - From the macro read data in the cycle after a read. These are the
       read data registers and are placed at the macro pins.
   * - slice_word
     - 32
     - clk_core
     - Every cycle, with the word that the egress selects in this slice, or 0

The write data is the ingress entry that write_entry selects. In slice 6 the
upper word comes from bus_data while write_from_bus is 1, because word 13 is
still in the word bus register when the line is written. The clock gates take
scan_en as their test enable, so every entry shifts in scan. The macro write
mask is all ones.

Buffer control
--------------

One set of registers in buffer_control (sram_enable, sram_write,
sram_address, write_entry, write_from_bus) drives all seven macros, so the
whole line is read or written in one cycle at one address. The first register
after the deq_addr port of u_qe is sram_address itself.

.. list-table:: Macro accesses
   :header-rows: 1

   * - Access
     - Requested by
     - Macro cycle
   * - Read at deq_addr
     - deq_valid on the u_qe port
     - Always the cycle after deq_valid is registered
   * - Write at free_addr
     - line_request, while word 13 is in the FIFO read register
     - The cycle after word 13 is on the word bus register, or one cycle
       later when a read has it

A read always has the macros in its fixed cycle, so the egress knows when
each read arrives. A write that meets a read waits one cycle and never more,
because u_qe starts at most one command every four cycles and deq_valid
pulses are at least four cycles apart. A waiting write takes word 13 from the
ingress entry of slice 6 instead of the bus. The wait adds a cycle to that
cell's latency. It happens only when a dequeue read falls in the same cycle,
which a cell that finds the egress idle never meets.

Egress
------

The egress keeps LINE_ENTRIES egress entries, asks u_qe for cells, orders
them, and sends one word every two cycles on the out_clk phase.

An entry is free, filling, loaded, then sending. A deq_valid registered at
cycle D+1 takes the lowest free entry at D+2, records deq_class with it, and
drives fill_entry to the clock gates of that entry in every slice. The entry
is loaded from the macros at D+3. deq_ready (an entry is free) and
deq_cbr_only (exactly one is free) are registered from the entry state, so
they show a deq_valid of port cycle t from cycle t+3.

Whenever no cell is being sent, the egress picks at the next edge on which
out_clk falls:

1. the oldest of the loaded class 0 entries and of the loaded class 1 to 3
   entries that are older than a class 0 entry of their own circuit, or if
   there is none,
2. the oldest loaded entry of any class.

Age is the order of dequeue, held as a matrix of older-than bits. An entry
that loads at that edge counts as loaded. A cell of class 0 therefore waits
only for the cell on the bus and for earlier cells of its own circuit, and
cells of classes 1 to 3 leave in dequeue order unless one of them holds back
a class 0 cell of its circuit. The entry is freed at the edge that selects
its word 13.

An entry's circuit is bits 9:0 of word 0, which slice 0 returns from its
egress line. The egress registers the compare of every pair of entries, so
the compare for a new entry is good two cycles after its fill. Until then a
new class 0 entry with an older class 1 to 3 entry waiting holds the pick,
for at most two cycles, so that no other cell is started ahead of it.

Each line slice decodes the egress's next select into a word_select
register of its own, which is set only for the words that the slice holds.
The slices lie up to 1.8 mm from the egress, so the long wires end at those
registers, and the select fan-out into each slice's word multiplexer stays
inside the slice.

.. list-table:: Egress word pipeline
   :header-rows: 1

   * - Stage
     - Registers
     - Unit
     - Loaded at the edge where
   * - Select
     - select_valid, select_entry, select_word in the egress, and
       word_select (one bit for each entry and word) in each line slice
     - egress, line_slice
     - out_clk falls
   * - Slice word
     - slice_word
     - line_slice
     - out_clk rises
   * - Combine
     - combine_data (OR of the seven slice words), combine_valid,
       combine_soc
     - egress
     - out_clk falls
   * - Out
     - out_data, out_soc, out_valid, out_parity
     - egress
     - out_clk rises

out_clk is a flop that toggles on every clk_core edge and goes to its pad
directly. The out registers load only at the edge on which out_clk rises, so
every egress output changes with out_clk and holds for two core cycles.
out_parity is the inverted XOR of the word. While no cell is sent, out_data
and out_soc are 0 and out_parity is 1. rst_core_n holds out_clk low and
out_valid at 0, and a cell that a core reset cuts off is not finished. The
CELLS_OUT pulse comes with word 13 in the out registers.

In test_mode, out_data[7:0] carry the ends of scan chains 0 to 7 instead. The
ends of chains 0 to 5 are 0 in the RTL and are joined by scan stitching.
Chains 6 and 7 end at u_qe.scan_out[1:0] and start at in_data[6] and
in_data[7], which the pads pass to u_qe.scan_in[1:0]. The other chains start
at in_data[5:0] and are joined by stitching as well.

Pads
----

goral_chip names every pad by side, position and signal
(u_pad_<side><position>_<signal>), so the floorplan script can place the pads
by query. Inputs use ``sg13g2_IOPadIn`` (pins pad and p2c), outputs
``sg13g2_IOPadOut30mA`` (pins pad and c2p). The 16 supply pads carry
``(* keep *)`` and have no connections in the RTL. The four corner cells have
no logic view, so the floorplan places them, with the I/O fillers and bond
pads. The flow joins every pad
supply pin by global connection. The board timing that the pads assume is in
the interface, under Board timing.

The table gives the bond order, counterclockwise seen from above from the
south-west corner. Positions count from the west end of the south and north
sides and from the south end of the east and west sides. The lead numbers of
the 100-lead package are not part of this table.

.. list-table:: Pads in bond order
   :header-rows: 1

   * - Bond
     - Side and position
     - Instance
     - Cell
     - Signal
   * - 1
     - south 1
     - ``u_pad_s01_clk_core``
     - ``sg13g2_IOPadIn``
     - clk_core
   * - 2
     - south 2
     - ``u_pad_s02_rst_n``
     - ``sg13g2_IOPadIn``
     - rst_n
   * - 3
     - south 3
     - ``u_pad_s03_test_mode``
     - ``sg13g2_IOPadIn``
     - test_mode
   * - 4
     - south 4
     - ``u_pad_s04_scan_en``
     - ``sg13g2_IOPadIn``
     - scan_en
   * - 5
     - south 5
     - ``u_pad_s05_in_data15``
     - ``sg13g2_IOPadIn``
     - in_data[15]
   * - 6
     - south 6
     - ``u_pad_s06_in_data14``
     - ``sg13g2_IOPadIn``
     - in_data[14]
   * - 7
     - south 7
     - ``u_pad_s07_in_data13``
     - ``sg13g2_IOPadIn``
     - in_data[13]
   * - 8
     - south 8
     - ``u_pad_s08_in_data12``
     - ``sg13g2_IOPadIn``
     - in_data[12]
   * - 9
     - south 9
     - ``u_pad_s09_in_data11``
     - ``sg13g2_IOPadIn``
     - in_data[11]
   * - 10
     - south 10
     - ``u_pad_s10_in_data10``
     - ``sg13g2_IOPadIn``
     - in_data[10]
   * - 11
     - south 11
     - ``u_pad_s11_iovdd``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
   * - 12
     - south 12
     - ``u_pad_s12_vdd``
     - ``sg13g2_IOPadVdd``
     - VDD
   * - 13
     - south 13
     - ``u_pad_s13_vss``
     - ``sg13g2_IOPadVss``
     - VSS
   * - 14
     - south 14
     - ``u_pad_s14_iovss``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
   * - 15
     - south 15
     - ``u_pad_s15_in_data9``
     - ``sg13g2_IOPadIn``
     - in_data[9]
   * - 16
     - south 16
     - ``u_pad_s16_in_data8``
     - ``sg13g2_IOPadIn``
     - in_data[8]
   * - 17
     - south 17
     - ``u_pad_s17_in_data7``
     - ``sg13g2_IOPadIn``
     - in_data[7]
   * - 18
     - south 18
     - ``u_pad_s18_in_data6``
     - ``sg13g2_IOPadIn``
     - in_data[6]
   * - 19
     - south 19
     - ``u_pad_s19_in_data5``
     - ``sg13g2_IOPadIn``
     - in_data[5]
   * - 20
     - south 20
     - ``u_pad_s20_in_data4``
     - ``sg13g2_IOPadIn``
     - in_data[4]
   * - 21
     - south 21
     - ``u_pad_s21_in_data3``
     - ``sg13g2_IOPadIn``
     - in_data[3]
   * - 22
     - south 22
     - ``u_pad_s22_in_data2``
     - ``sg13g2_IOPadIn``
     - in_data[2]
   * - 23
     - south 23
     - ``u_pad_s23_in_data1``
     - ``sg13g2_IOPadIn``
     - in_data[1]
   * - 24
     - south 24
     - ``u_pad_s24_in_data0``
     - ``sg13g2_IOPadIn``
     - in_data[0]
   * - 25
     - east 1
     - ``u_pad_e01_out_data31``
     - ``sg13g2_IOPadOut30mA``
     - out_data[31]
   * - 26
     - east 2
     - ``u_pad_e02_out_data30``
     - ``sg13g2_IOPadOut30mA``
     - out_data[30]
   * - 27
     - east 3
     - ``u_pad_e03_out_data29``
     - ``sg13g2_IOPadOut30mA``
     - out_data[29]
   * - 28
     - east 4
     - ``u_pad_e04_out_data28``
     - ``sg13g2_IOPadOut30mA``
     - out_data[28]
   * - 29
     - east 5
     - ``u_pad_e05_out_data27``
     - ``sg13g2_IOPadOut30mA``
     - out_data[27]
   * - 30
     - east 6
     - ``u_pad_e06_out_data26``
     - ``sg13g2_IOPadOut30mA``
     - out_data[26]
   * - 31
     - east 7
     - ``u_pad_e07_out_soc``
     - ``sg13g2_IOPadOut30mA``
     - out_soc
   * - 32
     - east 8
     - ``u_pad_e08_out_valid``
     - ``sg13g2_IOPadOut30mA``
     - out_valid
   * - 33
     - east 9
     - ``u_pad_e09_out_parity``
     - ``sg13g2_IOPadOut30mA``
     - out_parity
   * - 34
     - east 10
     - ``u_pad_e10_out_clk``
     - ``sg13g2_IOPadOut30mA``
     - out_clk
   * - 35
     - east 11
     - ``u_pad_e11_iovdd``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
   * - 36
     - east 12
     - ``u_pad_e12_vdd``
     - ``sg13g2_IOPadVdd``
     - VDD
   * - 37
     - east 13
     - ``u_pad_e13_vss``
     - ``sg13g2_IOPadVss``
     - VSS
   * - 38
     - east 14
     - ``u_pad_e14_iovss``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
   * - 39
     - east 15
     - ``u_pad_e15_out_data25``
     - ``sg13g2_IOPadOut30mA``
     - out_data[25]
   * - 40
     - east 16
     - ``u_pad_e16_out_data24``
     - ``sg13g2_IOPadOut30mA``
     - out_data[24]
   * - 41
     - east 17
     - ``u_pad_e17_out_data23``
     - ``sg13g2_IOPadOut30mA``
     - out_data[23]
   * - 42
     - east 18
     - ``u_pad_e18_out_data22``
     - ``sg13g2_IOPadOut30mA``
     - out_data[22]
   * - 43
     - east 19
     - ``u_pad_e19_out_data21``
     - ``sg13g2_IOPadOut30mA``
     - out_data[21]
   * - 44
     - east 20
     - ``u_pad_e20_out_data20``
     - ``sg13g2_IOPadOut30mA``
     - out_data[20]
   * - 45
     - east 21
     - ``u_pad_e21_out_data19``
     - ``sg13g2_IOPadOut30mA``
     - out_data[19]
   * - 46
     - east 22
     - ``u_pad_e22_out_data18``
     - ``sg13g2_IOPadOut30mA``
     - out_data[18]
   * - 47
     - east 23
     - ``u_pad_e23_out_data17``
     - ``sg13g2_IOPadOut30mA``
     - out_data[17]
   * - 48
     - east 24
     - ``u_pad_e24_out_data16``
     - ``sg13g2_IOPadOut30mA``
     - out_data[16]
   * - 49
     - north 24
     - ``u_pad_n24_out_data0``
     - ``sg13g2_IOPadOut30mA``
     - out_data[0]
   * - 50
     - north 23
     - ``u_pad_n23_out_data1``
     - ``sg13g2_IOPadOut30mA``
     - out_data[1]
   * - 51
     - north 22
     - ``u_pad_n22_out_data2``
     - ``sg13g2_IOPadOut30mA``
     - out_data[2]
   * - 52
     - north 21
     - ``u_pad_n21_out_data3``
     - ``sg13g2_IOPadOut30mA``
     - out_data[3]
   * - 53
     - north 20
     - ``u_pad_n20_out_data4``
     - ``sg13g2_IOPadOut30mA``
     - out_data[4]
   * - 54
     - north 19
     - ``u_pad_n19_out_data5``
     - ``sg13g2_IOPadOut30mA``
     - out_data[5]
   * - 55
     - north 18
     - ``u_pad_n18_out_data6``
     - ``sg13g2_IOPadOut30mA``
     - out_data[6]
   * - 56
     - north 17
     - ``u_pad_n17_out_data7``
     - ``sg13g2_IOPadOut30mA``
     - out_data[7]
   * - 57
     - north 16
     - ``u_pad_n16_out_data8``
     - ``sg13g2_IOPadOut30mA``
     - out_data[8]
   * - 58
     - north 15
     - ``u_pad_n15_out_data9``
     - ``sg13g2_IOPadOut30mA``
     - out_data[9]
   * - 59
     - north 14
     - ``u_pad_n14_iovss``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
   * - 60
     - north 13
     - ``u_pad_n13_vss``
     - ``sg13g2_IOPadVss``
     - VSS
   * - 61
     - north 12
     - ``u_pad_n12_vdd``
     - ``sg13g2_IOPadVdd``
     - VDD
   * - 62
     - north 11
     - ``u_pad_n11_iovdd``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
   * - 63
     - north 10
     - ``u_pad_n10_out_data10``
     - ``sg13g2_IOPadOut30mA``
     - out_data[10]
   * - 64
     - north 9
     - ``u_pad_n09_out_data11``
     - ``sg13g2_IOPadOut30mA``
     - out_data[11]
   * - 65
     - north 8
     - ``u_pad_n08_out_data12``
     - ``sg13g2_IOPadOut30mA``
     - out_data[12]
   * - 66
     - north 7
     - ``u_pad_n07_out_data13``
     - ``sg13g2_IOPadOut30mA``
     - out_data[13]
   * - 67
     - north 6
     - ``u_pad_n06_out_data14``
     - ``sg13g2_IOPadOut30mA``
     - out_data[14]
   * - 68
     - north 5
     - ``u_pad_n05_out_data15``
     - ``sg13g2_IOPadOut30mA``
     - out_data[15]
   * - 69
     - north 4
     - ``u_pad_n04_alarm``
     - ``sg13g2_IOPadOut30mA``
     - alarm
   * - 70
     - north 3
     - ``u_pad_n03_ring_out``
     - ``sg13g2_IOPadOut30mA``
     - ring_out
   * - 71
     - north 2
     - ``u_pad_n02_ring_in``
     - ``sg13g2_IOPadIn``
     - ring_in
   * - 72
     - north 1
     - ``u_pad_n01_ring_clk``
     - ``sg13g2_IOPadIn``
     - ring_clk
   * - 73
     - west 24
     - ``u_pad_w24_in_data16``
     - ``sg13g2_IOPadIn``
     - in_data[16]
   * - 74
     - west 23
     - ``u_pad_w23_in_data17``
     - ``sg13g2_IOPadIn``
     - in_data[17]
   * - 75
     - west 22
     - ``u_pad_w22_in_data18``
     - ``sg13g2_IOPadIn``
     - in_data[18]
   * - 76
     - west 21
     - ``u_pad_w21_in_data19``
     - ``sg13g2_IOPadIn``
     - in_data[19]
   * - 77
     - west 20
     - ``u_pad_w20_in_data20``
     - ``sg13g2_IOPadIn``
     - in_data[20]
   * - 78
     - west 19
     - ``u_pad_w19_in_data21``
     - ``sg13g2_IOPadIn``
     - in_data[21]
   * - 79
     - west 18
     - ``u_pad_w18_in_data22``
     - ``sg13g2_IOPadIn``
     - in_data[22]
   * - 80
     - west 17
     - ``u_pad_w17_in_data23``
     - ``sg13g2_IOPadIn``
     - in_data[23]
   * - 81
     - west 16
     - ``u_pad_w16_in_data24``
     - ``sg13g2_IOPadIn``
     - in_data[24]
   * - 82
     - west 15
     - ``u_pad_w15_in_data25``
     - ``sg13g2_IOPadIn``
     - in_data[25]
   * - 83
     - west 14
     - ``u_pad_w14_iovss``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
   * - 84
     - west 13
     - ``u_pad_w13_vss``
     - ``sg13g2_IOPadVss``
     - VSS
   * - 85
     - west 12
     - ``u_pad_w12_vdd``
     - ``sg13g2_IOPadVdd``
     - VDD
   * - 86
     - west 11
     - ``u_pad_w11_iovdd``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
   * - 87
     - west 10
     - ``u_pad_w10_in_data26``
     - ``sg13g2_IOPadIn``
     - in_data[26]
   * - 88
     - west 9
     - ``u_pad_w09_in_data27``
     - ``sg13g2_IOPadIn``
     - in_data[27]
   * - 89
     - west 8
     - ``u_pad_w08_in_data28``
     - ``sg13g2_IOPadIn``
     - in_data[28]
   * - 90
     - west 7
     - ``u_pad_w07_in_data29``
     - ``sg13g2_IOPadIn``
     - in_data[29]
   * - 91
     - west 6
     - ``u_pad_w06_in_data30``
     - ``sg13g2_IOPadIn``
     - in_data[30]
   * - 92
     - west 5
     - ``u_pad_w05_in_data31``
     - ``sg13g2_IOPadIn``
     - in_data[31]
   * - 93
     - west 4
     - ``u_pad_w04_in_parity``
     - ``sg13g2_IOPadIn``
     - in_parity
   * - 94
     - west 3
     - ``u_pad_w03_in_valid``
     - ``sg13g2_IOPadIn``
     - in_valid
   * - 95
     - west 2
     - ``u_pad_w02_in_soc``
     - ``sg13g2_IOPadIn``
     - in_soc
   * - 96
     - west 1
     - ``u_pad_w01_in_clk``
     - ``sg13g2_IOPadIn``
     - in_clk

Chip latency budget
-------------------

The chip has 13 of the 22 budgeted cycles, and goral_qe has 9 from
enq_written on its port to deq_valid on its port. Cycles count at clk_core
edges from the in_clk edge that samples word 13, for the worst phase between
the clocks and a class 0 cell that finds class 0 empty and the egress idle.
With a cell on the egress bus, the cell waits up to 28 cycles more.

.. list-table:: Latency register by register
   :header-rows: 1

   * - Cycles
     - Edge
     - Register loaded
     - Unit
   * - 0
     - in_clk
     - FIFO storage and write pointer, from the pads
     - ingress_capture
   * - up to 3
     - 3
     - Write pointer through sync_stage1 and sync_stage2, three cycles when
       the first stage resolves late
     - ingress_fifo
   * - 1
     - 4
     - FIFO read register
     - ingress_fifo
   * - 1
     - 5
     - Word bus register, and the macro control registers for the line write
     - ingress_assembly, buffer_control
   * - 1
     - 6
     - Line written in all seven macros, enq_written register
     - line_slice, ingress_assembly
   * - up to 9
     - 15
     - goral_qe, from its enq_written input register to its deq_valid
       output register
     - u_qe
   * - 1
     - 16
     - sram_address for the read
     - buffer_control
   * - 2
     - 18
     - Macro read at 17, egress entry at the macro pins at 18
     - line_slice
   * - up to 4
     - 22
     - Select at 18 or 19 (the next edge where out_clk falls), slice word,
       combine register, out registers where out_clk rises
     - egress, line_slice

The first egress word of the cell is thus launched at most 22 cycles after
word 13 is sampled, against the limit of 24 in the interface under Latency.

Trial synthesis
---------------

The figures below come from tests/unit/chip/count_cells.sh, which runs Yosys
read_slang, synth -flatten, dfflibmap and abc on the typical library with
goral_qe and the SRAMs as black boxes. They hold no clock tree, buffering,
scan flops or hold buffers, so the placed design will be larger. Kit cells
exclude the pads and corners.

.. list-table:: goral_chip without goral_qe
   :header-rows: 1

   * - LINE_ENTRIES
     - Cells after synth -flatten
     - Kit cells
     - Flip-flops
     - Clock gates
     - Area (um2)
   * - 3
     - 10,108
     - 9,706
     - 4,211
     - 63
     - 271,525
   * - 4
     - 10,671
     - 9,510
     - 5,119
     - 84
     - 324,310
   * - 5
     - 13,987
     - 11,735
     - 6,035
     - 105
     - 384,997
   * - 6
     - 15,903
     - 13,849
     - 6,947
     - 126
     - 444,112

At 3 entries the entry multiplexers do not map onto four-input cells, which
is why the kit cell count is higher than at 4.
