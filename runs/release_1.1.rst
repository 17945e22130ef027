Release 1.1 work (pw-1, place-16, release-3, release-3c)
========================================================

Release 1.1 adds spare cells to the base layers and puts sign-off's power,
static drop and supply currents on the testbench's line-full window. This
record gives the runs that made and judged those changes, the first
clean release run of them, which stopped in the ECO stage, and its
continuation to the GDS (release-3c). Release 1.1 is not yet made: its
sign-off has not run to its end.

Power on the peak-workload window (pw-1)
----------------------------------------

``[power]`` in ``signoff/abr_chip.toml`` now counts activity from the
bench's ``window_start_ns`` figure to its ``window_end_ns`` figure, the
line-full window over which the ``workload`` run measures its release
rate. Before, the whole run counted (0 to 1,308,483 ns), of which the
window is 56%. ``signoff run signoff/abr_chip.toml --only power,ir
--record -j 4`` judged the release 1.0 build of 38fb1be with the window
(pw-1, 258 s for power and 457 s for IR), and ``scripts/check_em.py`` read
its supply currents. Sign-off's power log confirms the window: "activity
is counted from 527783 to 1.26256e+06 ns of the run's 1.30848e+06".

.. list-table::
   :header-rows: 1

   * - Figure, release 1.0 layout
     - Whole run (signoff-10)
     - Line-full window (pw-1)
   * - Power, slow corner
     - 53.46 mW
     - 55.02 mW
   * - Pads
     - 4.36 mW
     - 4.80 mW
   * - Static drop, VDD and VSS (limit 1.6%)
     - 0.550%, 0.376%
     - 0.560%, 0.385%
   * - Worst electromigration ratio (bar 1.0)
     - 0.568
     - 0.584

The worst ratio stays on the VSS Metal1 rail at (1621.86, 1311.37) um. It
is far from the 0.85 and the drop far from the 1.3% at which the grid was
to be strengthened, so the grid was left as it is. pw-1 renewed the power
figure of ``runs/signoff.csv`` (55.0214 mW).

The electromigration ratio's bar was misstated before: ``make check-em``
divides 1.25 times each segment's current by 60% of its LEF limit, so the
bar is 1.0. The worst ratio of 0.584 means that the worst supply wire
carries 35% of its LEF limit at 1.25 times the workload, where 60% is
allowed.

Spare cells (place-16, spares-logic-1)
--------------------------------------

The placement stage adds 31 clusters of 20 spare cells after global
placement (``flow/spares.tcl``; the floorplan chapter gives the mix, the
rule and the regions). The development build of 1c63a05 placed them
(place-16), and the release build repeated that placement bit for bit:
``place.odb`` and ``grt.odb`` of the two builds are identical.
``runs/spares.png`` shows the clusters over the placed layout of the
release build (``make spares-picture``).

Five earlier runs of the placement stage on the development build were
stopped or corrected before 1c63a05. The first took its cluster count from
every placed cell, so that the timing-driven placer's 6,500 buffers gave
38 clusters (buffers are now left out), and stopped on ODB-0369 because
``dont_touch`` was set before the tie nets were connected. The second
stopped on a wrong method name in the list of spares, and the third on the
supply pins of the ``dont_touch`` cells, which ``global_connect`` had left
unconnected (1,426 pins). The fourth put one cluster on a macro, at the
centroid of logic above and below it; each cluster now stands on the logic
cell nearest to its centroid. The fifth gave the tie cells and their nets
the same names, which Yosys cannot read back: sign-off's ``rtl``,
``structure``, ``crossings`` and ``equiv`` stopped on it, and the nets now
end in ``_net``.

On place-16, sign-off's logic checks of the placed netlist (``signoff run
signoff/abr_chip.toml --only equiv,rtl,structure,crossings -D stage=place
-j 4``, spares-logic-1) all passed with the spares in: ``structure`` 7 of
7, ``equiv`` 6 of 6, ``crossings`` 15 of 15 and ``rtl`` 6 of 6 (486 s).
``make signoff-early`` passed ``constrained``, ``exceptions`` and ``sdc``
and counted 69,415 timed endpoints (69,140 on release 1.0) and 1,626
excepted ones (1,634). ``make check-spares`` passed on ``place.odb`` (31
clusters, 806 cells, 186 of them tie cells) and ``make check-spares-bad``
failed on its one planted fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-2)
     - With spares (release-3)
   * - Placed cells, utilization
     - 44,934, 54.2%
     - 45,754, 54.5%
   * - Scan chains
     - 1,507 to 1,509 flops
     - 1,520 to 1,525 flops
   * - Setup after placement (estimate)
     - +0.009 ns
     - +0.008 ns
   * - Setup and hold after the clock trees
     - +0.084 ns, +0.031 ns
     - +0.052 ns, +0.023 ns
   * - Global route, not repaired
     - setup -0.826 ns, hold -0.409 ns
     - setup -0.934 ns, hold -0.567 ns
   * - Leaf nets at minimum width
     - 1,824
     - 1,839

The worst path at global route is the same in both, from
``u_state_access.brm_bank`` to ``param_addr``, 0.11 ns longer with the
spares. The ECO stage repairs it.

First release run (release-3)
-----------------------------

``scripts/release_run.sh 1c63a05 FOLDER`` cloned 1c63a05 into a new
folder under ``/var/cache`` at 07:26 UTC, linked an empty build folder and
ran ``make signoff`` alone; the release script of 1c63a05 runs the
command's release run only after it. For the first 25 minutes a CI run of
the same commit shared the machine (see below), and experiments of the
clock-width stage on two threads ran beside the detailed router.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis, floorplan, power grid
     - 1
     - as release 1.0
   * - placement with scan and spares
     - 7
     - identical to place-16
   * - clock trees
     - 3
     - setup +0.052 ns, hold +0.023 ns
   * - global route and macro diodes
     - 4
     - 0 overflow, 3,184 diodes; identical to the development build's
   * - detailed route
     - 79
     - 0 violations left by the router
   * - ECO
     - 3
     - stopped: DPL-0033, ``place20377`` not in a row

The ECO stage's ``repair_antennas`` leaves the gates of the nets that it
repairs ``FIRM``. Timing repair then sized ``place20377``, one such gate,
from ``sg13g2_buf_1`` up to ``sg13g2_buf_2``. It stood at the east end of
its row, so the wider cell overhung the row by 0.48 um, and legalization,
which moved only the ``LOCKED`` cells that had changed, left it there.
``check_placement`` stopped the stage. Release 1.0 had no resized
``FIRM`` gate at a row's end. ``flow/eco.tcl`` now also frees resized
``FIRM`` cells for legalization and fixes the spares again afterwards
(e369bb0).

The same build from the ECO stage on (release-3b)
-------------------------------------------------

The release clone was then checked out at e369bb0 and ``make views`` was
run in it at 09:59 UTC. The stamps of synthesis to detailed routing were
unchanged by content, so ``make`` reused those stages and started at the
ECO stage, with the clock-width stage's held view of e369bb0 to follow.

The ECO stage of e369bb0 passed the legalization where release-3 had
stopped: 981 new or resized cells were legalized and ``check_placement``
passed. Its repair round then routed 1,514 nets again and ended with 0
violations after about 95 minutes of the stage (extraction and repair
included). The router needed 30 passes: 101 to 110 markers stood from
the 7th to the 9th and 5 from the 22nd to the 29th. Release 1.0's ECO
stage routed clean in its 12th pass. One antenna round followed (17 nets, then 1, then none).

.. list-table::
   :header-rows: 1

   * - After the repair round, own extraction
     - Release 1.0 (release-2)
     - release-3b
   * - Setup, slow corner
     - +0.091 ns (total 0)
     - -0.307 ns (total -4.62 ns)
   * - Hold, fast corner
     - -0.085 ns
     - -0.145 ns
   * - Slew and capacitance pins over their limits
     - 28, 25
     - 34, 27
   * - Timing round
     - 64 cells, 119 nets
     - 211 cells, 376 nets

The timing round was still routing its 376 nets when the session had to
end, about 150 minutes into the stage (56 markers at its latest pass),
and the run was stopped there. The
stage has no result, and the clock-width stage with the new held view did
not run. The repair round leaves more setup to the timing round than on
release 1.0; whether one timing round closes it is not known.

The same build to the GDS (release-3c)
--------------------------------------

9fcba7c lets the ECO stage run a second timing round while the first
leaves a setup, hold or limit miss; it changes nothing else that a stage
reads (``git diff e369bb0 9fcba7c`` touches ``flow/eco.tcl`` and records
only). The release clone was checked out at 9fcba7c and ``make signoff``
was started in it alone at 12:51 UTC. Synthesis to detailed routing kept
their content stamps and were not run again, so the build's stages up to
``route.odb`` are still those of the clean clone of 1c63a05 (release-3).

The ECO stage repeated release-3b exactly as far as that run went, into
the passes of its first timing round: the same figures and the same
router markers pass by pass (the two logs' summary and marker lines are
identical), as the flow is deterministic at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - ECO stage, release-3c
     - Minutes
     - Figures (own extraction; setup and limits at the slow corner, hold at the fast)
   * - extraction, before
     - 2
     - setup -0.546 ns (TNS -16.31), hold -0.168 ns, 392 slew and 71
       capacitance pins, 70 antenna nets
   * - repair round
     - 115
     - 99 diodes; 2,982 wires with extended points routed again; 383
       repair buffers, 126 pins over their limits (5 drivers resized, 28
       drivers and 58 SRAM pins given ``sg13g2_buf_8``), 2 gates resized
       for setup, 382 hold buffers; 981 cells, 1,514 nets routed again, 0
       violations after 30 passes; after: setup -0.307 ns (TNS -4.62),
       hold -0.145 ns, 34 slew and 27 capacitance pins, 0 antenna nets
   * - timing round 1
     - 51
     - 11 pins over their limits (1 driver resized, 1 driver and 9 SRAM
       pins buffered), 1 gate resized, 199 hold buffers; 211 cells, 376
       nets, 2 antenna rounds, 0 violations; after: setup -0.045 ns (TNS
       -0.19), hold +0.029 ns, 29 slew and 25 capacitance pins
   * - timing round 2
     - 26
     - 4 SRAM pins buffered, no setup move found for 11 endpoints, 9 hold
       buffers; 13 cells, 24 nets, 1 antenna round, 0 violations; after:
       setup -0.043 ns (TNS -0.17), hold +0.031 ns, 26 slew and 25
       capacitance pins, 0 antenna nets
   * - whole stage
     - 193
     - 0 violations left by the router

After the repair round the worst path ran from ``u_mem_bist.background``
to ``u_cal_head``'s ``A_BIST_DIN[27]``: the repair round's hold repair had
put ten ``sg13g2_buf_1`` hold buffers on that broadcast net's trunk, three
of which each drove 0.045 pF once routed (0.36 to 0.41 ns a stage), where
the resizer had judged them by estimate. Timing round 1 mended it. After
round 2 the worst path is the one that was worst at global route, from
``u_state_access.brm_bank[0]`` to ``param_wdata[3]``, at -0.043 ns in the
stage's own extraction, with two more endpoints at -0.023 and -0.019 ns.
The second round's ``repair_timing`` found no move for it. The stage's own
extraction is not sign-off's: on release 1.0 the stage ended at +0.091 ns
and sign-off measured +0.305 ns. Whether this layout meets setup is for
sign-off to say; it has not yet judged it.

Against release 1.0's ECO stage (71 minutes, one timing round of 64
cells), the repair round took longer in the router (30 passes against 12,
with 101 to 110 markers standing from the 7th to the 9th pass and 5 from
the 22nd to the 29th) and left more to repair: 210 cells over the two
timing rounds, most of them hold buffers on SRAM data inputs.

The clock-width stage then ran with the held view of e369bb0 for the
first time in a build, and took 36 minutes (105 on release 1.0's build on
this machine): 368 markers after widening, 214 nets rerouted over three
rounds, 6 markers left by the router in round 1 and none in round 2, and 0
markers added to the unchanged layout. The final stage's own timing of the
functional mode gave setup +0.369 ns and hold +0.035 ns (release 1.0:
+0.443 and +0.037). The seal ring, the GDS with fill and the 19 view
files followed by 16:55 UTC.

.. list-table::
   :header-rows: 1

   * - Stage, this machine
     - Release 1.0 (release-2)
     - Release 1.1 build (release-3 to 3c)
   * - synthesis to detailed routing
     - 86
     - 94 (release-3, clean clone of 1c63a05)
   * - ECO
     - 68
     - 193 (release-3c; one repair round and two timing rounds)
   * - clock-width stage
     - 105
     - 36 (release-3c)
   * - final database, GDS, views
     - 11
     - 13 (release-3c)
   * - whole flow
     - 270
     - 336, in two runs of the one build

The flow alone thus took 336 minutes. Sign-off and the own checks took 124
minutes on release 1.0 and come on top, so the clean ``make signoff`` of
this build is over the 300 minutes that the release allows, by the ECO
stage: its repair round alone (115 minutes, against 42 on release
1.0) is longer than the clock-width stage that it replaced as the largest
cost. Its router needed 30 passes against 12, and the repair left 210
cells for two timing rounds (77 minutes together).

The final database holds 1,341 hold buffers (9,797.8 um2) where release
1.0's held 1,890 (13,804.0 um2), and 806 spare cells (12,992.9 um2).
Standard-cell area, fill left out, rose from 1,093,395.5 to 1,103,376.6
um2 (+0.9%); the other logic cells went from 48,365 to 48,429 and the
diodes from 3,508 to 3,509 (counted by instance name and master on both
``final.odb`` files, stats-1). ``runs/route_1.1.png`` is the routed layout
of this build (``flow/picture.py`` on its ``final.def``).

Sign-off of the release-3c build, stopped (signoff-11a)
-------------------------------------------------------

``make signoff`` went on to ``signoff run signoff/abr_chip.toml -j 8``
(signoff 1.6d) at 16:55 UTC with the own checks beside it. It was stopped
at 17:40, when ``check-spares`` had failed (below) and the kit's rule
decks were still running: the fix changes the final database, and the
decks would not have ended before this session had to land. What had
ended by then:

- 24 groups passed: ``design``, ``size``, ``structure``, ``placement``,
  ``bench``, ``crossings``, ``grid``, ``equiv``, ``antenna``,
  ``parasitics``, ``corners``, ``slack`` (57 of 57), ``coverage``,
  ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``power``,
  ``gatesim``, ``macros``, ``ir``, ``mutants``, ``rtl`` and ``lvs`` (27
  of 27). ``lock``, ``frozen`` and ``rebuilt`` were not applicable.
- Two groups were open on the two standing rows only: ``electrical`` on
  the ``u_pad_rx_clav`` load (10.25 pF against the pad's 10 pF table, in
  every mode and corner) and ``routing`` on the ``top_layer`` ``tool:``
  row (the 60 signal ports on their bond pads), which signoff 1.6d still
  fails in the same way.
- Not reached: ``drc``, ``levels``, ``goals``, ``faults`` and ``record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-10, whole run; pw-1 for the window)
     - Release 1.1 build (signoff-11a)
   * - Worst setup slack, slow corner (``func`` and ``bist``)
     - +0.305 ns
     - +0.125 ns
   * - Worst hold slack, fast corner
     - +0.076 ns
     - +0.072 ns
   * - Power on the line-full window, slow corner
     - 55.02 mW (pw-1)
     - 55.60 mW
   * - Static drop, VDD and VSS (limit 1.6%)
     - 0.560%, 0.385% (pw-1)
     - 0.55%, 0.39%

The power figure of signoff-11a is the sum of ``total_w`` over sign-off's
``power/instances.tsv`` (the same sum gives pw-1's 55.0214 mW); its power
log again counts activity from 527,783 to 1,262,563 ns. The setup slack is
0.18 ns less than release 1.0's, on the path from
``u_state_access.brm_bank`` to ``param_wdata`` that the spares lengthened
at global route; it is still met at every corner and mode.

The own checks that ended beside it: ``check-floorplan``, ``scan-shift``
(six chains of 1,519 to 1,525 flops, no mismatch) and ``scan-shift-bad``,
``xcheck`` and ``xcheck-final``, ``bench-mutants``, ``unit-bad``,
``gatesim-bad``, ``check-tm2``, ``check-clock-width`` and its bad case,
``check-insertion`` and its bad case, ``check-signal-layers`` and its bad
case, and ``bist-final`` (memory BIST on all ten macros of the 1.1
``final.v``: 2,560 writes and reads on 512 of 512 addresses each, no
error) and ``bist-final-bad`` passed. ``check-spares`` and
``check-spares-bad`` failed. ``check-em``, ``check-views``,
``ir-em-report`` and their bad cases run after the sign-off command and
were not reached.

``check-spares`` failed with 714 faults on ``final.odb``. 713 spare gates
and tie cells were no longer ``dont_touch``: ``eco.odb`` still had them
(the check found one fault there), so the clock-width stage lost them, since
its sessions read a DEF, which carries no ``dont_touch``, and its last
session writes the stage's database from one. The 714th fault was the
check's own: ``spare_17_sdfrbpq_1_1`` is clocked from ``clknet_sink_21``, a
leaf net that the clock-tree stage made when it moved sinks off a trunk
net, and the check judged tree membership by the net's name.
``check-spares-bad`` failed because its one planted fault no longer stood
alone. f6d962e mends both: the clock-width stage lists the ``dont_touch``
instances and nets of ``eco.odb`` (899: 713 instances and 186 tie nets)
and its saving session sets them again after ``global_connect``; the
check follows a flop's clock back through single-input cells to a net
named after ``core_clk``, and ``check-spares-bad`` gains a second case, a
spare flop clocked from a tied spare inverter, which it rejects with its
two faults. The saving session of f6d962e, run by hand on release-3c's
``widen.def`` with that list, wrote a database on which the new check
passed, and the new bad case failed as it should (savetest-1).

The same build with f6d962e (release-3d)
----------------------------------------

The release clone was checked out at f6d962e and ``make views`` run at
17:42 UTC. The clock-width stage's stamp changed, so it ran again from
``eco.odb``, followed by the final database, the GDS and the views.

The stage took 41 minutes and repeated release-3c's run: 368 markers
after widening, 214 nets rerouted over three rounds, 6 and then 0
markers left by the router, 0 added; its saving session set
``dont_touch`` again on 899 instances and nets. ``final.def``, the
stage's ``widen.def`` and ``final.v`` are identical to release-3c's
(SHA-256 compared), so the layout and the netlist that signoff-11a
judged are unchanged; the databases differ in ``dont_touch`` only. The
final stage gave setup +0.369 ns and hold +0.035 ns again. ``make
check-spares`` passed on the new ``final.odb`` (31 clusters, 806 cells,
186 tie cells) and ``make check-spares-bad`` rejected both of its cases.
The GDS and the views were being written when this record was made; no
sign-off has run on release-3d.

A trial of the clock-width stage with the new held view (wt-1)
--------------------------------------------------------------

Before the release build reached it, ``flow/widen.tcl`` of 9fcba7c ran
once in a scratch clone on release-3b's repair-round database (routed
clean, timing not yet repaired) as its ``eco.odb``, with the router on 4
threads and the checks on 2 (edited in the scratch clone only), beside
the release build's ECO stage. It passed in 92 minutes over three
rounds: 366 markers after widening, 219 nets rerouted, the router left 20
markers in round 1 and none in round 2, and 0 markers were added to the
unchanged layout. In round 1 the router's own passes came down from 1,453
to 2 markers; those two (Metal2 spacing between a signal net and a held
clock net, ``word_clk`` of a transmit FIFO word and ``spi_sck_core``)
stood for the last passes, where the held view of release 1.0 had kept
62. The 20 that round 1 left came from its antenna round, whose reroute
stops after its second pass (``widen_antenna_route_iterations``); round 2
cleared them.

What was not done
-----------------

- Release 1.1 was not made. Its layout exists (release-3c, and release-3d
  with the spares' ``dont_touch`` kept), but no sign-off run has ended on
  it: signoff-11a was stopped before the kit's rule decks (``drc``) and
  ``levels``, ``goals``, ``faults`` and ``record``, and the command's
  release run has not been started. ``check-em``, ``check-views``,
  ``ir-em-report`` and their bad cases have not run on a 1.1 build, so
  ``doc/ir_em_report.rst`` is still release 1.0's, averaged over the
  whole run, and there is no electromigration ratio of 1.1.
- ``runs/signoff.csv`` still holds release 1.0's figures and pw-1's power;
  a release run of 1.1 would fail its ``record`` check until it is renewed
  from a 1.1 sign-off run.
- No single clean ``make signoff`` of one commit has run from end to end.
  The 1.1 build is release-3's clean clone of 1c63a05 up to detailed
  routing, then the ECO stage and the stages after it at 9fcba7c, and the
  clock-width stage and after at f6d962e. The flow took 336 minutes in
  all; with sign-off's 124 or so on top, a clean rebuild on this machine
  takes about 460 minutes, over the 300 allowed. The ECO stage is now the
  largest part (193 minutes); its cause is named above (the repair round's
  router passes and the timing repair that estimates left to two more
  rounds) and is not yet mended.
- The stricter antenna deck has not run on a 1.1 GDS.
- The hand-off views were rebuilt on release-3c (19 files) but not checked
  against a sign-off run (``check-views``).
- CI passed on 1c63a05 in a clean clone with an empty HOME in 24.7
  minutes (``.ci/run``, ``ci: all checks passed``). The commits after it
  change flow stages after placement, ``scripts/check_spares.tcl``, the
  Makefile's ``check-spares-bad`` and records; CI runs none of those
  targets.
