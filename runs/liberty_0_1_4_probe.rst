Clean builds timed with the kit's cell Liberty 0.1.4
====================================================

A probe, no flow step. The flow and sign-off time the standard cells with
the platform's Liberty, revision 0.1.3; the kit's libs.ref holds revision
0.1.4, which gives each input pin a capacitance range
(runs/flat_timing_liberty.rst). No routed chip after the second clean build
had been timed with 0.1.4. The project's flat timing script gained the
option ``--cell-liberty kit`` (scripts/signoff/flat_timing.py, the default
stays the platform's files) and was run twice on the seventh clean build's
final databases (commit 44fec11, runs/clean_build_7.rst) and its sign-off
extraction, once with each revision:

::

   python3 scripts/signoff/flat_timing.py --chip-odb .../goral_chip/base/6_final.odb \
     --qe-odb .../goral_qe/base/6_final.odb \
     --chip-spef-dir .../signoff/goral_chip/parasitics \
     --qe-spef-dir .../signoff/goral_qe/parasitics [--cell-liberty kit]

Both runs fail the script's two run-name checks, because the databases were
given on the command line from another checkout; the link, parasitics,
setup and hold checks below are the runs' own lines.

.. list-table::
   :header-rows: 1

   * - Check
     - Platform, revision 0.1.3
     - Kit, revision 0.1.4
   * - setup func slow
     - +0.064 ns
     - -0.096 ns, 1 failing endpoint
   * - setup scan slow
     - +17.517 ns
     - +17.487 ns
   * - hold slow (both modes)
     - +0.185 ns
     - +0.141 ns
   * - setup func fast
     - +4.527 ns
     - +4.519 ns
   * - hold fast (both modes)
     - +0.080 ns
     - +0.042 ns
   * - link, parasitics
     - 46,723 leaves, all modelled; 0 loaded nets without parasitics
     - the same

The failing endpoint with 0.1.4 is the one that has the least margin in
every build: u_egress/fill_entry[1] to g_slice[2].u_slice/word_select[2]
(-0.096 ns against +0.064 ns with 0.1.3, a difference of 0.160 ns, as the
0.168 ns on the second clean build). The platform figures equal the seventh
clean build's flat timing and sign-off.

What it shows
-------------

The chip is closed against revision 0.1.3 only. With 0.1.4 one path of the
seventh build misses setup by 0.096 ns at the slow corner and hold keeps
+0.042 ns at the fast corner. A move to 0.1.4 needs the flow (placement, tree, repair and the
routed repair) and sign-off to read it; no such run was made.

Eighth clean build
------------------

The same run with ``--cell-liberty kit`` on the eighth clean build's final
databases and sign-off extraction (commit bb80aa1, runs/clean_build_8.rst),
against that build's own flat timing with the platform's files:

.. list-table::
   :header-rows: 1

   * - Check
     - Platform, revision 0.1.3 (the build's flat timing)
     - Kit, revision 0.1.4
   * - setup func slow
     - +0.103 ns
     - -0.061 ns, 1 failing endpoint (the same path)
   * - setup scan slow
     - +17.507 ns
     - +17.476 ns
   * - hold slow (both modes)
     - +0.190 ns
     - +0.145 ns
   * - setup func fast
     - +4.527 ns
     - +4.519 ns
   * - hold fast (both modes)
     - +0.080 ns
     - +0.043 ns

The run failed its two run-name checks for the reason above; link (46,719
leaves, all modelled) and parasitics (0 loaded nets without) passed. The
difference on the worst path is 0.164 ns, so the margin of +0.103 ns with
0.1.3 does not cover the move to 0.1.4 in this build either.

Tenth clean build
-----------------

The same script with ``--cell-liberty kit``, run in the tenth clean build's
checkout on its final databases and sign-off extraction (commit 5204511,
runs/clean_build_10.rst), with its output in a folder of its own
(``OWN_CHECKS_OUT``), 94 s. Its run-name and commit checks passed this time,
since the databases were the checkout's own:

.. list-table::
   :header-rows: 1

   * - Check
     - Platform, revision 0.1.3 (the build's flat timing)
     - Kit, revision 0.1.4
   * - setup func slow
     - +0.220 ns
     - -0.054 ns, 1 failing endpoint
   * - setup scan slow
     - +17.480 ns
     - +17.449 ns
   * - hold slow (both modes)
     - +0.157 ns
     - +0.110 ns
   * - setup func fast
     - +4.529 ns
     - +4.524 ns
   * - hold fast (both modes)
     - +0.081 ns
     - +0.044 ns

The two worst setup paths at the slow corner, with each revision:

.. list-table::
   :header-rows: 1

   * - Path
     - 0.1.3
     - 0.1.4
   * - u_qe/u_accounting/occupancy[6] to u_qe/ctl_rdata[10] (inside
       goral_qe)
     - +0.228 ns
     - -0.054 ns
   * - u_egress/fill_entry[1] to g_slice[2].u_slice/word_select[2]
     - +0.220 ns
     - +0.035 ns

The chip's own worst path now keeps +0.035 ns with 0.1.4. The miss moved
into goral_qe: its accounting path from the occupancy counter to the
control read data, a chain of about 40 small gates, loses 0.282 ns with
0.1.4. goral_qe's worst setup margin in its own sign-off fell from
+0.394 ns in the eighth build to +0.227 ns (this path) in the tenth, with
its input diodes placed before the tree (runs/antenna_strict.rst); whether
this path was the eighth build's worst was not read. The design is still closed against
revision 0.1.3 only; no flow run has repaired against 0.1.4.
