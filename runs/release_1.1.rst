Release 1.1 (eaf0fb6): pw-1, place-16, release-3 to release-3e
==============================================================

Release 1.1 adds spare cells to the base layers and puts sign-off's power,
static drop and supply currents on the testbench's line-full window. This
record gives the runs that made and judged those changes, the first
clean release run of them, which stopped in the ECO stage, its
continuation to the GDS (release-3c, release-3d), and the sign-off of the
finished build (release-3e): ``make signoff`` ended SIGNOFF OPEN on the
two standing rows with every own check passing, and the command's
release run on the same build is given with it. Release 1.1 is commit
eaf0fb6, the commit at which that build was signed off; its layout was
built in steps in one clone, so no single clean ``make signoff`` of one
commit ran from end to end (see the last two sections).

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
0.18 ns less than release 1.0's and still met at every corner and mode.
(An earlier version of this record put the worst path on
``u_state_access.brm_bank``, as in release 1.0; signoff-11b's report of
the same layout, read after it, gives another, see below.)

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
The GDS and the views were being written when the session that ran it
ended, which stopped them; release-3e wrote them again.

Sign-off of the finished build (release-3e, signoff-11b)
--------------------------------------------------------

The release clone was checked out at 58bc8e3 (records only after
f6d962e) and ``make signoff`` was run in it alone at 18:56 UTC on
2026-12-27. Synthesis to the final database kept their content stamps, so
``make`` wrote the seal ring and the GDS (610 s for the stream and fill,
``final.gds`` written at 19:07) and the 19 view files (19:08), then ran
the command (``signoff run signoff/abr_chip.toml -j 8``, signoff 1.6d,
run signoff-11b) with the own checks of the layout beside it and the
checks of the run after it. ``make signoff`` exited 0 at 21:18 UTC after
141 minutes: 12 for the GDS and views, 129 for sign-off and the own
checks. For its first 45 minutes it ran alone but for the stricter
antenna deck on one thread (below); record-3e (four threads) ran beside
it from 19:41 to 20:01 and the release run (six threads, below) from
20:30, while the rule decks, the only long work left, kept the load at
three to seven.

record-3e: ``runs/signoff.csv`` still held release 1.0's figures, and
release 1.1's setup slack differs from them by 0.18 ns, more than 2% of
the period, so the ``record`` check would have failed on them. ``signoff
run signoff/abr_chip.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record
-j 4`` on the same build (19:41 to 20:01) wrote 23 figures; the file was
committed as eaf0fb6 and the clone checked out there while signoff-11b
was in its rule decks (the commit changes that file alone, and no stage
reads it).

signoff-11b ended **SIGNOFF OPEN**: 27 checks passed, ``routing`` and
``electrical`` open on their pending rows only, none failed; ``lock``,
``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable (no
locked copy in the clone, nothing frozen, rebuilt or listed). ``drc``
passed every deck, the kit's extra decks included, in 6,877 s; ``lvs`` 27
of 27 items (2,654 s); ``slack`` 57 of 57; ``antenna`` passed;
``record`` 25 of 25 figures within 2% of eaf0fb6's ``runs/signoff.csv``.
``routing`` kept the ``top_layer`` ``tool:`` row, tried again with
signoff 1.6d as the command's notes ask: 60 nets above Metal5, the first
``bist_mode`` on TopMetal2 at (649.000, 105.000) um, the signal ports on
their bond pads as before. ``electrical`` kept ``u_pad_rx_clav/pad`` at
10.25 pF against 10 pF (10.24 pF at the typical and fast corners) in
every mode and corner, and no other pin.

Worst slack (ns) per mode and corner, setup and hold, from signoff-11b:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow: setup, hold
     - Typical: setup, hold
     - Fast: setup, hold
   * - ``func``
     - +0.125, +0.265
     - +3.435, +0.161
     - +4.130, +0.072
   * - ``shift``
     - +4.169, +0.264
     - +6.032, +0.161
     - +7.082, +0.072
   * - ``bist``
     - +0.125, +0.265
     - +3.435, +0.161
     - +4.130, +0.072

Every own check passed, each bad case failing as it should:
``check-floorplan`` (six chains of 1,520 to 1,525 flops, six lockup
latches), ``scan-shift`` (every chain shifted on ``final.v``, no
mismatch) and ``scan-shift-bad``, ``xcheck`` and ``xcheck-final``,
``bench-mutants``, ``unit-bad``, ``gatesim-bad``, ``check-tm2`` (0
markers, closest run 5.000 um), ``check-clock-width`` (782 trunk nets, 0
narrow of 9,425 segments) and its bad case, ``check-insertion`` (2.888 ns
core, 2.504 ns port, 1.280 ns spi at the slow corner) and its bad case,
``check-signal-layers`` (no signal wire above Metal5) and its bad case,
``check-spares`` (31 clusters, 806 cells, 186 tie cells) and both bad
cases, ``bist-final`` (all ten macros of the 1.1 ``final.v``, 2,560
writes and reads over 512 of 512 addresses each, no error, BIST_RESULT
0x00010000) and ``bist-final-bad``, and after the command ``check-em``,
``check-views`` (largest difference +0.083 ns, ``rx_clav`` clock to
output at the typical corner, within 0.1 ns) and its bad case, and
``ir-em-report`` with its bad case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-10, whole run; pw-1 on the window)
     - Release 1.1 (signoff-11b, window)
   * - Placed cells, standard-cell area
     - 53,763, 1,093,395.5 um2
     - 54,085, 1,103,376.6 um2
   * - Wire length, vias
     - 4,471,333 um, 436,811
     - 4,520,525 um, 445,191
   * - Worst setup, slow corner (``func``, ``bist``)
     - +0.302 ns
     - +0.125 ns
   * - Worst hold, fast corner
     - +0.075 ns
     - +0.072 ns
   * - Clock-pin slew, typical corner (at most 150 ps)
     - 72.2 ps
     - 67.5 ps (``spi_miso_core``), 0 of 9,151 pins over
   * - Timed and excepted endpoints
     - 69,140 and 1,634
     - 69,415 and 1,626
   * - Power, slow corner
     - 53.46 mW (55.02 mW on the window, pw-1)
     - 55.60 mW (pads 4.79 mW)
   * - Static drop at the workload, VDD and VSS (limit 1.6%)
     - 0.550%, 0.376% (0.560%, 0.385%, pw-1)
     - 0.551%, 0.390%
   * - Worst electromigration ratio (bar 1.0)
     - 0.568 (0.584, pw-1)
     - 0.654, VSS Metal1 at (1641.54, 1250.96) um

The worst setup path of signoff-11b (``func`` and ``bist``, slow
corner, +0.125 ns) runs from ``u_mem_bist.expect_pipe[2]`` to
``bist_fail[3]``: the expected-data bit fans out through a buffer tree
whose last two stages are ``sg13g2_buf_1`` cells driving 70 and 142 fF
(0.60 and 0.86 ns) into the BIST compare gates. Release 1.0's worst path,
from ``u_state_access.brm_bank[0]`` (to ``param_addr[1]``, +0.302 ns),
comes next on 1.1 at +0.181 ns (to ``param_wmask[33]``). On release 1.0
the same start and end point had +0.307 ns through the same buffer tree;
on 1.1 the worst branch runs through another compare gate,
``_30989_`` (``sg13g2_nand3_1``), which drives 61 fF in 1.10 ns. Why this
branch is slower on 1.1 was not looked into.

On the same window (pw-1 on release 1.0's layout against signoff-11b),
power rose by 0.58 mW (1.1%): 0.20 mW in the clock network and 0.39 mW
in the sequential cells, with the combinational cells, the macros and
the pads within 0.01 mW of before. The 93 spare flip-flops are clocked
and on the scan chains, so they draw clock power though their data
inputs are tied. The worst electromigration ratio rose from 0.584 to 0.654 and
moved to another Metal1 rail under the central band, (1641.54, 1250.96)
um: at 1.25 times the workload that rail carries 39% of its LEF limit,
where 60% is allowed. It stays under the 0.85, and the drop under the
1.3%, at which the grid was to be strengthened, so the grid is as
before. ``doc/ir_em_report.rst`` was regenerated by ``make
ir-em-report`` in this run; it names the layout's commit from the
build's stamp, f6d962e, the last commit whose changes a stage of this
build read (58bc8e3 and eaf0fb6 differ from it in records and
``runs/signoff.csv`` only).

The release run (release-check-4)
---------------------------------

``signoff run signoff/abr_chip.toml --release -j 6 --out
build/signoff_release`` ran on the same build at eaf0fb6 from 20:30 to
21:26 UTC (56 minutes), started while signoff-11b was in its rule decks
with the load at about three; the two runs together kept the load under
the 15 cores. It ended **SIGNOFF FAIL** on ``routing`` (the ``top_layer``
``tool:`` row) and ``electrical`` (the ``rx_clav`` pad load) alone: an
open row fails a release run, as the command's help says. Its other 27
checks passed: ``record`` with 25 of 25 figures, ``drc`` without the
kit's extra decks (the release bars leave them out above 10,000 cells) in
3,338 s with 965 Pad.fR markers where the bond pads meet their I/O cells
inside black boxes not counted, ``lvs`` 27 of 27, ``slack`` 57 of 57.
These two rows hold the release run, as they held release 1.0's
(release-check-3); while they stand it cannot pass.

The stricter antenna deck (antenna-strict-5)
--------------------------------------------

The kit's antenna deck with no credit for a diode that only a higher
metal joins (the copy that ``signoff help closing`` gives) ran on the
release GDS with KLayout on one thread, at low priority, from 19:09 to
20:51 UTC (103 minutes). It marked six gate areas of three nets, each
counted again on every layer above the one where it is first marked:

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - Cell, input net
     - Cumulative ratio (limit 200, 220 may stand)
   * - (888.54, 1108.30), (888.54, 1109.88)
     - ``hold30090`` (``sg13g2_buf_1``), ``u_core.rate_wdata[79]``
     - 200.47, of which 196.2 on Metal3
   * - (1658.59, 832.08), (1657.97, 834.16)
     - ``_38057_`` (``sg13g2_a22oi_1``)
     - 200.59, 1.6 on Metal2 and 1.4 on Metal3, the rest above
   * - (1422.43, 1179.84), (1421.81, 1181.92)
     - ``_38137_`` (``sg13g2_a22oi_1``)
     - 200.04, 0.6 on Metal2 and 1.1 on Metal3, the rest above

The cells were found by the gate positions on ``final.odb``; which input
of the two AND-OR-invert gates carries the ratio was not resolved. None
of release 1.0's three nets comes back: its places, among them
``place20698`` on ``u_core.param_rdata[142]`` with 183.6 on Metal2, are
not marked on the 1.1 GDS. The new three lie 0.04 to 0.59 over 200 and
under the 220 that the help lets stand, and sign-off's ``antenna`` check
(the kit's deck) passes them, so they were not mended in this release.

Stage minutes of the release 1.1 build
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage, this machine
     - Release 1.0 (release-2)
     - Release 1.1 build
   * - synthesis to detailed routing
     - 86
     - 94 (release-3, clean clone of 1c63a05)
   * - ECO
     - 68
     - 193 (release-3c at 9fcba7c; one repair round and two timing rounds)
   * - clock-width stage
     - 105
     - 41 (release-3d at f6d962e; 36 in release-3c)
   * - final database
     - with the GDS
     - 1 (release-3d)
   * - seal ring, GDS and fill, views
     - 11 with the final database
     - 12 (release-3e)
   * - sign-off and the own checks
     - 124
     - 129 (release-3e)
   * - ``make signoff`` in all
     - 394
     - 470, in four runs of the one build

A clean ``make signoff`` of release 1.1 on this machine would thus take
about 470 minutes, over the 300 that the release allows. The clock-width
stage, 105 minutes on release 1.0's build, now takes 36 to 41; the ECO
stage, 68 minutes on release 1.0's build, took 193 on this one and is now
the cause. Its repair round alone took 115 minutes, the router needing
30 passes (101 to 110 markers from the 7th to the 9th, 5 from the 22nd to
the 29th; release 1.0's routed clean in its 12th), and the hold repair,
judged by estimate, left two timing rounds (77 minutes) to mend slow
``sg13g2_buf_1`` chains on the BIST background nets and SRAM data inputs.
That was not mended in this release.

The ECO stage's log (release-3c) shows where its minutes went: eight
runs of the detailed router took about 156 of the 193. The repair round's
first run took 81 minutes over 30 passes: passes 0 to 7 brought 13,043
markers down to 104 in 23 minutes, and passes 8 to 29 spent 58 more on
101 markers down to none, 5 of them standing from pass 21 to pass 26.
Release 1.0's same run took 26 minutes over 12 passes (12,975 markers, 4
from pass 8). Its two antenna reroutes took 14 and 6 minutes, timing
round 1 three runs of 19, 12 and 7 minutes, and timing round 2 two of 8.5
and 7.9. Each timing round thus costs a first reroute and one or two
antenna reroutes after it, so the hold buffers that the repair round
sized by estimate, which made the two rounds necessary, cost about 54
minutes of router time, and the stubborn tail of the first run about 58.

The hand-off views without the inputs' driving cell (vdrv-1)
------------------------------------------------------------

``sdc/abr_chip.sdc`` gives every input, the clock ports among them,
``set_driving_cell -lib_cell sg13g2_buf_4``, and ``flow/views.tcl``
writes the Liberty views under it. To measure what that puts into the
views, ``flow/views.tcl`` ran again in a scratch clone of e2e2e3d whose
``sdc/abr_chip.sdc`` had that one line deleted, on the release build's
``final.odb`` and ``final.spef``, for the slow and typical corners, and
the 91 timing groups of each view were compared with the released ones
(for each group, the largest difference over its table values; run
vdrv-1, not a make target, nothing committed from it):

.. list-table::
   :header-rows: 1

   * - Arcs, released view minus view without the driving cell
     - Slow corner (ns)
     - Typical corner (ns)
   * - clock to output from ``port_clk`` (24 outputs)
     - +0.302
     - +0.183
   * - clock to output from ``spi_sck`` (``spi_miso``)
     - +0.361
     - +0.235
   * - clock tree paths, maximum and minimum (3 clocks)
     - +0.245 to +0.360
     - +0.149 to +0.235
   * - setup and hold of the inputs
     - -0.002 to +0.116
     - -0.018 to +0.084

The released views thus count the modelled board driver into the clock
ports: their clock-to-output delays are 0.30 to 0.36 ns longer at the slow
corner than the chip's own from its clock pins. An integrator who applies
the board's own clock driver as well counts it twice: pessimistic for
setup at the receiving device, and optimistic for its hold by the same
amount. ``check-views`` does not see it, because sign-off's timing reads
the same SDC. The views were not changed in this release; writing them
without the driving cells needs ``check-views`` to compare against a
timing without them too.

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

- No single clean ``make signoff`` of one commit ran from end to end. The
  release 1.1 build is release-3's clean clone of 1c63a05 with an empty
  build folder up to detailed routing, then the ECO stage and after at
  9fcba7c (release-3c), the clock-width stage and after at f6d962e
  (release-3d), and the GDS, views and sign-off at 58bc8e3 and eaf0fb6
  (release-3e), each continuing the one build. At each checkout ``make``
  judged every stage by the content stamps of its inputs and ran only
  those whose inputs had changed, and the changes between those commits
  touch no input of the stages that were kept (``flow/eco.tcl``,
  ``flow/widen.tcl``, ``flow/widen_session.tcl``, a check script, the
  Makefile's bad case and records). A clean rebuild of eaf0fb6 would
  therefore run the same stages on the same inputs; that it would give the
  same layout rests on the flow repeating exactly at its fixed thread
  counts (release-3c repeated release-3b's ECO repair round marker for
  marker, release-3d repeated release-3c's clock-width stage, its DEF and
  netlist identical byte for byte), not on a run.
- The rebuild is not within 300 minutes: the stages add up to about 470
  minutes on this machine (table above), the ECO stage (193) the largest.
  Its cause is named above and was not mended in this release.
- The command's release run cannot pass while the two pending rows stand
  (an open row fails a release run).
- The stricter antenna deck's three nets (200.04 to 200.59) were not
  mended; they are not release 1.0's and lie under the 220 that may
  stand.
- The hand-off Liberty views are still written from the functional SDC
  with ``set_driving_cell sg13g2_buf_4`` on every input, so their
  clock-to-output arcs carry 0.30 to 0.36 ns of modelled board driver at
  the slow corner (vdrv-1 above). ``check-views`` cannot see it, since
  sign-off reads the same SDC.
- CI passed on 1c63a05 in a clean clone with an empty HOME in 24.7
  minutes (``.ci/run``, ``ci: all checks passed``), and after the stop
  that landed 58bc8e3 in 1,232 s; ``.ci/run`` in a clean clone of
  e2e2e3d with an empty HOME passed in 1,503 s (ci-12). CI runs no target
  after placement.
