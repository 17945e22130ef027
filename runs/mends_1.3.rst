Mends after release 1.2: mend-1 to mend-4, fn-13, fn-14, cov-14, grt-13 to grt-18
====================================================================================

Five faults of release 1.2 are mended for the next layout: a fill of a
connection that is in a list lost the connections behind it, connections
below TCR sent tokens and in-rate forward RM cells, a reset of one domain
could lock the other domain's UTOPIA port or token accounting, the
monitor's keep-out was short of a fifth of the core width, and the SPI
inputs were timed from the wrong edge. Release 1.2's BIST complement is
part of ``rtl/`` since 03fcef6, so the full flow lays out one RTL again.
Each fault has a test that fails on release 1.2 and passes after the mend
(review rows F12 to F16 of ``doc/design_review.rst``).

Tests on release 1.2 and after the mends (mend-1 to mend-4)
-----------------------------------------------------------

mend-1 ran the new tests on the RTL of 03fcef6 (release 1.2's RTL); mend-2
ran them on the merged RTL of 97fcb9c. mend-3 is the bad case of the
floorplan check and mend-4 the SPI budget check and its bad case, both on
the placed database of d89a692 (release 1.2's RTL).

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 (mend-1, mend-3, mend-4)
     - After the mends (mend-2 to mend-4)
   * - ``queues`` run, fill on the overflow chain and in a calendar list
     - FAIL: "connection 109 got 0 tokens after the fill of 108 in the
       overflow chain with SCHED_EN 0, expected 1" (110, 111 too), and
       "connection 301 got 0 tokens after the fill of 300 in a calendar
       list"
     - PASS
   * - ``lowrate`` run, eight connections below TCR linked by increments
     - FAIL: "in-rate forward RM cell of connection 1607, whose ACR is
       below the TCR of 10 cells/s", "token of connection 1608"
     - PASS
   * - Unit bench ``tcr`` and ``low``
     - FAIL: "conn 1807 below TCR (overflow chain): 1 tokens"; ``low``
       expected the old behaviour and was corrected
     - PASS, 21 of 21 unit tests
   * - ``make split-reset`` (``split-reset-bad`` builds 03fcef6)
     - FAIL in every place: 14 splits injected, 7 runs failed, each on a
       split (``rx_clav`` answered 0 to 2,000 polls; no token cell after
       the reset; tokens of a connection never set up; ``FILL_RANGE``
       neither its old nor its new value), 101 s
     - PASS: 0 splits to inject, 0 runs failed, 40 s of runs
   * - ``check-floorplan``, case ``monitor_short``
     - the 426 um monitor: "monitor is 426.0 x 426.0 um, 0.199 of the core
       width"
     - PASS on grt-18's placement, 0.200 (428 um on a 2,138.40 um core)
   * - ``check-spi-budget`` (``func`` and ``bist``)
     - the old SDC: both inputs "launched by the rise edge at 0.000 ns"
     - PASS: launched by the falling edge at 50 ns, captured at 100 ns

On the merged RTL lint, the bench (9 of 9 runs, 36.9 s), the unit bench
(21 of 21) and the four-state simulation passed.

Causes and mends
----------------

The fill wrote its parameter word under the full field mask, with next 0
and revolutions 7, so a listed connection left its list behind it and was
linked a second time by its next queue-count message. The fill now leaves
both fields as they are (3d833df). The releaser took the out-of-rate choice
only from the walker's draw, carried as a flag in the due queue, and every
other way into the queue brought the flag clear. It now compares the ACR
that it reads with TCR on every release (ba075be). A reset of one domain
cleared the cell FIFOs' other side, and the SPI link, at once, so that a
running reader could take its inputs in two states in one edge. Each clear
now reaches the other domain through a synchronizer and acts on that
domain's clock (791ea20, a382ebc). The monitor view is 428 um (3c7812f),
and the SPI inputs count their 40 ns from the falling edge (d89a692).

Function checks (fn-13, fn-14, cov-14)
--------------------------------------

fn-13 (``make signoff-function`` on 97fcb9c): lock, design, bench,
coverage and mutants passed; mutants 96.7% (29 of 30) with one survivor,
mutant 12, bit 7 of the zero answer that ``spi_bridge`` gives a request cut
off by a core reset::

    note: survivor 12 (all): rtl/spi_bridge.sv:91: bit 7 of a constant inverted in 'ack_rdata <= '0;'

The ``resets`` run now reads across a core reset (5cd3f14) and requires
zero. fn-14 (``--only bench,mutants`` on 5cd3f14): 30 of 30 and 20 of 20
caught. cov-14 (6830023): lines 99.498%, branches 98.66%.

The SPI window at the end of a core reset was measured on the RTL at the
top level (1,746 accesses, the request edge swept across the reset's end
in steps down to 0.05 ns): a request before the third rising edge of
``core_clk`` after the release is lost, a later one is served, and none is
partial or replayed. The interface states it with one cycle more for
metastability (5f4ade1).

Global route of the merged RTL (grt-13 to grt-18)
-------------------------------------------------

The first global route of the merged RTL stopped on GRT-0116 with 11
overflows, all in five gcells at (1728-1742, 1087-1109) um, where the
``u_rate3`` pin channel opens into the central band::

    Metal3   1090680   282823   25.93%   2 / 0 / 4
    Metal5   1342334    81784    6.09%   3 / 0 / 5
    Total    4215338   668919   15.87%   5 / 2 / 11

The nets there were ``rate_rdata``, ``rate_wdata`` and ``macro_dout``
nets of ``u_rate3`` and nets of logic that the placer had put inside the
channel (``net15797``, a ``sg13g2_buf_1`` at (1421, 1053) um driving a gate
at (1953, 1136) um). The channel held 249 capture flops, 127 muxes, 130 tie
cells and 323 repair buffers at 31% of its area.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, from grt-13's tree stage
     - Overflow
     - Setup, hold at global route (ns)
   * - grt-13
     - none (channels at 50%)
     - 11
     - stopped
   * - grt-14
     - Metal3 derated 0.2 instead of 0.25
     - 9, the same gcells
     - stopped
   * - grt-15
     - no Metal2 and Metal3 derate in each macro's halo (region adjustment)
     - 12; the region adjustment raised Metal2's resource fifteenfold
     - stopped
   * - grt-16, grt-17
     - 100 congestion rounds; grt-17 with 10% critical nets
     - 0
     - -11.001 (``rate_wdata[202]`` to ``u_rate3`` ``A_DIN[10]``, 5.19 ns
       of detour), -0.400
   * - grt-18
     - channels at 35% (floorplan to global route again)
     - 0
     - -1.649 (an ``o21ai_1`` on a long net to ``param_wdata[158]``), -0.422

grt-18's placement had WNS +0.031 ns and its tree stage +0.062 ns and
+0.035 ns hold; its global route has 5.84 m of wire. The 35% channels are
in 10d3010. The flow from grt-18 on is recorded below as it runs.

Detailed routing, ECO stage and clock-width stage (route-14, eco-14, widen-6)
------------------------------------------------------------------------------

route-14 (grt-18's database, 12 threads) routed 4.61 m of wire in 43
minutes with no marker left after 22 passes (38 at the 13th, 2 at the
21st).

eco-14 took 41 minutes, against 193 on release 1.1's build (review row
F8), with one repair round and one timing round::

    eco: before, setup -1.494 ns (total -1.895 ns), hold -0.174 ns, 430 slew and 52 capacitance pins, 59 antenna nets
    eco: 1541 new or resized cells
    eco: 2457 nets to route again
    eco: after, setup 0.084 ns (total 0.0 ns), hold -0.053 ns, 52 slew and 25 capacitance pins, 0 antenna nets
    eco: timing round 1, 217 new or resized cells
    eco: after_timing1, setup 0.032 ns (total 0.0 ns), hold 0.017 ns, 25 slew and 25 capacitance pins, 0 antenna nets
    eco: 0 violations left by the router after 41 minutes

The 25 slew and capacitance pins left are those that the stage counts
with the pads; its own count without them (``limit_pins``) was 27 SRAM
pins before the timing round, each buffered at the pin. Whether any core
pin is left over a limit was not read before the stage after it stopped.

widen-6, the clock-width stage, drew 1,859 segments, 4,067 patches and
7,980 vias at the rule's width; its first round left 15 markers that the
unchanged layout does not have (shorts on Metal2 and Metal3 beside the
widened pieces, for example ``net21852`` at (1095.3, 888.6) um), and the
routing session of its second round stopped with a segmentation fault
while the router read the held DEF::

    Signal 11 received
     2# drt::io::Parser::updateNetRouting(drt::frNet*, odb::dbNet*) in /usr/local/bin/openroad.bin
     3# drt::io::Parser::addNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    Error: widen.tcl, 112 widen: a session failed (log build/flow/widen/route.hold_2.log)

widen-7 ran the stage again on the same database (12 threads) and
stopped the same way at the same point, so the crash repeats. Round 2
routes the ten nets that round 1's markers name, and one of them is a pad
net, ``tx_data_pad[3]``; the other nine are core nets (``net21852``,
``net27721``, ``net27722``, ``net30028``, ``_17781_`` and others). Whether
the parser stops on the pad net was not shown. No final database, GDS,
views or sign-off run exist yet for the mends.

The cause of the crash (widen-8)
--------------------------------

Round 1's markers included three on one clock net alone,
``clknet_8_115__leaf_core_clk_core_regs``, on Metal2 at (1399.40,
1098.50) um: a gap of 80 by 70 nm between the corner of its widened
segment and the corner of a pin-access patch. The fill step drew each such
gap as a patch of the marker's own box. Those patches touch the two shapes
only at their corners, so the check after round 1 found Min Width and
Metal Spacing markers on them, one of the latter with a box of zero
height. Round 2's fill turned that box into a patch of no area
(``RECT ( 0 0 80 0 )`` in ``filled_2.def``). The rerouting session holds
each clock shape as a special box; a box of no width gives the router a
width of zero, and the router's DEF reader then takes a layer's default
width from an unset layer name, which is where the crash is (read in the
router's source, ``io::Parser::updateNetRouting``; not traced in a
debugger). The pad net among round 2's victims had nothing to do with it.

Commit ed7956b draws each gap patch as a square of the rule's width on
its layer (400 nm on Metal2 to Metal5), centred on the gap, so that it
overlaps the shapes on both sides, drops repeated patches, and makes the
session stop with the net's name on any held shape of no area.

widen-8 ran the stage of ed7956b on eco-14's database (development build,
12 threads for routing, 6 for each check) in 16 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Check before and after widening
     - 1 marker on the unchanged layout (a Metal2 spacing marker of the
       core net ``_13256_`` alone at (1667.24, 2066.13) um), 362 on the
       widened one
   * - Round 1
     - 20 gaps filled, 198 nets rerouted (10 markers left in the router's
       own view), 3 nets over an antenna ratio mended in one round
   * - Round 2
     - 10 nets rerouted (0 markers left in the router's view); check: 0
       markers not in the unchanged layout
   * - Result
     - ``widen.odb``, 205 nets rerouted, 0 nets over an antenna ratio

Final database and sign-off of the development build (signoff-13)
-------------------------------------------------------------------

``make signoff`` at 244b19a in the development build (stages up to the
ECO from 10d3010, whose inputs are the same, by their content stamps; the
clock-width stage widen-8) wrote the final database (setup +0.183 ns,
hold +0.002 ns in the flow's own extraction), the GDS and the views, and
ran ``signoff run signoff/abr_chip.toml -j 8`` with the own checks beside
it. signoff-13 ended SIGNOFF FAIL:

- ``crossings`` failed: the first stage of the new reset synchronizer
  ``u_core.u_clav_reset`` fed ``scan_lockup_0`` as well as its second
  stage. The scan stitching kept synchronizer flops off a chain's end
  only, and this one came last among its chain's ``core_clk`` flops
  (review row F17; mended in 9cc01f4, and the floorplan check now fails on
  it, 7268ab8).
- ``drc`` failed on one rule of the density deck: Metal2 and its fill
  cover 24.869% of the window (2000, 2000) to (2800, 2800) um, against a
  minimum of 25%. The window holds the whole 428 um monitor, which carries
  no Metal2, and most of it is pad ring. A count of the same GDS on 100 um
  steps (a KLayout script over Metal2 and its fill, not the deck) gave
  24.107% at (1900, 2000) as the lowest window.
- ``record`` failed on five figures against release 1.2's: cell area
  1,127,500 um2 (1,103,400), excepted endpoints 1,478 (1,626), power
  60.00 mW (55.60), synthesized cells 31,864 (31,136) and wire 4.633 m
  (4.521 m). Power by sign-off's instance table: 29.94 mW in 3,094 clock
  tree cells, 21.86 mW in 9,146 flops, 4.79 mW in the pads, 2.32 mW in
  the other logic, 0.99 mW in the macros. Release 1.2's table was not kept,
  so where the 4.4 mW came from was not found.
- Passed: LVS 27 of 27, ``slack`` 57 of 57, ``equiv``, ``rtl``,
  ``gatesim`` 18 of 18, ``bench`` 14 of 14, ``mutants``, ``coverage``,
  ``ir``, ``power``, ``antenna``, ``structure``, ``placement``, ``sdc``,
  ``clocks``, ``constrained``, ``exceptions``. Open on the two standing
  rows (``rx_clav``'s 10.25 pF and the ``top_layer`` tool row).

Own checks beside it: ``check-floorplan``, ``check-spi-budget`` and its
bad case, ``scan-shift`` and its bad case, ``xcheck``, ``xcheck-final``,
``bench-mutants``, ``unit-bad``, ``gatesim-bad``, ``check-tm2``,
``check-clock-width``, ``check-insertion``, ``check-signal-layers``,
``check-spares`` and ``bist-final``, each with its bad case where it has
one, passed. ``check-views`` failed: the hand-off Liberty model of
``rx_clav`` is 0.040 to 0.042 ns earlier than the timing of the layout at
the slow corner, on the pad's data pin, where 0.001 ns is allowed (0.026
ns at the fast corner). On this layout ``rx_clav_core`` reaches the pad
through ``place21846`` (``sg13g2_buf_2``) over 0.134 pF of wire, and the
pad's input slew rises from 0.432 ns at the buffer to 0.584 ns at the
pin; the model's figure matches the pad delay at about the buffer's slew.
That ``write_timing_model`` leaves out the wire's slew degradation is a
reading of the two figures, not traced in the tool. The rest of the own
checks did not run: the commit of 9cc01f4 into the same clone made the
next check's ``make`` rebuild the flow from placement in this build, and
that rebuild and the checks after it were stopped; signoff-13 itself ran
to its end on the files that it had read.

Metal2 fill near the monitor (fill-1, fill-2)
---------------------------------------------

The GDS stage was run again on signoff-13's ``final.def`` in a scratch
folder, with ``flow/fill.py`` changed, and Metal2 with its fill was counted
by a KLayout script in every 800 um window on 100 um steps (the density
deck itself was not run on these files):

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 tiles
     - Window (2000, 2000) um
     - Lowest window
     - Whole die
   * - signoff-13's GDS
     - 3.0 um, 0.5 um apart, 1.0 um from wires
     - 24.869%
     - 24.107% at (1900, 2000)
     - 40.52%
   * - fill-1
     - 0.42 um apart
     - 25.393%
     - 24.530% at (1900, 1900)
     - 41.12%
   * - fill-2
     - 0.42 um apart, 0.8 um from wires
     - 25.374%
     - 24.508% at (1900, 2000)
     - 41.05%

The kit's density deck steps its windows by 400 um from the die's lower
left corner and adds a row and a column that end on the die's upper and
right edges (read in the deck's source), so it judges windows from 0, 400,
..., 2000 and 2100 um and not those from 1900 um. dcc6aae takes fill-1's
spacing. The windows from 1900 um stay under 25% by the script's count; the
deck does not judge them.

Release run of the mends (release-6), as far as it went in this session
-----------------------------------------------------------------------

``BESIDE=1 scripts/release_run.sh 9cc01f4 /var/cache/release_15``: a clean
clone of 9cc01f4 with an empty build folder. Before its GDS stage the
clone was moved to dcc6aae (the Metal2 fill spacing and the floorplan
check's new case); every stage before the GDS has the same inputs in both
commits, as the content stamps show, so the stages up to the final
database are those of dcc6aae too. The sign-off command's release run
beside ``make signoff`` was stopped before it started, to leave the cores
to the flow. The flow shared the machine with signoff-13's decks, with a
second routing of the same design in the development build (see
signoff-13) until 04:01 UTC, with the fill trials and with ci-15, so its
minutes are longer than a run alone would take.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes (UTC end)
   * - Synthesis to global route
     - placement WNS +0.031 ns, 54.6% utilization; six chains of 1,521 to
       1,525 flops, 6 lockup latches, no synchronizer flop ahead of one
       (``check-floorplan`` of 7268ab8 on this ``place.odb`` passes, and
       its ``sync_before_lockup`` case fails); global route WNS -1.668 ns,
       hold -0.441 ns
     - 8 (03:36)
   * - Detailed routing
     - 0 markers
     - 98 (05:14)
   * - ECO stage
     - before: setup -1.358 ns, hold -0.134 ns, 442 slew and 61
       capacitance pins, 55 antenna nets; repair round (1,508 new or
       resized cells, 2,465 nets rerouted): setup -0.085 ns, hold -0.249
       ns; timing round 1: setup -0.012 ns, hold -0.070 ns; timing round
       2 (61 cells, 119 nets): setup -0.020 ns, hold +0.038 ns in the
       stage's own extraction; 0 markers, 0 antenna nets
     - 85 (06:39)
   * - Clock-width stage
     - 1,783 segments, 4,107 patches, 8,014 vias widened; round 1 left 3
       markers, round 2 none; 182 nets rerouted, 0 antenna nets
     - 14 (06:53)
   * - Final database
     - setup +0.170 ns, hold +0.032 ns in the flow's extraction; the
       build's commit stamp reads dcc6aae
     - 2 (06:55)
   * - GDS and views
     - written; a KLayout count of Metal2 and its fill gave 25.365% in the
       density deck's window from (2000, 2000) um and 24.540% at (1900,
       1900) um, which the deck does not judge; 41.11% over the die
     - 6 (07:01)

The layout picture ``runs/route_release6.png`` is drawn by
``flow/picture.py`` from this build's ``final.def``.

Its sign-off run (``signoff run signoff/abr_chip.toml -j 8`` from ``make
signoff``, signoff-14) had, by 07:20 UTC, passed ``crossings`` 17 of 17
(the mend of row F17), ``slack`` 57 of 57, ``equiv``, ``rtl``, ``bench``
14 of 14, ``gatesim`` 18 of 18, ``mutants``, ``coverage``, ``structure``,
``placement``, ``antenna``, ``grid``, ``parasitics``, ``corners``,
``clocks``, ``exceptions``, ``constrained``, ``sdc``, ``macros``,
``power`` and ``ir``, with ``electrical`` and ``routing`` open on the two
standing rows alone. ``lock`` was not applicable, since the clone stands
where no specification lock lies beside it. Worst slack by sign-off's
timing tables (``timing/MODE/CORNER/sta.tsv``), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow: setup, hold
     - Typical: setup, hold
     - Fast: setup, hold
   * - ``func``
     - +0.117, +0.320
     - +3.365, +0.159
     - +4.127, +0.079
   * - ``shift``
     - +4.315, +0.320
     - +6.111, +0.159
     - +7.125, +0.079
   * - ``bist``
     - +0.117, +0.320
     - +3.365, +0.159
     - +4.127, +0.079

Power on the line-full window is 60.06 mW by the sum of sign-off's
instance table (55.60 mW on release 1.2). The own checks beside it had
passed, by then, ``check-floorplan``, ``check-spi-budget`` and its bad
case, ``scan-shift`` and its bad case, ``xcheck``, ``xcheck-final``,
``bench-mutants``, ``unit-bad``, ``gatesim-bad``, ``check-tm2``,
``check-clock-width``, ``check-insertion``, ``check-signal-layers`` and
``check-spares``, each with its bad case where it has one.

By 07:38 UTC signoff-14 had also passed LVS, 27 of 27 (1,775 s); DRC and
``record`` had not ended. The own checks ``bist-final`` and its bad case
and ``bist-escape`` passed. ``check-views`` failed as on signoff-13:
``rx_clav``'s model is 0.042 and 0.040 ns earlier than the layout's
timing at the slow corner (rise and fall from the rising edge), 0.003 ns
at the typical and 0.027 ns at the fast corner, where 0.001 ns is allowed.
``check-views-bad`` failed too, for the same reason: its case, the slow
model read as the fast one, was rejected at the fast corner as it must be,
but the target also asks the slow and typical corners to pass, and
``rx_clav`` does not. ``gds-repeat``, ``split-reset``, ``split-reset-bad``,
``check-em`` and ``ir-em-report`` had not run. The run was stopped at the
session's end.

Release run on a new machine (release-7), as far as it went
-----------------------------------------------------------

The machine was replaced after signoff-14, and with it the cache that held
release-6's build, so signoff-14 cannot be finished. ``BESIDE=1
scripts/release_run.sh d6e9eee /var/cache/release_16`` started a clean
clone of d6e9eee (the same flow inputs as release-6's dcc6aae; later
commits change records and documents only) with an empty build folder at
17:38 UTC. The release check beside ``make signoff`` was stopped at 20:19,
before it began, to leave the cores to the flow. Nothing else ran beside
it. Figures are read from ``make_signoff.log`` and ``build/flow/eco.log``
of that clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Ended (UTC)
   * - Synthesis to global route
     - 31,801 logic cells; global route -1.668 ns setup, -0.441 ns hold
       by estimate, as in release-6
     - 17:51
   * - Detailed routing
     - 0 markers, 146 minutes at 12 threads (release-6: 98 minutes, with
       other runs beside it)
     - 20:17
   * - ECO stage, repair round
     - from -1.358 ns setup, -0.134 ns hold, 442 slew and 61 capacitance
       pins and 55 antenna nets to -0.085 ns, -0.249 ns, 55, 27 and 0;
       1,508 new or resized cells, 2,465 nets rerouted in three router
       runs with antenna rounds
     - about 21:55
   * - ECO stage, timing round 1
     - 523 cells, 970 nets rerouted: -0.012 ns setup, -0.070 ns hold in
       the stage's own extraction
     - 22:41
   * - ECO stage, timing round 2
     - 61 cells, 119 nets; routing when a session's end stopped the run
       (23:05)
     -

The router gave the same design, from the same global route, 48 more
minutes than on the old machine, and the ECO stage had run 168 minutes by
23:05 against release-6's 85. The cause was not looked into. At that pace
a clean build from synthesis to the GDS takes about six hours here, and
its sign-off about two more, so a clean release run with its sign-off does
not fit in one working session (review row F8). The clock-width stage,
the final database, the GDS, the views and signoff-15 had not run when
the session ended.

release-7 continued: a resumed timing round, and why its layout is invalid (eco-resume-1, signoff-15)
-------------------------------------------------------------------------------------------------------

The next session found the clone and its build folder kept. Its ECO stage
had written ``eco_routed.odb`` and that database's extraction after timing
round 1, so a script (``scripts/eco_resume.py``, commit 3f01a55, taken out
again in 36c8fb0) wrote a Tcl script of the stage's own procedures and
settings that read that database and ran the stage's loop from round 2 on
(eco-resume-1, 23:57 to 00:45 UTC, 12 threads, nothing beside it). Its
first figures equalled the stage's round-1 figures to the last digit, and
round 2 made the same 61 changes on the same 119 nets as in the stage's
own session. From there it differed, as the two logs show:

.. list-table::
   :header-rows: 1

   * - Round 2
     - In the stage's session (stopped)
     - Resumed in a fresh session
   * - Repeated guides removed after the incremental global route
     - 146,298
     - 0
   * - Router markers after its first pass
     - 1,965
     - 3,843
   * - After the next two passes
     - 329, 273
     - 3,255, 3,251

The resumed router ended with 0 markers, and the stage's figures after
round 2 read setup -0.482 ns (total -6.815 ns) and hold +0.059 ns. The
setup miss was on the BIST data path from ``u_mem_bist.background`` to
``u_param0`` ``A_BIST_DIN[7]``, whose data delays were those of round 1
to 10 ps; its clocks arrived 0.77 ns (launch) and 1.24 ns (capture)
earlier than after round 1. The round-2 SPEF shows why: the RC network of
``clknet_1_1_0_core_clk_core_regs`` has no resistor across its 335 um
segment at x = 1,569.6 um (0.0076 pF against 0.0427 pF after round 1), so
driver and loads are in separate pieces, and the net from the
``core_clk`` pad reads 0.040 pF of load against 0.267 pF. Extracting both
databases again gave the same SPEFs byte for byte, and sign-off's LVS
found the opens in the GDS (below), so they were in the wires.

``make signoff`` went on from that database. The clock-width stage drew
1,434 segments at the rule's width and ended after two rounds with no
marker that the unchanged layout did not have (809 against 812 before).
The final database read setup -0.034 ns (total -0.255 ns) and hold
+0.064 ns in the flow's extraction. Its sign-off run (signoff-15) was
stopped at 02:08 UTC, after LVS:

- ``lvs`` 26 of 27 items: 436 opens, ``core_clk_core`` in 3 pieces,
  ``spi_sck_core``, ``clknet_leaf_0_core_clk_core`` and 433 more, all
  clock nets.
- ``routing`` 3 of 10: the same 436 open nets, and 11 Metal2 and 417
  Metal3 minimum-area markers on clock nets.
- ``parasitics`` 0 of 3: 436 of 53,257 loaded nets with no or partial
  parasitics at each corner.
- ``slack`` 55 of 57: setup -0.271 ns on the same BIST data path in the
  func and bist modes, 16 of 20,399 endpoints, -3.533 ns in all.
- ``electrical`` open on the standing ``rx_clav`` row alone.
- Passed: ``design``, ``size``, ``structure``, ``placement``, ``grid``,
  ``equiv``, ``antenna``, ``bench``, ``corners``, ``crossings``,
  ``coverage``, ``exceptions``, ``constrained``, ``clocks``, ``sdc``,
  ``gatesim``, ``power``, ``macros``, ``ir``, ``mutants`` and ``rtl``.
  DRC and ``record`` had not ended.
- Own checks, beside it: all passed from ``check-floorplan`` to
  ``bist-final-bad`` but ``check-views``, and with it
  ``check-views-bad``.

So a timing round of the ECO stage depends on the router state of its own
session: started afresh from the written database, the incremental global
route and the detailed router began from other guides and cut clock nets
that the stage's session had kept. The resume script was taken out, and
the stage's counts of router markers do not show opens. release-7's
``eco.odb``, ``widen.odb`` and final files of this attempt were moved out
of the build folder, and the ECO stage was started again from
``route.odb`` at 02:09 UTC (``make signoff`` in the same clone, alone).

``check-views`` on these views, and the check's fault
----------------------------------------------------------

On eco-resume-1's views, ``rx_clav``'s slow model read 6.291 ns (rise)
against 6.334 ns in the layout's timing, as on signoff-13 and release-6.
The rx_clav pad (``sg13g2_IOPadTriOut16mA``) is the only output pad with a
capacitance on its pad pin (0.2470 to 0.2505 pF; the other output pads of
the kit's slow Liberty give none), and the model's ``rx_clav`` pin carries
0.2505 pF. OpenSTA 3.1, timing a one-instance top of the slow model with 10
pF on ``rx_clav``, loaded the pin with 10.2505 pF and read 6.33354 ns from
the table (``report_dcalc``), which is the layout's 6.33354 ns. So the model
was right, and the check looked its table up at the board load alone. The
check now adds the model pin's capacitance (69d9a8b); the slow corner then
agrees within 1 ps, and ``check-views-bad``'s new case (the slow model with
that capacitance set to 0) is rejected at ``rx_clav`` and nowhere else.

With the check mended, two values are still over on these views: the fall
delay of ``rx_clav`` is 0.028 ns (typical) and 0.044 ns (fast) later in the
model than in the layout's timing (fast: 2.405 against 2.361 ns). There the
latest fall enters the pad at its data pin (arrival 0.725 ns at ``c2p``,
pad arc 1.636 ns); the latest fall through the enable is 2.344 ns and the
latest rise enters at the enable. The cause was not found. These views
come from an invalid layout, so this stays open for a valid one.

release-7's ECO stage run again (release-7b)
--------------------------------------------

``make signoff`` in the same clone started the ECO stage again from
``route.odb`` at 02:09 UTC, alone but for a local run of ``make ci``
(02:12 to about 02:47). The stage repeated the stopped run's figures to
the last digit wherever both reached: the repair round to -0.085 ns setup
and -0.249 ns hold (1,508 cells, 2,465 nets), timing round 1 to -0.012 ns
and -0.070 ns (523 cells, 970 nets), and round 2 again changed 61 cells
and rerouted 119 nets, with 146,298 repeated guides removed as in the
stopped run. It ended at 04:35 after 146 minutes with 0 router markers and
-0.020 ns setup (total -0.020 ns) and +0.038 ns hold in its own
extraction, 25 slew and 25 capacitance pins (pads) and no antenna net.
The stage's extraction gives ``clknet_1_1_0_core_clk_core_regs`` its
0.0427 pF of round 1 again, where eco-resume-1 had 0.0076 pF. The
clock-width stage (04:36 to 05:04) found 1 router marker before widening
(eco-resume-1's layout: 812), 329 after it and 1 after its second round,
none new. The final database (05:08) reads +0.170 ns setup (total 0) and
+0.032 ns hold in the flow's extraction, the figures of release-6's final
database. The GDS, the views and the sign-off follow in the same ``make
signoff``, and had not ended when these records were committed.


Why rx_clav's model leaves the layout's timing (views-cause-1)
--------------------------------------------------------------

The machine was replaced again, and release-7b's build with it, before its
sign-off ended. To find the cause of the ``rx_clav`` differences at the
typical and fast corners, release 1.2's layout was built again in a
scratch clone of 0d8139c (``make build/eco/final.odb``, which read +0.369
ns setup and +0.035 ns hold in the flow's extraction), its three views were written
by ``flow/views.tcl``, and OpenSTA was asked for ``rx_clav``'s latest
paths in the session in which the fast model is written.

``write_timing_model`` drops the board load (``set_load``) and the
derates, takes the latest arrival at the output with the pad's own
capacitance alone, and stretches it along the load axis with the pad's
first arc, the data arc from ``c2p``. With ``set_load 0`` and no derate,
the latest fast paths are those of ``rx_clav_oe`` through ``c2p_en``,
2.2348 ns rising and 2.0803 ns falling, and the fast model's tables,
taken back to the pad's 0.2369 pF, give 2.2348 and 2.0804 ns. At the
10 pF board load, without derates, OpenSTA gives:

.. list-table::
   :header-rows: 1

   * - Fast corner, release 1.2
     - Through ``c2p`` (data)
     - Through ``c2p_en`` (enable)
     - Model at 10.2369 pF
   * - ``rx_clav`` rising
     - 2.9654 ns
     - 3.1654 ns
     - 3.120 ns (-0.045)
   * - ``rx_clav`` falling
     - 2.6374 ns
     - 2.8174 ns
     - 2.852 ns (+0.035)

So the model is exact only where one path through the data pin is latest
both at the pad's own capacitance and at the board load. Where either of
the two enters at the enable, the model is off by the two arcs'
difference in load dependence. That is the case at every corner of
release 1.2 (the enable's flop is the later one), and at the typical and
fast corners of release-7's views, whose latest fall at the board load
entered at ``c2p`` while the model, anchored without the load, followed
the enable's path: 0.028 and 0.044 ns late.

``check-views`` allowed ``rx_clav`` its 0.12 ns only where the latest
path at the board load entered at the enable. ``scripts/views_timing.tcl``
now also lists the pad pin of the latest path without the board load,
and ``check-views`` allows the 0.12 ns where either enters at the enable
(facfbf1). On release 1.2's rebuilt views and a port timing by that
script the check passes, the largest ``rx_clav`` difference being -0.067
ns (typical, rising), and ``check-views-bad`` passes. Its
pin-capacitance case had set ``rx_clav``'s pin capacitance to 0, which
shifts the slow model by 0.042 ns and is rejected only at the 1 ps
tolerance; on release 1.2's views it passed. The case now gives the pin
2.505 pF, ten times the pad's, and is rejected at +0.343 and +0.420 ns
under either tolerance, and nowhere else.

Clean release run on the next machine (release-8), as far as it went
--------------------------------------------------------------------

The machine was replaced once more, and release-7b's build with it.
``scripts/release_run.sh e989c4f /var/cache/release_18`` started a clean
clone of e989c4f (flow inputs as dcc6aae and d6e9eee) with an empty build
folder at 14:21 UTC, alone on the machine but for views-cause-1, one
``signoff run --only power`` of two threads on release 1.2's rebuilt
layout (15:00 to 15:06) and a local ``.ci/run`` in a clean clone with an
empty HOME (17:06 to 17:31, passed in 1,496 s). Figures are read from the
clone's ``make_signoff.log`` and ``build/flow/eco.log``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Ended (UTC)
   * - Synthesis to global route
     - global route -1.668 ns setup, -0.441 ns hold by estimate, as in
       release-6 and release-7
     - 14:35
   * - Detailed routing
     - 0 markers, about 143 minutes at 12 threads; the first three passes
       took 15, 13 and 13 minutes and left 28,936, 15,995 and 15,815
       markers, and the last 21 markers took about 45 minutes
     - 16:58
   * - ECO stage, repair round
     - 1,508 new or resized cells, 2,465 nets rerouted; -0.085 ns setup,
       -0.249 ns hold, 55 slew and 27 capacitance pins, 0 antenna nets
     - about 18:30
   * - ECO stage, timing round 1
     - 523 cells, 970 nets: -0.012 ns setup, -0.070 ns hold in the
       stage's own extraction
     - about 19:15

The ``top_layer`` row tried again (tl-3)
----------------------------------------

``signoff run signoff/abr_chip_eco.toml --only routing`` on release 1.2's
layout built again (the scratch clone of views-cause-1, signoff 1.6d)
passed 5 of 6 items in 832 s. ``top_layer`` failed as before: "60 nets
above Metal5: bist_mode on TopMetal2 at 649.000 105.000 um, core_clk on
TopMetal2 at 1387.000 105.000 um, ..." These are the signal ports on
their bond pads. The ``tool:`` row stays, and ``make check-signal-layers``
stands in for it.

release-8 went on after timing round 1: round 2 to -0.020 ns setup and
+0.038 ns hold in the stage's own extraction, 0 router markers, the
stage ended at 19:53 (175 minutes, beside views-cause-1's routing check
tl-3); the clock-width stage left 1 marker before and after, none new;
the final database (20:20) reads +0.170 ns setup and +0.032 ns hold in
the flow's extraction, and the GDS was written at 20:30, all as
release-6 and release-7b. By 21:03 its sign-off (signoff-16, ``make
signoff``) had passed ``design``, ``size``, ``structure``, ``placement``,
``antenna``, ``grid``, ``crossings`` 17 of 17, ``bench`` 14 of 14,
``coverage``, ``parasitics``, ``slack`` 57 of 57, ``corners``, ``equiv``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``macros``,
``gatesim`` 18 of 18, ``power``, ``ir``, ``mutants`` and ``rtl``, with
``electrical`` (9 items, all ``u_pad_rx_clav/pad`` at 10.24 to 10.25 pF)
and ``routing`` (``top_layer``) open on the two standing rows. The own
checks from ``check-floorplan`` to ``check-spares-bad`` had passed, each
with its bad case. LVS, DRC, ``record`` and the later own checks
(``check-views`` among them, d6e9eee's version in the clone) had not
ended when these records were committed, and a session's end stops them.

Seed of the cells-since-FRM count at each Nrm (nrm-1, nrm-2)
------------------------------------------------------------

The fill seeds a connection's cells since the last forward RM cell with
the connection number masked to Nrm - 1 (``rtl/table_init.sv``). Before
61ca2de no bench run filled Nrm 256 on an odd connection, and the Nrm 32
and Nrm 64 fills of the ``cells`` run (connections 61 and 62) leave one
bit of their masks at 0.

- nrm-1: ``rtl/table_init.sv`` with the Nrm 256 mask at 254 rather than
  255, built with the bench of 61ca2de. The other eight runs passed; the
  ``cells`` run failed with ``parameter word 255 after the fill is
  0x1fdc44047, expected 0x1ffc44047`` and ``forward RM cells of
  connection 255 (Nrm 256) is 0x0, expected 0x1``. The same run passed on
  the RTL as it is.
- nrm-2: the Nrm 32 mask at 29 and the Nrm 64 mask at 62, each on its
  own, passed all nine runs with the bench of 61ca2de. The ``cells`` run
  of 41abf5d fills connection 255 with every Nrm code and reads the word
  back after each fill. ``make bench-mutants`` for the three Nrm cases
  then ended PASS for each: Nrm 256 with the two errors above, the first now
  naming ``Nrm code 7``, Nrm 32 with ``parameter word 255 after the fill
  with Nrm code 4 is 0x3b044047, expected 0x3f044047``, Nrm 64 with
  ``... code 5 is 0x7d444047, expected 0x7f444047``. The ``cells`` run
  of 41abf5d passed on the RTL as it is.

No other mask bit was mutated. Codes 0 to 3 and 6 are read back by the
same loop, so a change to their masks would show in it as well, but no
such mutant was run.

Clean release run of the head (release-20, signoff-17, record-5)
----------------------------------------------------------------

``scripts/release_run.sh ac2c661 /var/cache/release_20`` built a clean
clone of ac2c661 (flow inputs as dcc6aae) with an empty build folder and
ran ``make signoff`` to its end in 256 minutes. Stage minutes from the
script: synthesis 1, placement 3, clock trees 1, global route 2 (-1.668
ns, 0 overflow), detailed routing 72 (0 markers), ECO 77 (the rounds of
release-7b and release-8, round 2 at -0.020 ns setup and +0.038 ns hold),
clock-width stage 14, final database +0.170 ns and +0.032 ns, then GDS
and views. The sign-off command and the own checks took 79 minutes.

signoff-17, the command's run in that ``make signoff``, ended ``SIGNOFF
FAIL`` with 26 checks passed, DRC (3 of 3 decks, 4,154 s) and LVS (27 of
27) among them. ``electrical`` (9 items, all ``u_pad_rx_clav/pad`` at
10.24 to 10.25 pF) and ``routing`` (``top_layer``, the same 60 nets) were
open on the two rows of ``signoff/pending``. ``record`` failed alone,
because ``runs/signoff.csv`` still held release 1.2's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/signoff.csv`` (release 1.2)
     - signoff-17
   * - ``synth_cells``
     - 31,136
     - 31,864
   * - ``cell_area_um2``
     - 1,103,380
     - 1,130,320
   * - ``excepted_endpoints``
     - 1,626
     - 1,482
   * - ``power_mw``
     - 55.60
     - 60.057
   * - ``wire_length_um``
     - 4,521,240
     - 4,696,900

Every own check and its bad case passed, ``check-views`` included (largest
difference +0.044 ns, ``rx_clav`` at the fast corner, within 0.12 ns).
The release check of the script was stopped, because it cannot pass while
the record fails.

record-5 ran ``signoff run signoff/abr_chip.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record
-j 4`` on that build in a clone of ac2c661 and wrote 23 figures. Before
its csv was committed the machine was replaced, and the build and the csv
went with it. Nothing of these three runs is kept but these notes.

Clean build of the head on the next machine (release-21, record-6, signoff-18)
-------------------------------------------------------------------------------

The machine was replaced again, and release-20's build with it. A clean
clone of ac2c661 with an empty build folder ran ``make views`` from 15:24
UTC, alone on the machine but for a local ``.ci/run`` in another clean
clone with an empty HOME (ci-21, 15:22 to 15:40, passed in 1,032 s).
Figures are read from the stage logs and the stamps of their outputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Ended (UTC)
   * - Synthesis to clock trees
     - 31,801 logic cells; six chains of 1,521 to 1,525 flops; 54.6%
       placed; 832 spare cells in 32 clusters
     - 15:30
   * - Global route
     - -1.668 ns setup, -0.441 ns hold by estimate; 919 trunk nets at
       double width
     - 15:32
   * - Detailed routing
     - 0 markers, 77 minutes at 12 threads
     - 16:49
   * - ECO stage
     - from -1.358 ns setup and -0.134 ns hold; repair round 1,508 cells
       and 2,465 nets to -0.085 ns and -0.249 ns; timing round 1 523
       cells and 970 nets; round 2 61 cells and 119 nets to -0.020 ns and
       +0.038 ns in its own extraction; 0 markers, 76 minutes
     - 18:05
   * - Clock-width stage
     - 1 marker before and after, 0 not in the unchanged layout; 0 nets
       over an antenna ratio
     - 18:19
   * - Final database
     - +0.170 ns setup, +0.032 ns hold (``func``) in the flow's extraction
     - 18:19
   * - GDS and views
     - 146 MB GDS, fill in 255 s; 19 view files
     - 18:25

Every figure above is the same as release-20's, release-8's and
release-7b's. The clean build to the views took three hours, where
release-8's took about six on an earlier machine.

record-6 ran ``signoff run signoff/abr_chip.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record
-j 8`` on that build from 18:32 to 18:36 and wrote the 23 figures that
record-5 had written, among them setup +0.117 ns, hold +0.079 ns, 60.057
mW and 31,864 synthesized cells. ``routing`` was open on its ``top_layer``
row, and the other seven checks passed. The figures were committed
(88cd8a4), the clone was moved to that commit, which changes no input of
any stage, and ``make signoff`` started at 18:42 on the same build.

signoff-18, the command's run in that ``make signoff`` (``-j 8``), ended
``SIGNOFF OPEN`` with 27 checks passed and ``make signoff`` exited 0 at
19:56 after 74 minutes:

::

    OPEN  electrical   19 of 28 items passed, 241 s
    PASS  slack        57 of 57 items passed, 246 s
    OPEN  routing      5 of 6 items passed, 588 s
    PASS  lvs          27 of 27 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 3956 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN abr_chip (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The nine ``electrical`` items are all ``u_pad_rx_clav/pad`` at 10.24 to
10.25 pF, and ``routing`` failed ``top_layer`` alone with the same 60
nets, the first ``bist_mode`` on TopMetal2 at its bond pad. Both are the
rows of ``signoff/pending``, so the ``tool:`` row stays after this try.
Every own check passed with its bad case:

::

    check_views: PASS largest differences -0.00010 ns at slow rx_clav output rise/fall within 0.001 ns, +0.04394 ns at fast rx_clav output rise/fall within 0.12 ns
    check_em: PASS worst ratio 0.717 on VDD Metal1 at (1874.69, 1927.80) to (1874.90, 1928.13)
    check_tm2: PASS 0 TM2.bR markers, closest long run beside a wide line 5.000 um
    check_spares: 32 clusters, 832 cells of which 192 tie cells, 0 used by the ECO
    bist_final: bench PASS, BIST_RESULT 0x00010000, 0 of 10 macros failed
    gds-repeat: PASS, both writes give SHA-256 e573338e368ff5f4dc08de3b2b2c470ad166b7c08d333a5be05255e73d2f1cde

``ir-em-report`` wrote ``doc/ir_em_report.rst`` from this run: 60.06 mW,
static drop 0.618% on VDD and 0.447% on VSS at the workload. The report
names ac2c661 from the build's stamp, which was written when the build
started. The command's release run was not started, because it cannot
pass with an open row. ``make route-picture`` on release-21's
``final.def`` drew ``runs/route_release21.png``, the same bytes as the
drawing of release-20's. The build is not kept beyond the session.

After the records and documents of signoff-18 were committed, ci-21b ran
``.ci/run`` in a clean clone of 00e11ef with an empty HOME, and it passed
in 889 s.
