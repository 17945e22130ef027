Release 1.1 work (pw-1, place-16, release-3)
============================================

Release 1.1 adds spare cells to the base layers and puts sign-off's power,
static drop and supply currents on the testbench's line-full window. This
record gives the runs that made and judged those changes, and the first
clean release run of them, which stopped in the ECO stage. Release 1.1 is
not yet made: its sign-off has not run.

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

What was not done
-----------------

- Release 1.1 was not made. No clean ``make signoff`` of a 1.1 commit
  has reached the GDS, so there is no signoff-11, no release run of the
  command, no own check on a 1.1 final database (memory BIST on the final
  netlist among them), no hand-off views and no IR and EM report of 1.1.
  ``doc/ir_em_report.rst`` is still release 1.0's, averaged over the whole
  run.
- The time of a clean rebuild was not measured. release-3 reached the
  ECO stage in 94 minutes (detailed routing 79), as release 1.0's build
  did in 86. On release 1.0 the ECO stage took 68 minutes and the
  clock-width stage 105, of which about 19 minutes in each of its three
  rerouting sessions went to passes over the markers of the held view
  (``runs/clock_width.rst``, hx-1 to hx-4).
- The stricter antenna deck has not run on a 1.1 GDS, since none exists.
- The change that the spares cause in hold buffers, final utilization and
  signed-off timing is known only up to global routing (table above),
  since no 1.1 build has passed the ECO stage.
- CI passed on 1c63a05 in a clean clone with an empty HOME in 24.7
  minutes (``.ci/run``, ``ci: all checks passed``), beside the first
  stages of release-3. The commits after it change ``flow/eco.tcl``,
  ``flow/widen_session.tcl`` and records, which CI does not run.
