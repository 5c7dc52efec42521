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

![Routed goral_chip of the sixteenth clean build](runs/clean_build_16.png)

The picture shows goral_chip as routed in the sixteenth clean build
(runs/clean_build_16.rst): the seven line-slice SRAMs in three rows, goral_qe in
the north-east, and the 96 pads.

## Status

The design is not signed off. goral_qe signs off. goral_chip's sign-off is
OPEN: three rows wait on faults of the sign-off command, and one, the CBR
latency under load, is a miss of the design, all in signoff/pending. The
figures below come from the sixteenth clean build (`make signoff` on a
clean checkout of commit b9b0446, run from start to end, then `make views`
and `make views-compare` on its databases, runs/clean_build_16.rst),
unless a row names another run.

- goral_qe: SIGNOFF PASS, 28 passed.
- goral_chip: SIGNOFF OPEN, 26 passed; open gatesim, power and ir (faults
  of the command, each with its stand-in below) and goals. Setup and hold
  in both modes at every corner pass with in_clk timed at 66 MHz, as do
  the antenna check, clock-pin slew, the electrical limits, the power
  grid, DRC (0 markers, with the project's TM2.bR runset), LVS and levels.
- TopMetal2 beside wide lines (the kit's rule TM2.bR,
  goral_chip:drc:rule/TM2.bR) is met. The core ring's two 10 um TopMetal2
  bands run 5.0 um apart. The kit's
  deck, which sign-off's DRC runs, flags no pair of wide lines side by
  side in KLayout 0.30.8, so goral_chip's sign-off also runs the project's
  runset scripts/signoff/tm2_wide_space.drc (doc/signoff.rst, TopMetal2
  space beside wide lines). On this build it found no pair, nor did the
  script on the chip's GDS (4,671 TopMetal2 shapes, 254 wide). Whether
  the kit's deck, as sign-off runs it, misses its other recommended rules
  in the same way was not examined; of them, only Pad.fR concerns shapes
  that this chip has, and the command notes its markers inside the kit's
  pads.
- The CBR latency misses 24 cycles under load. A class 0 cell that finds
  class 0 empty waits for the cell on the egress bus, which is sent as 14
  consecutive words and never cut. With the egress bus idle the worst is
  20 cycles on the RTL; with it busy, 46 cycles (test=latency). The latency
  goal and the project's latency script read 46 and fail, as listed.
- Antennas at goral_qe's inputs are protected in this layout. The chip flow
  puts a diode within 30 um of each goral_qe input pin, of each chip gate
  on the same nets and of each chip gate that goral_qe drives
  (flow/goral_chip/boundary.tcl), and adds the missing ones after each
  repair that buffers these nets. On this clean build sign-off's antenna
  check finds no net over a rule, and the project's per-layer check of the
  chip's GDS no gate.
- The project's own checks: eleven of twelve passed (hold buffers,
  utilization, four-state run, gate-level runs, scan netlists and shift,
  power, area report, per-layer antennas, flat timing, clock report). The
  latency script fails on the busy-bus figure (48 cycles at the slow
  corner), as listed.

The make's summary therefore reads NOT SIGNED OFF.

Closed on this build: setup and hold in both modes at every corner
(in_clk at 15.150 ns), clock insertion and window at both corners,
clock-pin slew, the electrical limits, placement, routing, DRC with the
kit's TM2.bR, LVS,
extraction, crossings, antennas (sign-off's and the per-layer check), the
power grid, utilization of the placed chip, the hold-buffer area, the cell
order of every circuit (test=order) and the egress rate. Open, in
signoff/pending: the three faults of the sign-off command below, each with
its stand-in, and the CBR latency under load (goals and latency).

Weaknesses that stay:

- goral_chip's setup margin is small: +0.126 ns at the slow corner, on the
  ingress paths from the pads into the FIFO storage at 66 MHz. The scan
  mode's hold repair delays the same pad nets, because the storage flops' D
  pins are also timed in scan mode, where scan_en holds them unused.
- The slow corner's clock window passes by 0.018 ns (0.582 ns). The out_clk
  pad input, its earliest point, is balanced on the global route, whose
  estimate of it was 0.388 ns later than the extraction in the thirteenth
  build (runs/build_13.rst, Clock).
- goral_qe's enq_valid input kept its nearest boundary diode 74.2 um
  away in the fourteenth clean build, against the guard's 30 um; the cause
  was not traced, and the distance was not measured on this build. The
  per-layer antenna check passes at that pin.
- goral_qe's worst path, its accounting occupancy counter to the control
  read data, keeps +0.227 ns.
- The flow and sign-off read the platform's cell Liberty revision 0.1.3.
  Timed flat with the kit's revision 0.1.4, the tenth build's routed chip
  missed setup by 0.054 ns on goral_qe's accounting path
  (runs/liberty_0_1_4_probe.rst); no flow run has repaired against 0.1.4,
  and this build was not timed with it.
- The window counts the out_clk pad input in place of the out_clk divider's
  own clock pin, which the specification's clocking section taps early by
  its clock-to-output and pad wire.
- The routed repair's figures move between builds of the same flow, from
  the order in which the tree stage files its buffers
  (runs/clean_build_11.rst, Repeatability).
- The egress holds its pick for up to two cycles after a class 0 entry is
  loaded while an older class 1 to 3 entry waits, so a class 0 cell may
  follow the previous cell after one idle out_clk cycle. The bench checks
  that pause only for its length and class.
- Area recovery after routing was rejected on the third clean build
  (runs/goral_chip_area_recovery.rst).
- Release 1.3 (below) holds the egress without the order fix, in_clk timed
  at 51.84 MHz and an abstract without antenna values.

| Target | Limit | Slow corner | Fast corner | Source | State |
|---|---|---|---|---|---|
| goral_qe sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | | sign-off | met |
| goral_chip sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 passed; open gatesim, power, ir (tool faults), goals | | sign-off | open |
| goral_qe setup and hold, func and scan | 0 ns | setup +0.227, hold +0.293 | setup +2.344, hold +0.122 | goral_qe sign-off | met |
| goral_chip setup, func and scan | 0 ns | +0.126 (func, in_clk at 15.150 ns), +17.174 (scan) | +3.669 (func), +18.563 (scan) | goral_chip sign-off | met |
| goral_chip hold, func and scan | 0 ns | +0.186 | +0.080 (func and scan) | goral_chip sign-off | met |
| Clock-pin slew, typical corner | 150 ps | 119.0 ps, none over | | goral_chip sign-off | met |
| Flat timing, both levels, both modes | 0 ns | setup +0.127 (func), hold +0.186 | setup +3.669, hold +0.081 (func and scan) | own flat timing | met |
| Clock insertion, from the clk_core pad | 3.5 ns | 3.108 | 1.438 | own clock report | met |
| Clock window over all sink groups | 0.6 ns | 0.582 | 0.273 | own clock report | met, by 0.018 ns at the slow corner |
| Hold-buffer area | under 10% | 1.30% goral_chip, 0.61% goral_qe | | own hold-buffer script | met |
| CBR latency | 24 cycles | idle egress bus: 20 in the RTL bench, the latency script's bound on it not measured apart; busy bus: 46 in the RTL bench, latency script 48 slow, 47 fast | | own latency script, bench figure | missed under load |
| Cell order of each circuit | admission order, also into class 0 | test=order: 3 of 3 cases in order | | bench | met in RTL |
| Ingress and egress rate | 3.70 cells/us | 3.7029 and 3.7029 | | bench figures | met in RTL |
| Static IR drop, full load | 2.0% chip, 1.0% goral_qe | 0.835% VDD, 0.599% VSS (goral_chip); 0.415%, 0.159% (goral_qe) | | own power script (goral_qe sign-off: 0.063%) | met by the stand-in |
| Power, full load | | 97.54 mW for the chip with goral_qe's 15.37 mW | | own power script | reported |
| Cells, both levels | about 30,000 | 17,567 goral_chip and 14,534 goral_qe after synthesis | | sign-off figures | met |
| Utilization | 52% | 52.7% placed, 55.6% routed (reported) | | own utilization script | met |
| DRC and LVS | no marker | 0 markers, LVS pass | | sign-off | met |
| TopMetal2 beside wide lines (kit rule TM2.bR) | 5.0 um beside a line over 5.0 um wide, run over 50 um | 0 pairs | | project's runset in goral_chip's sign-off DRC | met |
| Antennas, sign-off's check | no net over a rule | none over a rule | | goral_chip sign-off | met |
| Antenna ratio with diodes counted per layer | no gate over the kit's rules | 0 gate shapes over a rule on the chip's GDS | | own antenna_strict script | met |
| Area by flow stage | every added cell classified | pass; routed chip 55.63% against the floorplan's 52.30% | | own area report | met |
| Gate-level runs | every run passes | 24 of 24 on the synthesized and final netlists | | own gate-level runs; sign-off's check fails on its own race | met by the stand-in |
| Scan | eight chains | 8 chains of 864, 865, 864, 864, 865, 864, 1,034 and 1,033 flops (7,253), shifted on both final databases | | own scan shift simulation | met |
| Four-state reset run | no unknown control output | 19 of 19 | | own four-state run | met |
| Coverage | 90% | 98.9% lines, 98.3% branches (goral_chip); 98.2%, 97.4% (goral_qe) | | sign-off coverage, in CI | met |
| Mutants, goral_chip | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | | sign-off mutants | met |
| Mutants, goral_qe | 85% of 30, 70% of 20 | 26 of 30, 16 of 20; second seed 26 of 30, 20 of 20 with the testbench of 65c29f6 | | sign-off mutants | met |

The second-seed mutant figure of goral_qe comes from a run of the mutant
check alone at commit 65c29f6 (doc/verification.rst); the clean builds ran
the first seed only.

Faults of the sign-off command, each with its stand-in:

- goral_chip's gate-level check updates the line slices' gated clocks after
  the clk_core registers in its zero-delay Verilator run, so every run
  fails. The project's gate-level runs (50 ps clock to output) stand in.
  Its power and IR checks take their activity from that run and fail with
  it; the project's full-load power script (the workload on the final
  netlists, a SAIF of the measured window, analyze_power_grid from the
  supply pads) stands in. These rows were tried again with sign-off 1.6d
  on the third clean build's databases, on the clock-region run's, in
  the fifth to eighth and the tenth to sixteenth clean builds and in the
  thirteenth build, and failed as before.
- goral_qe's mutant check gates an SRAM's clock pin when it draws a mutant
  inside the SRAM wrapper, and its zero-delay run then takes the macro's
  clock edge after the registers that drive it. The three SRAM wrappers
  are therefore simulated as written ([[mutants.keep]]), so the draw leaves
  out their two enable gates (doc/verification.rst).

## Release 1.3

Release 1.3 is commit a5d8f0c, tagged v1.3 (`git tag v1.3 a5d8f0c` makes
the tag again in a clone that lacks it). It contains the RTL frozen at
c02f03a with the later change 0075cd2, both levels' flows and constraints,
the sign-off configurations and the pending list, and these build
products, made by make from a clean checkout of it (`make signoff`, then
`make views`), in the eleventh clean build:

- goral_chip.gds with seal ring and fill, goral_qe's block GDS;
- LEF abstracts of goral_qe and of the die with its pad openings;
- Liberty of goral_qe and goral_chip's interface model at the slow,
  typical and fast corners, each written in a session of its own;
- final and power-connected netlists, SPEF at each corner, and SDC of both
  modes, for both levels;
- doc/pads.rst (pad list in bonding order, generated by
  scripts/views/pads.py) and doc/integration.rst (board, power, reset,
  ring, scan, the model against the netlist, and open items).

Verdicts at the release, `signoff run --release` on the build's
databases with signoff 1.6d: goral_qe SIGNOFF PASS, 29 passed; goral_chip
SIGNOFF FAIL, 28 passed, failed gatesim, power and ir, the three faults of
the sign-off command above, which the release bars count as failures.
goral_qe is signed off; goral_chip is not, for those three rows alone,
and their stand-ins pass in the same build, as do all twelve of the
project's own checks. The records are in runs/release_1_3.rst.

Release 1.2 (commit 5204511, tag v1.2, runs/release_1_2.rst), the tenth
clean build of the same design files, had the same verdicts; its build's
area report failed on its own naming of the SRAM input diodes (fixed in
d27c024, which release 1.3 contains).
Release 1.1 (commit bb80aa1, tag v1.1, runs/release_1_1.rst) had the same
verdicts, but its chip GDS has eleven input gates over the kit's antenna
rule once diodes are counted per layer (runs/antenna_strict.rst); release
1.2 replaced it.
Release 1.0 (commit f444a14, tag v1.0) came before the closure of the
clock, the scan-mode hold and the slew limits: its `--release` runs gave
goral_qe SIGNOFF FAIL (mutants) and goral_chip SIGNOFF FAIL, 22 passed
(runs/release_1_0.rst).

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
--early` on both levels, and the tests of the TM2.bR runset
(tests/signoff). It took 7 min 42 s on a clean clone of commit f45de31,
with an empty HOME, on an otherwise idle machine.

Full build and sign-off, from a clean checkout (3 h 46 min on this
machine at commit b9b0446, 3 h 37 min at commit 840ad6c; 4 h 32 min at commit 089c407, not counting an
interruption; 5 h 09 min at
commit 7700da4, 4 h 05 min at commit a5d8f0c and 4 h 06 min at commit
5204511, with goral_qe's
sign-off beside the chip flow, nine own checks beside goral_chip's sign-off
and three after it; 3 h 17 min at
commit bb80aa1 before the per-layer antenna check; 5 h 32 min at
commit 029ea00 with
every step in turn. Run one chip sign-off at a time, since it takes 18 GB):

    make signoff        # both flows, clock leaf repeaters, the routed repair
                        # in rounds until its extraction is clean, seal
                        # ring, fill, GDS,
                        # signoff run --record on goral_qe then goral_chip,
                        # and the project's own checks
    make views          # hand-off views into build/views
    make views-compare  # goral_qe's model against its netlist at the chip
    make power-report   # full-load power and static drop of both levels
    make area-report    # cells and area by class at every flow stage

Flow targets, each saving a database per stage under build/flow:

    make qe-synth qe-floorplan qe-place qe-cts qe-route qe-finish qe-views
    make chip-synth chip-floorplan chip-place chip-cts chip-route chip-finish

Open items stand in signoff/pending with their figures.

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

A second change followed, for a failing test. The egress let a circuit's
next cell, once the circuit or its path had moved into class 0, leave
ahead of the circuit's last class 1 to 3 cell still in an egress entry
(test=order, written to fail on it). Commit 7700da4 gives each egress
entry its circuit, from word 0 in slice 0, and lets an older class 1 to 3
entry of the same circuit go in place of the class 0 cell. goral_chip
synthesizes to 17,487 standard cells (1,316 ABC buffers) in the twelfth
clean build.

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


## Contents

| Path | Contents |
|---|---|
| rtl/qe, rtl/chip, rtl/lib | SystemVerilog RTL of goral_qe, goral_chip and the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb | the self-checking testbench of goral_chip, twelve runs |
| model, tests/model | the reference model of the queue engine and its tests |
| tests/unit | unit tests of goral_qe, the control ring and the chip datapath |
| constraints | SDC of both levels in the func and scan modes |
| flow | the Tcl flow library and the per-level setup, floorplan, power grid, clock and ECO scripts |
| scripts | the project's own checks (signoff/), the scan shift simulation, the hand-off views and pad list (views/), full-load power (power/), area by stage (area/), the wire-model fit (wire_model/), the database order dump of the repeatability record (repeat/) and the antenna probes of goral_qe's inputs (antenna/), the last two outside the build and CI, run by hand on a build's databases (boundary_diodes.tcl last at commit 089c407, on the fourteenth clean build) |
| signoff | sign-off configurations, the locked limits and the pending list |
| doc | the specification (plan.rst and the files it includes), the interface, the design review, the model, the test plan, the sign-off guide, the pad list and the integration notes |
| runs | the table of runs and a record of each run that decided something |
