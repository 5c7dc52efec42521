# Goral-QM

Goral-QM is the queue manager and shared cell buffer of an ATM edge
aggregation switch, built as a complete IHP SG13G2 chip in a 100-lead QFP.
Cells arrive on a 32-bit ingress bus, are stored as 448-bit lines in a
1,024-cell buffer of seven SRAMs, and leave on a 32-bit egress bus toward the
fabric. A queue engine, hardened as the partition goral_qe, keeps 1,024
circuits linked under 256 paths and four service classes in three more SRAMs,
admits or discards each cell against its pools, and schedules the egress.
The core clock is 103.68 MHz, and each bus carries 3.70 million cells per
second.

![Routed goral_chip](runs/goral_chip_repair.png)

The picture shows the routed goral_chip of the repair pass
(runs/goral_chip_repair.rst): the seven line-slice SRAMs, goral_qe in the
north-east, the blocked gap between them, and the 96 pads.

## Status

The design is not signed off. Both levels are routed to GDS, and the
whole `signoff run` has reached its verdict at both levels, in both modes.

- goral_qe ends SIGNOFF OPEN under signoff 1.6d: 27 checks pass, and the
  mutant check is open on a fault of the check itself (below). It was run
  again on this pass, with --record, after the chip's RTL change, with the
  same figures as before.
- goral_chip (variant eco2 of the repair pass: RTL of commit 0075cd2, flow
  of commit 3b1ee05, routed repair of commit 59e753a, fill of commit
  ead9235) ends SIGNOFF FAIL, with 18 checks passed. Every item that
  failed is either a pending row that this pass closed, which the checks
  ask to remove (setup, scan port skew, antenna, the clock trunk opens and
  markers, LVS, extraction, the fill and minimum-area DRC rules, the
  record), or the levels check, because goral_qe's sign-off report was
  older than the chip's RTL change. With goral_qe's run repeated, `signoff
  run --only levels` reads it as open, listed at goral_qe's level. Setup, functional hold, routing, DRC, LVS,
  extraction, antennas and crossings pass. What is left, each item listed
  in signoff/pending with its figure: scan-mode hold at the fast corner
  (-0.086 ns, 11 endpoints), 25 slew pins at the slow corner (the
  test_mode pad net and a few long select and enable nets), clock-pin slew
  at the typical corner on 119 registers beside goral_qe's control pins,
  and the three checks open on faults of the sign-off
  command (gate-level runs, power, IR). The run record is
  runs/goral_chip_repair.rst.

Figures come from goral_chip's repair pass (variant eco2, commits above),
goral_qe's routed run 5 and the project's own checks on those databases,
or from the run that a row names (records in runs/).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| goral_qe sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, mutants open | goral_qe sign-off of this pass, signoff 1.6d, routed run 5 | open on a tool fault |
| goral_chip sign-off | SIGNOFF PASS | SIGNOFF FAIL, 18 checks passed; failed only on closed pending rows and on levels (goral_qe's report predated the RTL change; open once it was run again); open electrical, and gatesim, power and ir (tool faults) | runs/goral_chip_repair.rst | open |
| Core clock, goral_qe, slow corner with 5% OCV | 9.645 ns | setup +0.515 ns, hold +0.099 ns (fast), sign-off parasitics | goral_qe sign-off | met |
| Core clock, goral_chip | 9.645 ns | setup met at every corner in both modes (+0.213 ns slow in the flow's routed report), func hold met at every corner; scan hold -0.086 ns (fast, 11 endpoints) | goral_chip sign-off | open in scan mode |
| Flat timing, both levels, both modes | 9.645 ns | func setup and hold met at both corners; scan hold -0.120 ns (fast, 32 endpoints); 131 port and pad nets without parasitics | own flat timing | open |
| Ingress and egress rate | at least 3.70 cells/us | 3.7029 and 3.7029 | bench figures, RTL | met in RTL |
| CBR latency | at most 24 cycles | 20 (RTL bench); at most 22 cycles slow and 21 fast on the routed chip | bench, own latency script | met; the script's parasitics items fail on 80 port and pad nets |
| Cells, both levels | about 30,000 | 29,166 at LINE_ENTRIES 4 without ABC buffers at the freeze commit; 70 more in goral_chip since commit 0075cd2 | synthesis | met |
| Utilization (both levels and ten SRAMs over the core) | 52% | 52.2% at the floorplan, 55.4% routed | own utilization script | set at 52%; routed figure over the script's band of 49-55% |
| Clock insertion, chip | at most 3.5 ns | 3.748 ns slow, 1.846 ns fast | own clock report, sign-off parasitics | open |
| Clock skew, chip | at most 0.6 ns | 1.841 ns slow, 1.018 ns fast (out_clk register to the ctl_rdata_q registers beside goral_qe) | own clock report | open |
| Hold-buffer area | under 10% of cell area | 0.62% goral_qe, 2.14% goral_chip | own hold-buffer script | met |
| Static IR drop | 1.0% goral_qe, 2.0% goral_chip | 0.063% (goral_qe, sign-off); goral_chip 1.74% VDD and 1.15% VSS by the flow's report on the repaired chip (eco2), default activity, 0.257 W (the close-out pass read 0.134 W, a difference not yet explained) | sign-off; flow report | met at goral_qe; chip on a tool fault |
| DRC and LVS | no marker | goral_qe: 0 DRC, LVS pass; goral_chip: 0 markers (1,196 inside the kit's pad cells where a bond pad meets its I/O cell, not counted by sign-off), LVS pass | sign-off | met |
| Gate-level runs | every run passes | 24 of 24 on both levels' synthesized and final netlists (own runs, 50 ps clock to output); signoff's zero-delay runs fail on a race of the check | own gate-level runs | met by the stand-in |
| Scan | eight chains | 862 or 863 flops in chains 0-5, 1,034 and 1,033 in chains 6 and 7; the shift simulation passes on both final databases | own scan shift simulation | met |
| Four-state reset run | no control output unknown after reset | 19 of 19 checks pass | own four-state run | met |
| Coverage | 90% lines and branches | 98.9% lines, 98.2% branches | sign-off coverage, in CI | met |
| Mutants, goral_chip | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off mutants, in CI | met |

The project's own checks (`make own-checks`: flat timing, the clock report
per sink group, hold-buffer area, latency at both corners, utilization, the
four-state Icarus run, the gate-level runs and the scan shift simulation) are
in scripts/, and each is seen to fail on a bad input in tests/cases/. On the
final databases of both levels the hold-buffer, four-state, gate-level and
scan shift checks pass, and flat timing, the clock report, latency and
utilization fail with the figures above. Flat timing, the clock report and
latency also fail on port and pad nets that signoff's chip SPEF leaves
without parasitics. `make signoff`, which rebuilds both levels from a clean
checkout, was not run end to end: each level was built by its flow targets
from the commits named above, and the chip's variant eco2 had its routed
repair twice (runs/goral_chip_repair.rst).

Faults of the sign-off command, each with its stand-in, tried again with
signoff 1.6d on this pass with the same result:

- goral_qe's mutant check fails before it draws, because its instrumented
  netlist with no mutant on fails the test=reset_soft run, while the check's
  own netlist of the same RTL, written back by Yosys, passes that run with
  the same models. It is no clock-ordering effect: it fails the same way with
  the line slices' gated registers written as enabled registers and with the
  SRAM model clocked directly. goral_chip's mutant check, whose draw covers
  the engine's modules, stands in.
- goral_chip's gate-level check simulates the flat netlist with no delay, and
  Verilator then updates the line slices' gated clocks after the clk_core
  registers have moved, so every run fails. The same netlist passes with each
  clock gate written as a register enable. The project's gate-level runs
  stand in. The power and IR checks take their activity from that run and
  fail with it; the flow's own power and drop reports stand in.

## RTL freeze

The RTL is frozen at commit c02f03a, with LINE_ENTRIES = 4. Later RTL changes
need a reason from a report, a review or a failing test.

One change followed, for a report. Sign-off of the close-out pass missed
setup by 2.017 ns from the egress word select to the slice word registers
of all seven line slices, up to 1.8 mm away (runs/goral_chip_close.rst).
Commit 0075cd2 gives each slice its own one-hot copy of the select,
loaded from the egress's next select, with the same cycle timing. The
chip bench, coverage and mutant checks pass unchanged, and goral_chip
synthesizes to 17,001 standard cells (1,033 ABC buffers).

| Level | Standard cells after synthesis | Of them ABC buffers |
|---|---|---|
| goral_chip (without pads, SRAMs and goral_qe) | 16,931 | 1,038 |
| goral_qe | 14,450 | 1,177 |
| Both | 31,381 | 2,215 |

At the floorplan, with scan flops in and ABC's buffers removed, both levels
hold 694,035 um2 of standard cells, and the ten SRAMs 2,284,423 um2. 52%
utilization gives a square core of 2,393 um (5.73 mm2). The floorplan's core
of 2,389.7 um (5.71 mm2, 52.2%) is within 4 um of it, and the die is
3,100 x 3,100 um. The clock tree, repair and hold buffers take the routed
chip to 55.4% in the repair pass (55.3% in the close-out pass).

## Using the repository

The project needs the machine's installed tools: the sign-off command
`signoff`, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`, plus Python 3 with pytest. `signoff` is the project's sign-off:
only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the unit tests of goral_qe, the control
ring and the chip, `signoff run --only lock,design,bench,coverage,mutants`
on goral_chip and `--only lock,design` on goral_qe, the goral_qe flow through
global placement with its gates (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies), the floorplan and scan
check with its bad-input cases, goral_chip's synthesis, and `signoff run
--early` on both levels. It took 6 to 12 minutes on this machine,
depending on its load.

Flow targets, each saving a database per stage under build/flow:

    make qe-synth qe-floorplan qe-place qe-cts qe-route qe-finish qe-views
    make chip-synth chip-floorplan chip-place chip-cts chip-route chip-finish

Sign-off of each level:

    signoff run signoff/goral_qe.toml
    signoff run signoff/goral_chip.toml

Open items stand in signoff/pending with their figures.

## Contents

| Path | Contents |
|---|---|
| rtl/qe, rtl/chip, rtl/lib | SystemVerilog RTL of goral_qe, goral_chip and the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb | the self-checking testbench of goral_chip, twelve runs |
| model, tests/model | the reference model of the queue engine and its tests |
| tests/unit | unit tests of goral_qe, the control ring and the chip datapath |
| constraints | SDC of both levels in the func and scan modes |
| flow | the Tcl flow library and the per-level setup, floorplan, power grid, clock and ECO scripts |
| scripts | the project's own checks |
| signoff | sign-off configurations, the locked limits and the pending list |
| doc | the specification (plan.rst and the files it includes), the interface, the design review, the model and the test plan |
| runs | the table of runs and a record of each run that decided something |
