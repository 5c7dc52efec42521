goral_chip first placed trial
=============================

This run took the first complete chip RTL (rtl/chip and rtl/lib at commit
5eb89db, with the pad-net change that landed as ba943db already in the
working tree) through synthesis, pad ring, floorplan, power grid, scan swap
and placement with the flow at commit e19eff9, at 8 threads. goral_qe was a
black box read through the partition's own views (LEF abstract and one
timing model a corner, written by ``make qe-views``)::

   make chip-synth chip-floorplan chip-place chip-report

The earlier runs, which decided the regions and the flow settings below,
used stand-in goral_qe views of the same size and ports. Every figure is at
LINE_ENTRIES 4 unless stated. This run's timing rests on the partition's
abstract, so it is an estimate for the paths that reach goral_qe.

.. image:: goral_chip_place_trial.png
   :alt: Placed goral_chip, with the line-slice SRAMs in two columns, the
         slices in channels 1 and 2, goral_qe in the north-east, and the
         ingress, egress and ring regions hatched

Cell count
----------

``make chip-cells`` synthesizes the chip at each setting. The chip count
leaves out pads, corners, SRAMs and goral_qe. The goral_qe count is that of
its own synthesis (14,347 standard cells, 1,174 of them ABC buffers). ABC's
buffers are removed at the floorplan, so the sum without them is the one to
hold against 30,000.

.. list-table::
   :header-rows: 1

   * - LINE_ENTRIES
     - goral_chip cells
     - of them ABC buffers
     - Both levels
     - Both levels without ABC buffers
   * - 3
     - 14,801
     - 819
     - 29,148
     - 27,155
   * - 4
     - 16,856
     - 1,033
     - 31,203
     - 28,996
   * - 5
     - 20,814
     - 1,242
     - 35,161
     - 32,745
   * - 6
     - 23,243
     - 1,464
     - 37,590
     - 34,952

Without ABC's buffers, 4 entries come nearest 30,000 (1,004 below). With
them, 3 entries would (852 below). The plan's 23,000 chip cells at 4 entries
are reached only at 6.

After placement the chip holds 24,165 standard cells (2,610 buffers, 928
inverters, 5,121 flops, all of them scan flops) on 487,284 um2. The floorplan
log shows ``[INFO RSZ-0026] Removed 1036 buffers.`` and
``Scan swap: 0 plain and 5121 scan flops after``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3100 x 3100 um
   * - Core
     - 2390.4 x 2388.96 um (5.711 mm2) at (354.72, 355.32)
   * - Pads
     - 96, 24 a side in the pad order, bond pads, corners from the netlist,
       I/O fill
   * - CB0, CB1 (MX)
     - x 259.68 and 1083.84, y 0
   * - CB2, CB3 (R0)
     - x 259.68 and 1083.84, y 563.22
   * - CB4, CB5 (MX)
     - x 259.68 and 1083.84, y 918.54
   * - CB6 (R0)
     - x 259.68, y 1485.54
   * - goral_qe (R0)
     - x 1083.84 to 2183.84, y 1504.44 to 2304.44
   * - Keep-outs
     - 10 um around every macro, the column between the SRAM columns and
       the row between CB2/CB3 and CB4/CB5
   * - Regions (fences)
     - ingress x 0 to 249.68, ring x 0 to 1073.84 from y 1832, egress
       x 1878.32 to 2390 below y 1494.44

Macro positions are in core coordinates after the snap to the rows, so
channel 1 is 226.8 um high and channel 2 is 230.5 um. The log confirms the
pin edges: ``Every line-slice SRAM has its pins toward its channel``.

With the placed cells of both levels (487,284 um2 here and 248,174 um2 in
goral_qe's trial) and the ten SRAMs (2.284 mm2), utilization as the review
defines it is 3.020 / 5.711 = 52.9%.

Power grid: ``check_power_grid`` on the placed database reports
``[INFO PSM-0040] All shapes on net VDD are connected.`` and the same for
VSS.

Timing
------

Slack after detailed placement at the slow corner (slow_1p08V_125C) and the
fast corner (fast_1p32V_m40C, SRAMs at m55C), with placement parasitics,
ideal clocks, 5% derates and 0.30 ns setup uncertainty. Hold repair has not
run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Legalizer displacement (mean)
     - HPWL growth in legalization
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
   * - Regions of several boxes, stand-in goral_qe
     - 25.2 um
     - 24%
     - -4.789
     - -15.816
   * - Regions of one rectangle, stand-in goral_qe
     - 6.2 um
     - 5%
     - -2.011
     - -4.049
   * - Same, without the path into the stand-in's scan inputs
     - 6.2 um
     - 5%
     - -0.112
     - -0.112
   * - Same, partition's goral_qe views (this run)
     - 10.3 um
     - 9%
     - -0.464
     - -3.773

This run: fast-corner setup WNS 5.165 ns, hold WNS -0.428 ns (slow) and
-0.273 ns (fast), hold TNS -117.5 and -60.9 ns. The placed setup WNS of
-0.464 ns is within -0.48 ns (5% of the 9.645 ns period) by 16 ps.

Every failing path runs from the egress select registers to the read word
muxes of the line slices:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
   * - -0.464
     - 18
     - u_egress/select_entry[1]
     - g_slice[3].u_slice/slice_word[3]
   * - -0.441
     - 18
     - u_egress/select_entry[1]
     - g_slice[3].u_slice/slice_word[12]
   * - -0.348
     - 18
     - u_egress/select_word[0]
     - g_slice[2].u_slice/slice_word[6]
   * - -0.124
     - 17
     - u_egress/select_entry[1]
     - g_slice[3].u_slice/slice_word[16]

Twelve of the 18 levels are ``sg13g2_buf_1`` fanout buffers that
repair_design put on the select nets, which run from the egress band across
channel 1 to every slice. Five are the slice's read mux (RTL units egress
and line_slice). The worst path's tool lines::

   0.321  0.321 ^ u_egress/select_entry[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.469  2.488 ^ fanout7494/X (sg13g2_buf_1)
   0.783  6.430 v g_slice[3].u_slice/fanout6558/X (sg13g2_buf_1)
   0.840  9.196 ^ g_slice[3].u_slice/_1882_/Y (sg13g2_nor2_1)
                9.235   data arrival time
               -0.464   slack (VIOLATED)

Repair_timing runs only after the clock tree in this flow, so these buffers
are not sized yet. The cure in the RTL would be a copy of the select
registers in each slice. In the stand-in runs the SRAM read paths (A_DOUT
to the line_q registers) passed by 0.09 ns with ideal clocks, before the
tree clocks the SRAMs early.

A first clock tree was built on this database afterwards (``make
chip-cts``), with the regions released beforehand, since clock buffers join
no group. The repair that follows the tree ended on a false figure::

   final |       0 |     444 |            0 |    +0.2% |  -7.324 | -247.005 | out_data[25]

With both corners in one session, out_clk takes the fast corner's latency
against slow data, as the closing help warns. Timed at the slow corner
alone in the same database, every group passes: clk_core by 0.27 ns (SRAM
read data of CB2 into the line_q registers), out_clk by 2.78 ns
(out_data[1]) and in_clk by 3.93 ns. Hold after the tree has not been read.

Rerun at commit 5a07cc7
-----------------------

The RTL then changed in two ways that reach timing: the floorplan makes
the four pad corners, and goral_chip holds goral_qe's scan inputs at 0
outside test mode. The chip was run again from synthesis as variant m1::

   make chip-synth chip-floorplan chip-place chip-report CHIP_VARIANT=m1

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - m1 (commit 5a07cc7)
   * - Setup WNS slow (ns)
     - -0.464
     - 0.108
   * - Setup TNS slow (ns)
     - -3.773
     - 0.000
   * - Hold WNS slow, before repair (ns)
     - -0.428
     - -0.437
   * - Standard cells after placement
     - 24,165
     - 24,138
   * - Cell area (um2)
     - 487,284
     - 487,145

The worst paths are now the SRAM read paths of the slices, which the clock
tree will relieve by clocking each SRAM early by its internal delay::

   Path   0.108 ns   4 levels  g_slice[2].u_slice/u_sram/u_macro/A_DOUT[25] -> g_slice[2].u_slice/g_egress[1].line_q[25]$_DFF_P_/D
   Path   0.206 ns  14 levels  u_egress/select_entry[1]$_DFFE_PN0P_/Q -> g_slice[3].u_slice/slice_word[19]$_SDFF_PN0_/D
   Path   1.952 ns   3 levels  u_egress/out_data_q[1]$_DFFE_PN0N_/Q -> out_data[1]

The select path from the egress to the slices passes by 0.21 ns, so it
stays in the RTL as it is. A copy of the select registers in each slice
remains the cure if the clock tree eats that margin. The picture above is
of this run.

Channel density
---------------

Standard-cell area in each channel, over the channel area that no keep-out
covers, after detailed placement:

.. list-table::
   :header-rows: 1

   * - Channel
     - Size (um)
     - Free area (um2)
     - Cells (um2)
     - Density
   * - 1 (CB0 to CB3)
     - 1609 x 227
     - 332,996
     - 181,704
     - 54.6%
   * - 2 (CB4 to CB6)
     - 1609 x 231
     - 347,021
     - 174,185
     - 50.2%

The clock tree and repair add 15 to 20% of area on this kit, which would
take channel 1 to about 63 to 66%.

Causes and fixes
----------------

Timing-driven global placement aborted once out_clk was a generated clock,
with or without its output delays, and on a pad input or a gate output as
well as on the port::

   Assertion '__n < this->size()' failed.
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)

Placement is now wire-length driven (``GPL_TIMING_DRIVEN = 0``), and the
resizer repairs after it.

The first regions had several boxes each (the egress band, the strip beside
goral_qe and the north strip). The global placer spread each region over the
bounding box of its boxes, the egress over 4.76 mm2, and the legalizer then
moved cells by 25 um on average and up to 1,270 um. The long nets left the
out_clk divider's fanout at 5 ns of slew and -4.79 ns of slack. Each region
is now one rectangle, cut back from the macro halos, since the legalizer put
region cells where the rows are cut (``Placed in rows check failed (105)``).
The out registers of the north pads now sit in the east band.

Resizer buffers carry their unit's name but join no region, so the legalizer
failed on them (``[ERROR DPL-0036] Detailed placement failed.``). They join
their unit's region before legalizing, and long-wire buffers dropped over
goral_qe or an SRAM get a search of 600 um. The placement optimizer after
legalization left 15 overlaps in the regions (``[ERROR DPL-0033]``) and is
switched off.

Metal5 straps in the core grid ran over whole rows of Metal1 rails and kept
them from the TopMetal1 vias (``[ERROR PDN-0179] Unable to repair all
channels.``), so Metal5 carries straps only over the SRAMs. The ring is
joined to the pad ring by ``-connect_to_pads``, whose straps repeat at the
pad pitch because every pad carries the supply rails. This OpenROAD has
dropped the lists of supply pads (``[WARNING PDN-1024] -power_pads has been
deprecated``), so the current reaches the core ring from the VDD and VSS
pads through those rails.

in_data[7:6] also drive goral_qe's scan inputs. The stand-in views gave
those pins a setup check, so in functional mode the path counted from the
8.7 ns board delay and failed by 2.0 ns against the 9.645 ns crossing bound.
The partition's own timing model has no check on them while its chains are
unstitched, and a false path written for them matched nothing in the early
sign-off run, so it was taken out again. Once goral_qe's chains are
stitched the check will come back unless the chip gates the two scan
inputs with test_mode.

Not done or not checked
-----------------------

- Routing has not run, and the clock tree only as the first look above.
  The placement figures for ports and hold are with ideal clocks. The
  flow's repair after the tree must judge out_clk one corner at a time.
- ``signoff run --early`` ran on this database with a scratch
  configuration under build/ that adds the pads' Liberty and goral_qe's
  views to the project's. A false path on goral_qe's scan inputs matched
  no path and was taken out. With the constraints as committed it ends
  ``SIGNOFF PARTIAL``, with lock, constrained (19 of 19), sdc (24 of 24)
  and exceptions (3 of 3) passed. It notes that the clk_core to out_clk
  multicycle paths need the project's own proof, which is not written yet.
- The scan chains are not stitched (scan inputs loop to Q).
- No IR drop analysis has run, so the path from the supply pads through
  the pad rails to the core ring is not yet measured.
- The egress north strip and the strip beside goral_qe are not fenced.
