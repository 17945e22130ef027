Release 1.0 run (release-2: make signoff from a clean clone of 38fb1be)
=======================================================================

Release 1.0 is commit 38fb1be. This record gives the run that built and
judged it: ``scripts/release_run.sh 38fb1be FOLDER`` cloned the repository
into a new folder under ``/var/cache``, checked out the commit, linked an
empty build folder and ran ``make signoff``. That built every flow stage,
the clock-width stage among them, the GDS and the hand-off views, then ran
``signoff run signoff/abr_chip.toml -j 8`` (signoff-10 below) and the
project's own checks. Once signoff-10 had started, the script started
``signoff run signoff/abr_chip.toml --release -j 6`` on the same build in a
folder of its own (release-check-3). Both judged the same ``final.gds``
side by side. Flow figures come from the flow's own reports and logs,
sign-off figures from the two runs' ``report.json`` and logs, times from
the build folder's file times. The run started at 20:08 UTC.

The commits after 38fb1be change records (``runs/``, ``doc/``,
``README.md`` and the reasons in ``signoff/pending``) and add the
``route-picture`` target to the Makefile, which no flow stage reads; no
flow script, constraint, RTL or configuration file changed.

Flow
----

Detailed routing, the ECO stage and the rerouting sessions of the
clock-width stage ran on 12 threads (``route_thread_count``), the other
OpenROAD stages on 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis, floorplan, power grid
     - 2
     - 31,111 logic cells, 80 pads; core 2,138.40 x 2,139.48 um, die 2,900 um
   * - placement with scan
     - 6
     - 9,052 scan flops in six chains (1,507 to 1,509 flops), 6 lockup
       latches; 54.2% utilization, 44,934 cells; WNS +0.009 ns (estimates)
   * - clock trees
     - 4
     - 47 sinks moved off trunk nets, 8 macros given a clock buffer of their
       own; setup +0.084 ns, hold +0.031 ns
   * - global route and macro diodes
     - 5
     - 0 overflow, 3,184 diodes; 782 trunk nets at double width, 1,824
       leaf nets at minimum width; setup -0.826 ns, hold -0.409 ns on
       global-route parasitics, not repaired
   * - detailed route
     - 69
     - 0 violations; ``route.odb`` has the checksum of release-1's
   * - ECO, repair and timing rounds
     - 68
     - before: setup -0.750 ns, hold -0.133 ns, 418 slew and 57
       capacitance pins, 72 antenna nets (own extraction); repair round:
       967 cells, 1,476 nets routed again; timing round: 64 cells, 119
       nets; after: setup +0.091 ns, hold +0.036 ns, 25 slew and 25
       capacitance pins (pads with their board load only), 0 antenna
       nets, 0 router violations; ``eco.odb`` has the checksum of
       release-1's
   * - clock-width stage
     - 105
     - 1,634 tapered segments, 3,696 patches and 7,174 via lines widened,
       2 pad-pin pieces lifted to Metal3; check: 0 markers before, 272
       after widening; 3 rounds (5, 2, 0 new markers), 171 nets rerouted;
       2 rerouted nets over an antenna ratio in round 1 and 1 in round 2,
       4 diodes in their antenna rounds, 0 antenna nets at the end; router's own view 193, 128 and 62 markers;
       ``widen.odb`` has the checksum of widen-5's
   * - final database
     - 1
     - 5 partial placement blockages made soft again; setup +0.443 ns,
       hold +0.037 ns (own extraction, ``func``); ``final.def`` has the
       checksum of widen-5's
   * - seal ring, GDS with fill
     - 8
     -
   * - hand-off views
     - 2
     - 19 files in ``build/flow/views``
   * - whole flow
     - 270
     - from the clone to the start of sign-off

Sign-off
--------

Two runs of ``signoff`` 1.6d judged the one layout (``build/flow/final.gds``
and ``final.odb`` of the release build):

- signoff-10: ``signoff run signoff/abr_chip.toml -j 8``, started by
  ``make signoff`` at 00:38 UTC, 107 minutes; every group, every deck,
  ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners.
  SIGNOFF OPEN: 27 checks passed, ``routing`` and ``electrical`` open on
  their pending rows, none failed; 5 not applicable (``lock``: the clean
  clone has no locked copy to compare; ``frozen``, ``rebuilt``,
  ``levels``, ``faults``: nothing listed). DRC 0 markers in every deck,
  the kit's extra decks included, in 6,420 s (965 Pad.fR markers where the
  bond pads meet their I/O cells lie inside black boxes and are not
  counted); LVS 27 of 27 items; antenna passed; ``record`` 25 of 25
  figures within 2% of ``runs/signoff.csv``.
- release-check-3: ``signoff run signoff/abr_chip.toml --release -j 6``,
  started by the script beside signoff-10, 57 minutes. SIGNOFF FAIL on
  ``routing`` (the ``top_layer`` ``tool:`` row) and ``electrical`` (the
  ``rx_clav`` pad load) alone: an open row fails a release run, as the
  command's help says. Its other 27 checks passed, ``record`` with 25 of
  25 figures, DRC without the kit's extra decks (the release bars leave
  them out above 10,000 cells) in 3,406 s, LVS 27 of 27. These two rows
  hold the release run; while they stand it cannot pass.

The ``routing`` item ``top_layer`` failed in both runs as in every run
before: 60 nets above Metal5, the signal ports on their TopMetal2 bond
pads, the first ``bist_mode`` at (649.000, 105.000) um. It was also tried
on its own before this run (tl-2: ``signoff run signoff/abr_chip.toml
--only routing`` on signoff-8's build, 490 s), with the same result.
``electrical`` kept one pin in each mode and corner: ``u_pad_rx_clav/pad``
at 10.25 pF against 10 pF (10.24 pF at the typical and fast corners).

Worst slack (ns) per mode and corner, setup and hold, from signoff-10's
report (release-check-3 read the same); both passed ``slack``, 57 of 57
items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow: setup, hold
     - Typical: setup, hold
     - Fast: setup, hold
   * - ``func``
     - +0.302, +0.288
     - +3.491, +0.153
     - +4.125, +0.075
   * - ``shift``
     - +4.173, +0.289
     - +6.040, +0.153
     - +7.083, +0.075
   * - ``bist``
     - +0.302, +0.288
     - +3.491, +0.153
     - +4.125, +0.075

Other figures of signoff-10: power 53.46 mW at the slow corner (4.36 mW of
it in the pads); IR drop 0.550% on VDD at the workload (limit 1.6%);
53,763 placed cells, utilization 57.6% of the core by sign-off's count
(cells and macros); 4,471,333 um of signal wire; clock-pin slew 72.2 ps
worst at the typical corner (``spi_miso_core``), 0 of 9,058 pins over
150 ps; port skew 0.261 ns; bench release rate 5.8317 M cells/s;
coverage 99.50% of lines and 98.65% of branches; mutants 96.7% caught.
Every figure above equals signoff-9's on widen-5, whose ``final.def`` the
release build repeated.

The project's own checks
------------------------

``make signoff`` ran them on the release build, those that read the layout
beside signoff-10, the rest after it. Logs in ``build/checks/`` of the
release clone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - passed: 6 chains of 1,507 to 1,509 flops, 6 lockup latches, none
       ending on a synchronizer
   * - ``scan-shift`` (``final.v``), its bad case
     - passed: chains of 1,509 (five) and 1,506 shift cycles, 2,294 to
       2,297 cycles compared each, no mismatch (96 s of simulation); the
       bad case was rejected on chains 1 and 4 and passed the others
   * - ``xcheck``, ``xcheck-final`` (four-state after reset)
     - passed on the RTL and on ``final.v``
   * - ``bench-mutants``, ``unit-bad``, ``gatesim-bad``
     - passed: each bad case rejected
   * - ``check-tm2``
     - passed: 0 TM2.bR markers, closest long run beside a wide line
       5.000 um
   * - ``check-clock-width``, its bad case
     - passed: 782 trunk nets (497 ``core_clk``, 274 ``port_clk``, 11
       ``spi_sck``), 9,224 segments, 0 narrow, the narrowest at 2.00
       times the minimum; the bad case went from 0 to 154 narrow pieces
   * - ``check-insertion``, its bad case
     - passed: 2.898 ns ``core_clk``, 2.475 ns ``port_clk``, 1.268 ns
       ``spi_sck`` at the slow corner in every mode (3.5 ns allowed)
   * - ``check-signal-layers``, its bad case
     - passed: 50,425 signal nets, no wire above Metal5
   * - ``bist-final``, its bad case
     - passed: see the table below
   * - ``check-em`` (after signoff-10)
     - passed: worst ratio 0.568 of the allowed current, VSS Metal1 at
       (1621.86, 1311.37) um
   * - ``check-views``, its bad case (after signoff-10)
     - passed: 24 outputs judged at each corner, largest difference
       +0.084 ns (``rx_clav``, typical corner); the bad case (the slow
       model read as the fast one) was rejected at the fast corner
   * - ``ir-em-report``, its bad case (after signoff-10)
     - passed; ``doc/ir_em_report.rst`` is its output, copied from the
       release clone; it names commit 38fb1be from the final stage's stamp

Memory BIST on the final netlist of 38fb1be
-------------------------------------------

``make bist-final`` built ``build/flow/final.v`` of the release build with
the kit's SRAM models in Verilator (527 s on four threads) and ran the
bench's ``bist`` run (343 us simulated in 65 s). ``BIST_RESULT`` read
0x00010000: the march ended and no macro failed.

.. list-table::
   :header-rows: 1

   * - Macro
     - Writes
     - Reads
     - Addresses
     - Reads compared
     - Errors
     - Result
   * - ``u_rate0``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_rate1``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_rate2``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_rate3``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_param0``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_param1``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_param2``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_param3``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_cal_head``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS
   * - ``u_cal_tail``
     - 2560
     - 2560
     - 512/512
     - 2560
     - 0
     - PASS

``make bist-final-bad`` held bit 17 of ``u_param2``'s read data at 0: that
macro failed (1,024 wrong reads, ``BIST_RESULT`` 0x00010040) and the other
nine passed, as the target expects.

Times and what was not done
---------------------------

From the clone to the end of ``make signoff`` took 394 minutes: 270 for the
flow (105 of them in the clock-width stage) and 124 from the sign-off
command's start to the end of the own checks. The run repeated the stages
of the earlier builds bit for bit: ``route.odb`` and ``eco.odb`` have the
checksums of release-1's, and ``widen.odb`` and ``final.def`` those of
widen-5's (``runs/clock_width.rst``).

- ``runs/signoff.csv`` still holds the figures that record-1 wrote from
  release-1 (76101ed); both runs' ``record`` check found all 25 of this
  build's figures within 2% of them, so the file was not renewed.
- The stricter antenna deck of ``signoff help closing`` ran on the
  release GDS beside the sign-off run (antenna-strict-4, at low priority,
  97 minutes). It found the six gate areas of three nets that it found on
  every GDS since release-1, at cumulative ratios of 200.07 to 200.53
  against 200, where 220 may stand: (1709.82, 896.62) and (1709.82,
  898.20) um at 200.53 (183.6 of it on Metal2), (1499.71, 890.48) and
  (1499.09, 888.78) um at 200.09 (171.2 on Metal4), (1338.43, 1170.20) and
  (1337.81, 1168.50) um at 200.07 (153.9 on Metal3). None has a diode that
  the strict deck credits.
- The layout picture ``runs/route.png`` was drawn from the release build's
  ``final.def`` by ``flow/picture.py`` (``make route-picture``, added after
  38fb1be; the same command by hand on the release build).
