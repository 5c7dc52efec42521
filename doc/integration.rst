Integration notes
=================

goral_chip is a complete die of 3,100 x 3,100 um with a ring of 96 pads, ten
SRAMs and the hardened queue engine goral_qe, placed as the block ``u_qe``.
It goes into a 100-lead QFP. This note is for you if you design the board,
write the test program or bring the chip up. It lists the views that the
design hands off, the board timing, power, the reset and ring sequences and
the scan test. The last sections say what goral_chip takes from goral_qe and
which items are still open. The behaviour at the pads is specified in
*Goral-QM interface*, and the partition's port contract in *Queue engine
partition interface*.

Every figure in these notes comes from the sixteenth clean build: ``make
signoff`` on a clean checkout of commit b9b0446
(runs/clean_build_16.rst), then ``make views`` and ``make views-compare``
on its databases.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into build/views/goral_chip and build/views/goral_qe. It takes the variants
from ``CHIP_VARIANT`` and ``QE_VARIANT``, as the other flow targets do:

.. code-block:: sh

   make views CHIP_VARIANT=base QE_VARIANT=base

Parasitics are copied from each level's last sign-off run (build/signoff/
goral_chip and build/signoff/goral_qe, or ``CHIP_SIGNOFF_OUT`` and
``QE_SIGNOFF_OUT``). The target stops when that run was made on another
database or is older than it, so a view never mixes two layouts. Every
session logs to build/views_dev/logs. The whole target took about 1.7
minutes.

.. list-table:: Files in build/views/LEVEL
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - goral_chip with its seal ring and fill, as streamed by ``make
       chip-gds``. goral_qe's block GDS with its three SRAMs.
   * - ``LEVEL.lef``
     - Abstract. goral_qe has its signal pins on Metal3 and Metal4, VDD and
       VSS on TopMetal1, and every occupied layer blocked. goral_chip's
       abstract is the die, with each signal port on its bond pad on Metal5
       and on TopMetal2, the metal under the pad opening, and the four
       supplies on the TopMetal2 bond pads of their 16 supply pads.
   * - ``LEVEL.def``
     - The placed and routed design.
   * - ``LEVEL.v``
     - Final netlist, without fillers, tap cells, corner and supply pads.
   * - ``LEVEL_pg.v``
     - The same netlist with supply connections (``write_verilog
       -include_pwr_gnd``), as LVS compares it.
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the functional mode at the corner.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics of the corner, from sign-off.
   * - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``
     - The constraints of each mode as sign-off reads them, written out
       with every procedure resolved.

The corners are the kit's slow (1.08 V, 125 C, pads at 3.0 V), typical
(1.2 V, 25 C, pads at 3.3 V) and fast (1.32 V, -40 C, pads at 3.6 V). The
kit characterises the SRAMs' fast corner at -55 C.

Reading the views
~~~~~~~~~~~~~~~~~

Load one corner per session. A session with several corners loaded gives
every model the slow corner's clock-to-output delays and so hides hold
misses. Each timing model was written in a session with its corner alone,
from constraints without a driving cell on any port, because
``write_timing_model`` would add a port's driver to every arc from it, the
clock insertion delay included. Add your own driver when you time against
a model.

The SPEF files declare ``|`` as divider, because the flat layouts have
instance names with a bare slash. A few clock tree names hold an escaped
slash (``u_slice\/g_egress``), which the SPEF reader drops. In an OpenROAD
session, rename those objects before you read the SPEF. When you read the
netlists instead, escape every bare slash of the SPEF and declare ``/`` as
divider. ``scripts/views/compare.py`` and ``corners.tcl`` beside it do both.

goral_chip's timing model is an interface model of the whole die at its
pads. Its arcs include the pad cells but no board driver, and its
constraints are those of the functional mode.

Model against netlist
~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` times goral_chip twice in each mode at the slow and
fast corners. The first session reads goral_qe's hand-off LEF and Liberty
with the chip's DEF and SPEF. The second reads both netlists with both
levels' SPEF. It prints the worst slack of the whole chip and of the paths
into and out of goral_qe, and the difference. It stops when u_qe has
fewer connected pins through the abstract than in the netlist. The eight
sessions take about 2 minutes, and the table is written to
build/views_dev/compare/summary.txt.

The whole chip's worst setup and hold slack were the same in both
sessions in every mode and corner: func setup +0.127 ns and hold
+0.186 ns at the slow corner, +3.669 ns and +0.081 ns at the fast corner.
The netlist session also times the paths inside goral_qe; their worst,
goral_qe's accounting path at +0.227 ns, has more slack than the chip's
worst. The model holds no internal path. At the boundary the model
differed from the netlist by the amounts below (model minus netlist, so a
positive figure is optimistic).

.. list-table:: Boundary slack, model minus netlist (ns)
   :header-rows: 1

   * - Mode, corner
     - Into goral_qe, setup
     - Into goral_qe, hold
     - Out of goral_qe, setup
     - Out of goral_qe, hold
   * - func, slow
     - +0.253
     - +0.053
     - -0.160
     - +0.123
   * - scan, slow
     - +0.253
     - +0.053
     - -0.145
     - +0.123
   * - func, fast
     - +0.115
     - +0.034
     - -0.075
     - +0.052
   * - scan, fast
     - +0.115
     - +0.034
     - -0.060
     - +0.052

In the netlist session the worst boundary slacks were 5.234 ns setup into
goral_qe (func, slow) and 0.234 ns hold out of it (func and scan, fast). The
model is up to 0.123 ns optimistic on hold out of goral_qe, so judge hold
at the boundary on the netlists. The cause of the difference was not
analyzed.

Pads and board timing
---------------------

Every lead of the package, its pad, signal, direction and pad cell, and the
board timing that the constraints assume, are listed in `Pads and board
timing <pads.rst>`_. That page is generated from the floorplan's pad
order, the chip's pad instances and its constraints, so it changes with
them. Check that it is up to date with:

.. code-block:: sh

   python3 scripts/views/pads.py --check

In short, clk_core runs at 103.68 MHz, in_clk at 51.84 MHz (timed up to
66 MHz) and ring_clk at 12.5 MHz, the last two asynchronous to clk_core.
out_clk is forwarded at half the core clock. The board must present the ingress bus within 8.7 ns of
the rising edge of in_clk, and sample the egress bus a whole out_clk period
after the rising edge that launched it, with outputs valid 9.6 ns after
that edge into 10 pF. The ring's pins get 32 ns on each side.

Power
-----

The chip has two supplies. VDD (1.2 V nominal) feeds the core, the SRAMs
and the core side of the pads, and IOVDD (3.3 V nominal) the pad drivers and
receivers. Each side of the ring has one pad each of IOVDD, VDD, VSS and
IOVSS at positions 11 to 14. Bond all 16 and decouple each pair at its
leads.

The figures below are at the slow corner, with the activity of the
testbench's sustained workload on the final netlists. The typical and fast
corners and the IOVDD supply were not analyzed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - goral_chip (with goral_qe)
     - goral_qe
   * - VDD power, workload
     - 97.54 mW
     - 15.37 mW
   * - Static drop on VDD, of 1.08 V
     - 0.835% (limit 2.0%)
     - 0.415% (limit 1.0%)
   * - Static drop on VSS, of 1.08 V
     - 0.599% (limit 2.0%)
     - 0.159% (limit 1.0%)

Reset
-----

rst_n is asynchronous and active low. Hold it low for at least 200 ns. Each
clock domain leaves reset in step with its own clock, so clk_core and
ring_clk must run when rst_n rises. in_clk may be stopped across the reset.
Then bring the chip up in this order:

1. Raise rst_n with test_mode and scan_en at 0.
2. Send no cell before the sixth rising edge of in_clk. Words at the first
   four edges are dropped, and when rst_n rises within the setup time of an
   in_clk edge the count starts one edge later.
3. Wait for the engine's sweep of 1,024 core cycles (9.9 us at
   103.68 MHz). Cells that arrive during the sweep are counted in
   NO_BUFFER_DROPS and discarded. Read STATUS (0x1002) until bit 0 is 1.
4. Configure the engine and the circuits over the ring. After a chip reset
   every depth limit is 0, so every cell is discarded until you do.
5. Set ALARM_ENABLE (0x1004), then start traffic.

Two soft resets are started from CONTROL (0x1001). Bit 0 resets the core
domain for 32 cycles and keeps every circuit's depth limit and path. Bit 1
resets the ingress only. Both are made inside the chip and need no action
at the pads. The full rules are in *Goral-QM interface*, section Resets.

Ring programming
----------------

The register ring is a daisy chain of nodes on ring_in and ring_out, clocked
by ring_clk. You drive ring_in and read ring_out, both changing on the rising
edge and sampled on the next one. The line is 0 between frames. A frame is
89 bits, sent from bit 88 down.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value to send
   * - 88
     - start
     - 1
   * - 87:84
     - hop
     - The position of the target node in the chain, 0 for the first
   * - 83:82
     - op
     - 1 read, 2 write, 3 fetch
   * - 81:80
     - status
     - 0
   * - 79:64
     - address
     - Register address
   * - 63:0
     - data
     - Write data, or 0

Every node delays a frame by 89 ring_clk cycles (7.12 us at 12.5 MHz) and
decrements its hop. The node that receives hop 0 acts and writes its
status (1 accepted, 2 busy, 3 error). A read or write only starts the
command, and a fetch frame sent after it returns the result in its data
field. A write returns 0 when done and 1 when the engine refused it. Fetch
answers busy while the engine is in reset or sweeping.

For example, to read the ID register of the first node, send read
(start 1, hop 0, op 1, address 0x1000), wait for the frame to come back
with status 1, then send fetch (op 3, address 0x1000). Its data is
0x474F524C in bits 63:32 and LINE_ENTRIES in bits 7:0.

To set circuit i on path p with depth limit d, write MASK (0x001) with bits
49:31 set, then write (p << 42) | (d << 31) to 0x400 + i. To put path p in
class c, write MASK with bits 29:28 set, then write c << 28 to 0x800 + p.
The register map is in *Goral-QM interface*, section Registers.

Scan test
---------

Goral-QM is full scan with eight chains. Hold test_mode at 1 for the whole
test and rst_n at 1, because in scan mode rst_n resets every flop directly.
scan_en at 1 shifts. clk_core is the shift clock at 25 MHz, and in_clk and
ring_clk are unused. Leaving scan mode needs a chip reset.

.. list-table:: Chains in goral_chip and goral_qe
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Length
     - Lockup latches
   * - 0
     - in_data[0]
     - out_data[0]
     - 864
     - 0
   * - 1
     - in_data[1]
     - out_data[1]
     - 865
     - 0
   * - 2
     - in_data[2]
     - out_data[2]
     - 864
     - 1
   * - 3
     - in_data[3]
     - out_data[3]
     - 864
     - 1
   * - 4
     - in_data[4]
     - out_data[4]
     - 865
     - 1
   * - 5
     - in_data[5]
     - out_data[5]
     - 864
     - 2
   * - 6
     - in_data[6]
     - out_data[6]
     - 1,034
     - 0
   * - 7
     - in_data[7]
     - out_data[7]
     - 1,033
     - 0

The lengths are those that the scan shift simulation measured on the final
netlists; for chains 0 to 5 they equal the ``scan_chains`` property of the
chip's final database, which lists the lockup latches apart. The lockup
latches are transparent and add no cycle. A full load takes one 40 ns cycle for each flop of the longest chain.

Drive every tester input, the chain inputs included, within 8.0 ns after
the rising edge of clk_core, and hold it until the next rising edge. Strobe
the outputs in the last 8.0 ns before the next rising edge. Every output
drives a 10 pF tester load.

The constraints time the shift only. A capture cycle, with scan_en at 0 and
test_mode at 1, is timed by neither mode, so its timing has not been
checked. Run it at the shift period or slower. Chain construction and the stitching rules are in *Scan design*.

goral_qe in the chip
--------------------

The chip's own flow reads goral_qe through the views that ``make qe-views``
writes into build/flow/goral_qe/views: a LEF abstract and one Liberty model
for each of the slow, typical and fast corners. Write them from the routed
database (stage 6_final) for sign-off. Views from an earlier stage are
estimates. The RTL of goral_qe stays in the chip's design description and
is simulated as RTL in the chip testbench. Its three SRAMs need their macro
entries at both levels.

Boundary timing
~~~~~~~~~~~~~~~

Every port of goral_qe is registered on both sides of the boundary. The
partition keeps 40% of the period for a pin buffer and a short wire to its
register, and gives the chip 60%, because the chip's register may sit up to
2 mm away. The partition's constraints therefore put 5.787 ns of input and
output delay on its ports, counted from the mean clock arrival at its
registers.

Clock
~~~~~

The chip taps the goral_qe clock pin earlier than its own flops by the
partition's insertion delay, so that the engine's registers and the chip's
registers on both sides of the boundary are clocked within the skew window.
Read the partition's insertion delay from its clock report at each corner.

Power grid
~~~~~~~~~~

goral_qe has its VDD and VSS pins on TopMetal1. The chip joins them from its
TopMetal2 straps by a macro grid that only adds the connecting vias. The
static IR drop limit of 3% per rail is shared as 1.0% inside goral_qe and
2.0% in goral_chip, because the drops of the two levels add.

Placement
~~~~~~~~~

goral_qe sits in the north-east of the chip core at x 1084 to 2184 and
y 1508 to 2308 (core coordinates, in um). Its enqueue, free-list and control
pins face west and south-west toward the ingress and the ring, and its
dequeue pins face south and east toward the egress band.

Scan
~~~~

Chains 6 and 7 enter goral_qe on scan_in[1:0] and leave on scan_out[1:0].
goral_chip drives scan_in from in_data[7:6] and holds it at 0 outside test
mode.

Clock report
------------

The clock per sink group, at the slow and fast corners, is in the clock
report page (clock_report.rst), which ``scripts/signoff/clock_report.py``
wrote for this build. The insertion limit is 3.5 ns and the window limit
0.6 ns. Both are met: insertion 3.108 ns slow and 1.438 ns fast, and the
window 0.582 ns slow, from the out_clk pad input to goral_qe's circuit
SRAM, and 0.273 ns fast. The out_clk divider is tapped early and counts for insertion only; the out_clk
pad input stands in the window for it.

Open items
----------

These items of the sign-off pending list stand open for this build, whose
every other sign-off check passed at both levels. Where sign-off cannot judge an item, the figure is the one that stands in
for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Gate-level simulation
     - Sign-off's zero-delay run of the flat netlist fails on the gated
       clocks of the line slices. The project's gate-level runs with 50 ps
       clock-to-output delays pass, 24 of 24.
     - None.
   * - Power and IR drop
     - Sign-off's power and IR checks take their activity from that run and
       fail with it. The project's full-load script stands in: 97.54 mW
       at the slow corner for the chip with goral_qe's 15.37 mW, static
       drop 0.835% on VDD and 0.599% on VSS (goral_chip) and 0.415% and
       0.159% (goral_qe) of 1.08 V.
     - Use these figures for the supply design.
   * - CBR latency under load
     - 20 cycles with the egress bus idle, 46 with it busy (the testbench's
       latency run), against 24.
     - A class 0 cell waits for the cell on the egress bus. Budget up to 52
       cycles while the egress sends other classes.
