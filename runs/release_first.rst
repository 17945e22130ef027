First release run (release-1: make signoff from a clean clone of 78ce2a9)
=========================================================================

This record gives the first release run, of commit 78ce2a9, made before
the clock-width stage existed; release 1.0 is the later run of
``runs/release_1.0.rst``. The run: ``scripts/release_run.sh
78ce2a9 FOLDER`` cloned the repository, checked out the commit, linked an
empty build folder and ran ``make signoff``, which built every flow stage,
the GDS and the hand-off views, then ran ``signoff run
signoff/abr_chip.toml -j 8`` (called signoff-6 below) with the project's own
checks. Once signoff-6 had started, the script started ``signoff run
signoff/abr_chip.toml --release -j 6`` on the same build in a folder of its
own (called release-check-1). Both judged the same ``final.gds`` side by
side. It is the first layout of the flow with the ECO stage's timing round,
the SRAM inputs buffered at the pin and a clock buffer of its own for each
macro. Flow figures come from the flow's own reports, sign-off figures from
the two runs' ``report.json``.

Flow
----

Wall times are from the build folder's file times. Detailed routing and the
ECO stage ran on 12 threads (``route_thread_count``), the OpenROAD stages
before them on 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis, floorplan, power grid
     - 1.5
     - 31,111 logic cells, 80 pads; core 2,138.40 x 2,139.48 um, die 2,900 um
   * - placement with scan
     - 6
     - 9,052 scan flops in six chains (1,507 to 1,509 flops), 6 lockup
       latches; 54.2% utilization, 44,934 cells; WNS +0.009 ns (estimates)
   * - clock trees
     - 3
     - 47 sinks moved off trunk nets, 8 macros given a clock buffer of their
       own; setup +0.084 ns, hold +0.031 ns
   * - global route and macro diodes
     - 4
     - 0 overflow, 3,184 diodes; setup -0.826 ns (TNS -129.5), hold
       -0.409 ns, on global-route parasitics, not repaired (as grt-12)
   * - detailed route
     - 58
     - 0 violations (110 minutes on 8 threads for route-3)
   * - ECO, repair round
     - 71 for both rounds
     - before: setup -0.750 ns (TNS -6.66), hold -0.133 ns, 418 slew and 57
       capacitance pins, 72 antenna nets (own extraction, slow corner for
       setup and limits, fast for hold); 46 long repair buffers resized,
       123 pins over their limits: 5 drivers resized, 30 drivers and 47
       SRAM pins buffered with ``sg13g2_buf_8``; 967 cells, 1,476 nets
       routed again, 0 violations; after: setup +0.091 ns, hold -0.085 ns,
       28 slew and 25 capacitance pins, 0 antenna nets
   * - ECO, timing round
     -
     - 3 SRAM pins buffered, 64 cells, 119 nets routed again, 0 violations;
       after: setup +0.091 ns, hold +0.036 ns, 25 slew and 25 capacitance
       pins (output and tri-state pads with their board load only), 0
       antenna nets
   * - final database, seal ring, GDS with fill, views
     - 12
     - 19 view files
   * - whole flow
     - 157
     -

Sign-off
--------

Three runs of ``signoff`` 1.6d judged the one layout (``build/flow/final.gds``
and ``final.odb`` of the release build):

- signoff-6: ``signoff run signoff/abr_chip.toml -j 8``, started by ``make
  signoff``; every group, every deck, ``func``, ``shift`` and ``bist`` at the
  slow, typical and fast corners. SIGNOFF OPEN: 27 checks passed, ``routing`` and
  ``electrical`` open on their pending rows, none failed; 5 not applicable
  (``lock``: the clean clone has no locked copy to compare; ``frozen``,
  ``rebuilt``, ``levels``, ``faults``: nothing listed). The run took 134
  minutes with the own checks beside and after it; its DRC took 7,060 s.
  Its ``record`` check ran at the end of the run and passed, reading
  ``runs/signoff.csv`` after record-1 had renewed it in the clone (see
  below), so that check is not evidence for 78ce2a9's own file.
- release-check-1: ``signoff run signoff/abr_chip.toml --release -j 6``
  beside it, on commit 78ce2a9. SIGNOFF FAIL on three groups: ``routing``
  (the ``top_layer`` row, a ``tool:`` row), ``electrical`` (the ``rx_clav``
  pad load) and ``record``. An open row fails a release run, as the
  command's help says. ``record`` failed because ``runs/signoff.csv`` still
  held signoff-5's figures: hold -0.147 ns recorded against +0.076 ns
  measured, and 1,650 excepted endpoints against 1,634. The release bars
  left out the kit's extra rule decks ("a release of over 10,000 cells").
  Its other 26 checks passed, DRC and LVS included.
- record-1: ``signoff run signoff/abr_chip.toml --only
  placement,size,routing,power,slack,exceptions,constrained --record -j 6``
  on the same build wrote those groups' 13 figures to ``runs/signoff.csv``
  (committed as 76101ed; the file is not an input of any flow stage).
- release-check-2: ``signoff run signoff/abr_chip.toml --release -j 8``
  on the same build, in the same clone checked out at 76101ed, whose files
  differ from 78ce2a9 only in ``runs/signoff.csv``. SIGNOFF FAIL on
  ``routing`` (the ``top_layer`` ``tool:`` row) and ``electrical`` (the
  ``rx_clav`` pad load) alone; 27 checks passed, ``record`` with 25 of 25
  figures within 2% of the renewed file, DRC (without the extra decks) in
  3,713 s, LVS 27 of 27. These two rows are what holds the release run: an
  open row fails it, so it cannot pass while they stand.

Worst slack (ns) per mode and corner, setup and hold, from record-1's
report; signoff-6 and both release checks passed ``slack`` on the same
layout, 57 of 57 items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow: setup, hold
     - Typical: setup, hold
     - Fast: setup, hold
   * - ``func``
     - +0.305, +0.288
     - +3.494, +0.152
     - +4.125, +0.076
   * - ``shift``
     - +4.172, +0.288
     - +6.040, +0.152
     - +7.082, +0.076
   * - ``bist``
     - +0.305, +0.288
     - +3.494, +0.152
     - +4.125, +0.076

Against signoff-5 on route-3, hold went from -0.147 to +0.076 ns (the ECO
stage's timing round repaired hold on a fresh extraction) and setup from
+0.141 to +0.305 ns. Sign-off read setup 0.21 ns better than the stage's
own extraction (+0.091 ns), as on route-3. ``electrical`` kept one pin per
mode and corner: ``u_pad_rx_clav/pad`` at 10.25 pF against 10 pF; the five
SRAM BIST input pins of signoff-5 are gone (the repair round buffered 47
SRAM pins and the timing round 3 more). ``clocks`` passed (clock-pin slew
71.6 ps worst at the typical corner, on ``spi_miso_core``, 0 of 9,058 pins
over 150 ps), with no pending row.

Other figures of signoff-6: DRC 0 markers in every deck, the kit's extra
decks included (965 Pad.fR markers where the bond pads meet their I/O cells
lie inside black boxes and are not counted); LVS 27 of 27 items; antenna
pass; IR drop 0.551% on VDD and 0.377% on VSS at the workload (limit
1.6%); power 53.48 mW at the slow corner (4.36 mW of it in the pads);
53,759 placed cells, utilization 57.6% of the core by sign-off's count
(cells and macros); 4.471 m of signal wire; insertion 2.718 ns and
port skew 0.261 ns by sign-off's figures.

The project's own checks
------------------------

``make signoff`` ran them on the same build, those that read the layout
beside signoff-6, the rest after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - passed
   * - ``scan-shift`` (final netlist), its bad case
     - passed: six chains of 1,509 (five) and 1,506 flops, every bit
       compared; bad case caught
   * - ``xcheck``, ``xcheck-final`` (four-state after reset)
     - passed on the RTL and on ``final.v``
   * - ``bench-mutants``, ``unit-bad``, ``gatesim-bad``
     - passed (each bad case caught)
   * - ``check-tm2``
     - passed: 0 markers, closest long run beside a wide line 5.000 um
   * - ``check-clock-width``
     - FAILED: 1,634 pieces of trunk nets at the minimum width (1,113
       core_clk, 483 port_clk, 38 spi_sck), 1,624 of them over a cell of
       their net and 10 outside every cell outline; 782 trunk nets, all
       with the double-width rule. Its bad case passed.
   * - ``check-insertion``, its bad case
     - passed: 2.901 ns core_clk, 2.475 ns port_clk, 1.266 ns spi_sck at
       the slow corner, in every mode (3.5 ns allowed)
   * - ``check-signal-layers``, its bad case
     - passed: 50,425 signal nets, no wire above Metal5
   * - ``bist-final``, its bad case
     - passed: all ten macros ran their March C- on ``final.v``, 2,560
       writes and reads each over 512 of 512 words, no mismatch; the bad
       case (one read bit of ``u_param2`` stuck) failed as it should
   * - ``check-em`` (after signoff-6)
     - passed: worst ratio 0.569 of the allowed current, VSS Metal1 at
       (1621.86, 1311.37) um; route-3 had 0.565
   * - ``check-views``, its bad case (after signoff-6)
     - passed: largest difference +0.084 ns (``rx_clav``, typical corner)
   * - ``ir-em-report``, its bad case (after signoff-6)
     - passed; ``doc/ir_em_report.rst`` is its output, copied from the
       release clone

``make signoff`` exited with an error because ``check-clock-width`` failed;
every other own check passed. From the start of the clone to the end of
``make signoff`` took 291 minutes: 157 for the flow and 134 for sign-off
and the own checks.

The worst electromigration ratio was 0.569, against the check's bar of
1.0. ``make check-em`` divides 1.25 times each segment's current by 60% of
its LEF limit, so the worst supply wire, a Metal1 rail under the central
band, carried 34% of its LEF limit at 1.25 times the workload, where 60% is
allowed. An earlier version of this record gave the bar as 0.6, which was
wrong. The stricter antenna
deck of ``signoff help closing`` (the kit's ``antenna.drc`` with a driver
that only a higher metal joins not counted) ran on the release GDS
afterwards, in 116 minutes: six gate areas of three nets over 200, none
over the 220 that the help lets stand. The worst is a gate at (1709.82,
896.62) um at a cumulative ratio of 200.5 (183.6 of it on Metal2); the
other two nets reach 200.1 at (1338.43, 1170.20) and (1499.71, 890.48) um,
most of it on Metal3 and Metal4. route-3's run had four gate areas at
202.4.

The ``top_layer`` row was tried again on the release build with signoff
1.6d (run tl-1, ``signoff run signoff/abr_chip.toml --only routing``, 586
seconds): the item failed as before, on 60 nets above Metal5 that are the
signal ports on their TopMetal2 bond pads, the first at ``bist_mode``
(649.000, 105.000) um.

Clock-net width: an attempt to draw the pin access wide
-------------------------------------------------------

Every narrow piece is pin access: the detailed router draws a
non-default-rule net at the minimum width where it meets a pin (``TAPER``
in the DEF) and the installed OpenROAD has no command to stop it. The
attempt here drew those pieces at the rule's width after routing: a
scratch script (not kept) removed ``TAPER`` from every segment of the
``clock_double`` nets in the release build's ``final.def`` (1,634 segments,
3,696 patches widened to 0.4 um, via lines unchanged) and OpenROAD's
``drt::check_drc`` ran on the whole die, once on the unchanged DEF and once
on the widened one. The unchanged layout gave 53 markers (the bare
checker's markers at its tiles' edges, which sign-off leaves out; its
``routing`` check found no marker), the widened one 161: 114 new Metal
spacing markers (97 on Metal2, 16 on Metal3, 1 on Metal4), 6 of the old
ones gone. Widening every piece after routing therefore breaks spacing at
about one piece in fourteen; the router tapers for that reason. A stage
that widens only the pieces that stay clean would leave about 100 to 150
narrow pieces, and the check would still fail on them. The row stays
open with this reason.

Gap fill tried on signoff-2's layout (2026-12-25)
-------------------------------------------------

The gap passes of ``flow/fill.py`` (commit c4aff67), which every release
GDS carries, were first tried on the layout of the first full sign-off. The
routed database of signoff-2 (1f97fe4) was streamed again with the gap
passes, and the kit's density deck ran on the new GDS with three threads in
33 minutes. signoff-2's own GDS, written without the gap passes, was
measured the same way. The GDS stage took about 9 minutes on one thread,
the GDS grew from 126 MB to 139 MB, and the stage dropped about 2,400 of
78,000 gap shapes on Metal2 for a width, space or grid marker of their own.
The lowest and highest windows were summed from 100 um tiles over the
deck's own window grid. Summed over the die, the same tiles gave the deck's
global figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global, signoff-2 GDS
     - Global, gap fill
     - Windows, gap fill
     - Markers, signoff-2 GDS
     - Markers, gap fill
   * - Metal1
     - 42.20%
     - 42.20%
     - 32.08% to 54.42%
     - none
     - none
   * - Metal2
     - 34.44%
     - 40.82%
     - 25.95% to 60.89%
     - M2.j, M2Fil.h 8
     - none
   * - Metal3
     - 46.00%
     - 52.94%
     - 35.09% to 66.67%
     - M3Fil.h 5
     - none
   * - Metal4
     - 48.94%
     - 56.63%
     - 42.21% to 66.11%
     - M4Fil.h 1
     - none
   * - Metal5
     - 49.33%
     - 49.33%
     - 30.30% to 62.75%
     - none
     - none

Activ (38.45%), GatPoly (19.34%), TopMetal1 (45.63%) and TopMetal2
(40.64%) were the same in both GDS files, with no marker. The lowest Metal2
window of signoff-2's GDS was 20.8% (1,600 um to 2,400 um on both axes),
and the lowest Metal3 window 18.5% in the same place. With the gap fill the
lowest Metal2 window held the monitor and the northeast I/O cells (2,000 um
to 2,800 um on both axes) with less than 1% to spare, and Metal4 stood 3.4%
under its 60% global maximum.

On the same GDS the ``metalnfiller`` table of the kit's main deck (MFil.c
and MFil.a2 of Metal1 to Metal5) ran in 9 minutes on one thread and found
nothing. The width, space and grid rules of the extra rules (MFil.a1 and
MFil.b) and an overlap of fill and metal were checked on Metal1 to Metal5
with the same KLayout functions and found nothing either. That check flags
each of those rules on a small layout drawn to break them. The whole main
deck, the extra rules and LVS were not run on this GDS, and the effect of
the gap fill on the extracted capacitance was not measured. signoff-6, on
release-1's GDS with the gap fill, found no marker in any deck.
