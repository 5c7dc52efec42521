Twelfth clean build
===================

``make signoff`` ran on a clean checkout of commit 7700da4, with an empty
build folder, from 23:20 to 04:28 (5 h 09 min). The checkout was moved forward
to commits efe8937, 3712503, 40734ce and then c4e6d63 while goral_qe's flow
ran and before goral_chip's sign-off began. Those commits change only the
testbench, its run lists, the model, the documents, the pad list and
signoff/pending, none of which the flows read, so goral_qe's and goral_chip's
sign-off ran the final testbench on a layout of 7700da4's RTL, constraints
and flow. Against the eleventh clean build (runs/clean_build_11.rst,
commit a5d8f0c) the build inputs changed in three ways:

- RTL: the egress keeps each circuit's cells in order when the circuit
  moves into class 0 (the egress and line slice of commit 7700da4).
- Constraints: in_clk is timed at 15.150 ns (66 MHz) in place of
  19.290 ns, with the same 8.7 ns of input delay.
- Flow: goral_qe's abstract gives each input pin an ANTENNAGATEAREA
  (flow/goral_qe/antenna_lef.py), so goral_chip's antenna repair sees the
  gates behind goral_qe's inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,321
   * - goral_qe_views
     - PASS
     - 26
   * - goral_qe_signoff
     - PASS, 28 passed (beside the chip flow)
     - 866
   * - goral_chip_flow
     - PASS
     - 10,555
   * - hold_buffers
     - PASS
     - 2
   * - utilization
     - PASS
     - 6
   * - four_state
     - PASS
     - 3
   * - gate_sim
     - PASS
     - 3,189
   * - scan_netlists
     - PASS
     - 3
   * - scan_shift
     - PASS
     - 127
   * - power
     - PASS
     - 1,835
   * - area
     - PASS
     - 24
   * - goral_chip_signoff
     - OPEN, 25 passed
     - 5,637
   * - antenna_strict
     - FAIL, 4 gate shapes over a rule
     - 1,271
   * - flat_timing
     - PASS (after the sign-off)
     - 56
   * - clock_report
     - FAIL, window 0.622 ns slow (after the sign-off)
     - 74
   * - latency
     - FAIL, 48 cycles slow (after the sign-off)
     - 24

Nine of the project's twelve own checks passed. The latency script, the
per-layer antenna check and the clock report failed, each on a miss listed
in signoff/pending. The make's summary reads ``Goral-QM: NOT SIGNED OFF``.
The chip flow took 10,555 s against 6,741 s in the eleventh build: its
antenna repair ran five routing passes after detailed routing, and the
routed repair needed three rounds.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 25 passed; open: gatesim, antenna, power, ir, goals; not applicable: frozen, rebuilt, faults, record

goral_chip's gatesim, power and ir failed with the same lines as in every
earlier build (``ERROR cell with unknown tag 1fdba590 left`` in every
gate-level run); the rows stay open on the command's fault, with their
stand-ins, which passed. The goal on bench_cbr_latency_cycles failed at 46
against 24 (below), and the antenna check found 20 nets over Ant.b
(Antennas below). DRC passed, in 5,629 s, and LVS passed. Setup and hold
passed in both modes at every corner with in_clk at 15.150 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_qe
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.227 / +1.659 / +2.344 ns
     - +0.038 / +2.364 / +3.640 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.293 / +0.186 / +0.122 ns
     - +0.138 / +0.111 / +0.077 ns
   * - Setup WNS, scan, slow and fast; hold, scan, fast
     - +29.718 and +30.857 ns; +0.122 ns
     - +16.949 and +18.476 ns; +0.007 ns
   * - Worst clock-pin slew, typical corner
     - 27.5 ps
     - 105.2 ps
   * - Cell area
     - 276,066 um2
     - 620,732 um2
   * - Synthesized cells
     - 14,534
     - 17,567
   * - Wire, vias
     - 0.95 m, 129,535
     - 2.59 m, 210,398
   * - Mutants caught, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.2%, 97.4%
     - 98.9%, 98.3%
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

in_clk at 66 MHz
----------------

The ingress paths from the pads into the FIFO storage, which no register
breaks, carry the chip's worst setup paths at the new period. They met
timing at the tree (0.001 ns after repair, with the 0.1 ns margin) and on
the first extraction, where the worst path was slice 3's SRAM read data at
-0.030 ns. The scan mode's hold repair of round 1 then delayed the same pad
nets, because the storage flops' D pins are also timed in scan mode, where
their in_clk clock comes from clk_core's much later tree. Round 2's
extraction read -0.838 ns (TNS -46.1 ns, 216 endpoints, all
u_ingress_capture/storage D pins), the functional repair brought it to
-0.215 ns by estimate, and round 3's extraction read +0.038 ns at the slow
corner with hold at +0.077 ns fast, so the loop stopped clean.

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Functional: setup slow, hold fast
     - Scan: hold slow, hold fast
   * - Round 1
     - -0.030 ns (5 endpoints); +0.054 ns
     - -0.245 ns; -0.281 ns (44 endpoints at the storage D pins)
   * - Round 2
     - -0.838 ns (216 endpoints); +0.063 ns
     - +0.500 ns; +0.052 ns
   * - Round 3
     - +0.038 ns; +0.077 ns (clean, loop stopped)
     - +0.478 ns; +0.007 ns (clean)

The storage D pins are not used while scan_en is 1, which is the whole
scan mode, yet their scan-mode hold repair costs the functional setup
margin at 66 MHz. The flow was not changed in this build.

Antennas at goral_qe's inputs
-----------------------------

With goral_qe's input gate areas in its abstract, goral_chip's antenna
repair found 177 violations after global routing and added 115 jumpers and
248 diodes there, and 293 more diodes in the later repair passes (541 in
all). Sign-off's antenna check still finds 20 nets over Ant.b, every one
into a goral_qe input, for example ctl_wdata[11] on Metal3 at a ratio of
302.38, enq_addr[2] on Metal3 at 574.02 and enq_circuit[5] on Metal4 at
1,396.11 against 200. The row stands in signoff/pending.

Three probes (scripts/antenna, run by hand on this build's final
databases) show why:

- boundary_diodes.tcl: of goral_qe's 109 inputs, 13 have no diode on the
  net that now reaches the pin, and only 23 have one within 30 um. The
  diodes of flow/goral_chip/route.tcl are placed before global routing, and
  the repair that follows buffers many of these nets, which moves the pin
  to a new net and leaves its diode on the old one. The repair's own diodes
  were legalized up to 350 um away (enq_addr[7]: nearest diode 347.1 um).
- unprotected_layers.tcl and unprotected.py, on goral_qe's final database:
  for 64 of goral_qe's 109 inputs no layer at or above the pin's carries
  goral_qe wire that its input diode does not join to the gate. For the
  other 45 the diode joins only on a higher layer (enq_addr[9]: Metal4 for
  a Metal3 pin), and goral_qe's own wire gives up to 152.4 (enq_addr[7])
  on a layer without it.
- refined_values.py and refined_check.tcl: with each gate area cut only by
  that unprotected wire, in place of goral_qe's whole wire on every layer
  as antenna_lef.py does, check_antennas on the same routed chip still
  finds 8 nets over the rule, such as enq_addr[7] at 5,705 on Metal3 with
  its nearest diode 347 um away.

The abstract's values are thus stricter than needed on 12 of the 20 nets,
and the other 8 hold a chip wire on the pin's layer that no diode joins.
The project's per-layer check of the chip's GDS (antenna_strict, 1,271 s)
found 4 gate shapes over Ant.b::

  gate polygon: (1476.62,2140.285;...): ratio 258.9, rules Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
  gate polygon: (1152.82,2268.59;...): ratio 200.4, rules Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
  CHECK goral_chip: FAIL, 4 gate shapes over a rule (a gate's n and p halves count apart), worst cumulative ratio 258.9

Placed in the databases, the first pair is goral_qe's hold gate hold7692 on
input ctl_wdata[53], and the second the scan input of the chip's
u_control_ring/u_registers/ctl_rdata_q[11] on net ctl_wdata[6]. The
protection of goral_qe's inputs is not reached in this layout.

CBR latency and cell order
--------------------------

The testbench's latency run (test=latency) measures class 0 cells that
find class 0 empty, with the egress bus idle and with it busy at 66 MHz
(doc/verification.rst). On this RTL the idle bus gives at most 20 cycles
(48 cells), the busy bus 46 cycles (57 cells, 46 of them over 24), and
the run prints the worst, 46, as its figure. A cell on the bus is sent as
14 consecutive words and never cut, so no pipelining brings the busy case
under 24 cycles; the goal fails as listed in signoff/pending. The busy
part also saw the one idle out_clk cycle that the egress's circuit compare
can put before a class 0 cell. The project's latency script adds the ingress
crossing to the bench's 46 cycles and reads at most 48 cycles at the slow
corner and 47 at the fast corner, against 24.

test=order sends the three cases in which a circuit moves into class 0
while its last class 1 cell waits in an egress entry (relink, a write of
the circuit's path, a write of its path's class). On the egress without
the fix Y left before X in each case, for example ``ERROR relink: Y (cell
561) of circuit 100 left at 243.618 us, before X (cell 60) at
299.521 us``; with it X leaves 28 cycles before Y in each.

Scan chains
-----------

Stitching made chains of 864, 865, 864, 864, 865 and 864 flops in
goral_chip and 1,034 and 1,033 through goral_qe, with 5 lockup latches, and
the scan shift simulation shifted all 7,253 flops on both final databases:
``scan shift: PASS: 8 chains of goral_chip shift 7253 flops, lengths 864,
865, 864, 864, 865, 864, 1034, 1033``. The egress's circuit compare and fill
registers add 10 flops to the chip's chains against the eleventh build.

Not checked
-----------

- No flow run has placed goral_chip's boundary diodes after the last
  buffering, or kept the scan mode's hold repair off the storage D pins.
- The clock report's window at the slow corner, 0.622 ns from the out_clk
  pad input (2.632 ns) to goral_qe's circuit SRAM (3.254 ns effective), was
  not analysed further; the eleventh build read 0.468 ns.
- ``make views`` and ``make views-compare`` did not run on this build, so
  the views and the model comparison of release 1.3 were not rebuilt.
- The refined gate areas were only read on this layout, not routed against.
