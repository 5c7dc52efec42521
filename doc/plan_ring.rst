Clocks and resets
-----------------

clock_reset selects the clocks of the two pad clock domains, makes one reset
for each domain and keeps the cold_start flag. Every clock and reset cell
sits behind a wrapper, so the netlist shows the structure that the crossing
check expects.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Contents
     - Use
   * - clock_mux
     - ``sg13g2_mux2_2``
     - Test clock selection and the reset bypass in scan mode
   * - clock_gate
     - ``sg13g2_slgcp_1``
     - Clock gate of each line entry
   * - sync_bit
     - Two flops, sync_stage1 and sync_stage2, with asynchronous reset
     - Every single-bit crossing
   * - reset_sync
     - Two flops, sync_stage1 and sync_stage2, cleared by the raw reset,
       then a clock_mux for the bypass
     - One for each domain reset

Clock selection
~~~~~~~~~~~~~~~

In functional mode in_clk and ring_clk come from their pads. With test_mode
at 1 a clock_mux selects clk_core for both, so every flop shifts on clk_core
in scan. test_mode is static, so the muxes never switch while the clocks run.
You leave scan mode with a chip reset, as the interface states under Scan
mode.

Domain resets
~~~~~~~~~~~~~

Every reset is asserted asynchronously by its cause and released by a
reset_sync on the second rising edge of its own clock after the cause ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Causes
     - Resets
   * - rst_sys_n
     - clk_core
     - rst_n
     - The core side of control_ring (chip registers, counters, soft reset
       timers) and cold_start
   * - rst_ring_n
     - ring_clk
     - rst_n
     - The ring side of control_ring
   * - rst_core_n
     - clk_core
     - rst_n, core soft reset
     - The core domain and goral_qe
   * - rst_fifo_n
     - clk_core
     - rst_n, core soft reset, ingress soft reset
     - The read side of the ingress FIFO and the framer
   * - rst_in_n
     - in_clk
     - rst_n, core soft reset, ingress soft reset
     - The ingress capture and the FIFO write side

ingress_ready is rst_in_n seen on clk_core through a sync_bit that rst_fifo_n
clears, so it is 1 only when both sides of the ingress FIFO are out of reset.

In scan mode each reset_sync output is bypassed to the rst_n pad, and the soft
reset causes are blocked before they reach the reset_sync inputs. The soft
reset timers are scan flops, so without the block a shift could reset half
of the chip.

cold_start is set by rst_sys_n and cleared in the first cycle of a core soft
reset. It is therefore stable from before rst_core_n rises until the engine
sweep ends, as goral_qe requires.

Each reset alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Minimum length
     - Asserted
     - Kept
   * - rst_n alone
     - 200 ns
     - Every reset
     - Nothing
   * - Core soft reset alone (CONTROL bit 0)
     - 32 clk_core cycles, timed inside
     - rst_core_n, rst_fifo_n, rst_in_n
     - rst_sys_n, rst_ring_n, so the ring, chip registers, counters and the
       command in progress are kept
   * - Ingress soft reset alone (CONTROL bit 1)
     - 32 clk_core cycles, timed inside
     - rst_fifo_n, rst_in_n
     - Everything else
   * - Both soft resets (CONTROL bits 1:0 = 3)
     - 32 clk_core cycles
     - As for the core soft reset, since it already covers the ingress
     - As for the core soft reset
   * - rst_n during a soft reset
     - 200 ns
     - Every reset. The soft reset timers are cleared, so the soft reset
       ends with rst_n.
     - Nothing

rst_core_n stays low for 34 clk_core cycles in a core soft reset, the
32-cycle pulse and two cycles of release. rst_in_n is released two in_clk
edges after the pulse, and ingress_ready rises two clk_core edges after that.

The 200 ns minimum of rst_n is set by asynchronous assertion. Every flop with
a reset is cleared as soon as rst_n reaches its reset pin through the pad,
a reset_sync and the reset tree, which takes a few nanoseconds. No flop needs
a clock edge while rst_n is low, so the minimum holds even when in_clk or
ring_clk are stopped. The two sides of the ring crossing are both reset by
rst_n alone, and their toggles reset to 0 together. A side that is released
first therefore sees no request or acknowledge from the other. After rst_n
rises, clk_core, in_clk and ring_clk must each give two rising edges before
their domain leaves reset.

A soft reset of 32 clk_core cycles covers more than 15 in_clk cycles. It is
asserted asynchronously in the in_clk domain too, so no in_clk edge is needed
to clear it. The soft reset causes come from flops, and their release is
synchronized again by each reset_sync, so a cause that rises and falls
within one cycle can never reach a domain.

Register ring node
------------------

The node is an 89-bit store-and-forward shift register on ring_clk. ring_in
enters bit 0, and ring_out is bit 88, so a frame leaves the node 89 ring_clk
cycles after it entered. When the start bit of a frame reaches bit 88, the
whole frame is in the register. In that cycle, while the start bit goes out
on ring_out, the node writes the rest of the frame back with hop decreased by
1 and, when it acts on the frame, with its status and data. Only the
interface's rules, under Register ring, decide the status.

A tail counter is loaded with 88 when a start bit is taken and counts down
while the rest of the frame leaves. A 1 at bit 88 is a start bit only when the
counter is 0, so data bits are never taken as a start, and frames may follow
each other with no idle bit between them.

The node decides a few points that the interface leaves open, as follows.

- An address in space 1 that no register uses is in the map. A read returns
  0, and a write is ignored and returns 0. A write to ID, STATUS or a counter
  is ignored in the same way.
- A frame answered with status 2, or with status 3, keeps its data field.
- A frame with a status already set by an earlier node is handled like any
  other frame. The node writes its own status when it acts.
- The ring domain leaves reset on the second ring_clk rising edge after rst_n
  rises. The first frame bit can be sampled on the third edge. ring_in must be
  0 at that edge, because a 1 is taken as a start bit.

Commands on clk_core
~~~~~~~~~~~~~~~~~~~~

A read or write that the node starts is carried to clk_core and executed
there. The chip registers are read and written directly. An engine command
(space 0) is sent to goral_qe as one ctl_valid pulse with ctl_write, ctl_addr
and ctl_wdata, and its result is the ctl_rdata of the matching ctl_rvalid.

.. list-table:: Engine request rules
   :header-rows: 1

   * - Rule
     - Reason
   * - ctl_valid is sent only while engine_ready and the registered ctl_ready
       are 1
     - The engine takes no request in reset or in its sweep
   * - ctl_valid is not sent in a cycle after ingress_announce was 1
     - A ring command must never delay an enqueue
   * - One request is outstanding at a time, until ctl_rvalid
     - goral_qe answers in order but holds no queue
   * - A request outstanding when a core soft reset starts is finished with
       result 2 for a write, or status 3 on the fetch for a read
     - The reset discards the request inside goral_qe, so no ctl_rvalid will
       come

Note that a core soft reset is itself a ring command, and the node starts no
command while one is in progress. The last rule therefore cannot be reached
from the ring of a single node, and the unit testbench does not reach it. It
is kept so that the node never waits for a response that a reset has
discarded. A command that arrives while the engine is in reset or sweeping is
not stopped. It waits, and fetch answers busy until it is done.

ctl_valid, ctl_write, ctl_addr and ctl_wdata leave from flops of
control_ring, and ctl_ready, ctl_rvalid, ctl_rdata and qe_alarm are
registered on entry. goral_qe registers its side again, as the partition
interface requires.

The soft reset timers are 5-bit counters on rst_sys_n. A CONTROL write with
bit 0 or bit 1 set loads the counter of that reset with 31 and raises its
level, core_soft_reset or ingress_soft_reset, which falls when the counter
has run out. Each level is high for exactly 32 clk_core cycles. A CONTROL read
returns the two levels.

The six event counters are 32 bits wide. The event pulses are registered once
on entry, because they come from units across the core. The ALARM flags take
the same registered pulses. An event in the same cycle as a write-1-to-clear
sets its flag. alarm_state is 1 when a bit is set in both ALARM and
ALARM_ENABLE, and is registered on clk_core.

Crossing between ring_clk and clk_core
--------------------------------------

A command crosses as a held request. The ring side loads command_write,
command_address and command_data and flips request_toggle on the same edge.
The toggle reaches clk_core through the sync_bit u_request_sync. When its
output differs from the last toggle seen, the core side loads the held command
into ctl_write, ctl_addr and ctl_wdata and executes it. The result returns in
the same way. The core side loads result_data and result_error and flips
acknowledge_toggle, and the ring side takes them when the output of
u_acknowledge_sync changes. The node is busy from the request flip until the
acknowledge is taken, so neither side changes its held data while a toggle
crosses.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Structure
   * - request_toggle
     - ring_clk, clk_core
     - synchroniser
     - u_frame request flop into u_registers.u_request_sync
   * - command_write, command_address, command_data
     - ring_clk, clk_core
     - qualified
     - Held, loaded into ctl_write, ctl_addr, ctl_wdata with an enable from
       u_request_sync
   * - acknowledge_toggle
     - clk_core, ring_clk
     - synchroniser
     - u_registers flop into u_frame.u_acknowledge_sync
   * - result_data, result_error
     - clk_core, ring_clk
     - qualified
     - Held, loaded into fetch_data, fetch_error with an enable from
       u_acknowledge_sync
   * - alarm_state
     - clk_core, ring_clk
     - synchroniser
     - u_frame.u_alarm_sync, then the alarm flop that drives the pad
   * - rst_in_n
     - in_clk, clk_core
     - synchroniser
     - u_clock_reset.u_ingress_ready_sync
   * - rst_n and the soft reset levels
     - asynchronous, each domain
     - reset
     - One reset_sync for each domain reset

Data leaves its flop on the same edge as the toggle and is taken one cycle
after the second synchronizer stage changes, so it has at least two cycles
of the receiving clock to settle. A maximum delay of one clk_core period
(9.645 ns) on these paths is therefore safe. Every first stage is named
sync_stage1 and feeds only its sync_stage2. A scan chain must not end on a
sync_stage1 flop.

.. list-table:: Time for one command, including both crossings
   :header-rows: 1

   * - Step
     - Cycles
   * - Request through u_request_sync and capture
     - up to 3 clk_core
   * - Chip register access and result
     - 2 clk_core
   * - Engine request and response, once the engine is ready, through both
       register stages of each level
     - about 15 clk_core
   * - Acknowledge through u_acknowledge_sync and capture
     - up to 4 ring_clk

A chip register command is therefore done within about 5 ring_clk cycles,
and an engine command within about 7, well inside the 89 ring_clk cycles
before the next frame can act on the node.

Unit test
---------

Run ``tests/unit/ring/run.sh`` from the checkout. It lints control_ring and
clock_reset with Verilator (every warning enabled), maps both with Yosys, and
runs a Verilator testbench of clock_reset and control_ring with a small
stand-in for goral_qe. The stand-in registers its inputs, sweeps for 1,024
cycles after each reset, answers one request at a time, and refuses writes to
link words. The run prints each step and ends with ``[ring] PASS`` or
``[ring] FAIL``.

The testbench checks the following:

- the 89-cycle delay of every frame, and a quiet line between frames and in
  reset,
- read, write and fetch of chip and engine registers, fetch before any
  command, pass frames with hop other than 0, op 0 at hop 0, and addresses
  outside the map,
- busy answers to back-to-back frames while an engine command is held by
  ingress_announce, and that no request reaches the engine meanwhile,
- all six counters after event pulses, ALARM set and clear, ALARM_ENABLE and
  the alarm pad, with the engine alarm in bit 4,
- a core soft reset, an ingress soft reset and both together, with the
  32-cycle pulses, the reset outputs, ingress_ready and cold_start,
- a 200 ns rst_n at 80 offsets, 6.1 ns apart, around the start of a
  command, each followed by a frame in the first ring_clk cycle after reset
  (the run prints how many resets landed in the request crossing, in the
  execution and in the acknowledge crossing, and fails if one of them got
  none),
- the reset bypass and clock selection in test mode.

The testbench does not model metastability, scan shift or the stopped engine
command described above.
