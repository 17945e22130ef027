Clock-net width: the clock-width stage (widen-1 to widen-3)
===========================================================

Class attacked: the clock trunk nets' pin access at the minimum width. The
project's own check (``make check-clock-width``) failed on the release
build of 78ce2a9 with 1,634 pieces of the 782 trunk nets at 0.20 um, all of
them pin access (``runs/release_first.rst``).

Cause
-----

The detailed router draws a net with a non-default rule at the minimum
width within three pitches of every instance pin (``TAPER`` in the DEF).
In the router's source this is a switch of its configuration that the
installed OpenROAD (26Q2) gives no command for. Widening every tapered
piece after routing, as tried on release-1 (run cw-widen), left 114 new
markers in the router's checker.

Trials on release-1's layout
------------------------------

Scratch runs on the DEF of release-1's ``final.odb``, with the scripts
that became ``flow/widen.py`` and ``flow/widen_session.tcl``:

- The plain check (``drt::check_drc`` on the DEF as read) gave 53 markers on
  the unchanged layout and 161 on the widened one. Of the 114 new ones, 46
  named one clock net alone: gaps that widening leaves between shapes of
  that net. Filling each with a patch of the net, the size of the marker,
  removed them all; 68 new markers remained, each between a clock net and
  another net.
- The plain check passes what lies in the router's taper boxes. With the
  clock nets made special wiring (the held check), the same filled layout
  showed markers that the plain check did not, for example the widened
  Metal2 of ``clknet_leaf_2_port_clk_core`` ending at x = 549.32 um beside
  ``net16050`` starting at 549.50 um, 0.18 um apart where the technology LEF
  asks 0.21 um. The stage therefore judges spacing to other nets with the
  held check, and the gaps within a net with the plain one.
- A first held session built the special wiring from OpenROAD's wire path
  iterator, which leaves out patches. Rerouting 180 nets against it left
  one router marker and a layout on which ``check-clock-width`` passed
  (0 narrow pieces), with the flow's own extraction at setup +0.443 ns and
  hold +0.037 ns (release-1: +0.442 and +0.037); but the plain check then
  found 120 new markers, such as a rerouted wire of ``net19299`` 0.12 um from
  a widened Metal3 patch of a clock net. The held session now takes the
  patches from the DEF (``flow/widen.py patches``); on that layout the held
  check found 174 markers.
- A first run of the stage in a scratch folder stopped in its rerouting
  session, because the session script was edited while OpenROAD was
  reading it. It gave no result and is not counted.

The stage, first version (widen-1, signoff-7)
---------------------------------------------

``make widen`` (``flow/widen.tcl``) runs between the ECO and the final
stage. Its first version (commit 6c68e82) judged its result with two
checks of the router's checker: the plain one, on the DEF as read, and a
held one, with the clock nets as special wiring. Run widen-1 is that stage,
started by ``make signoff`` in the clone that had built release-1: its
build folder kept every stage up to the ECO, whose inputs had not changed,
so make reran the clock-width stage and everything after it. Figures are
from ``build/flow/reports/widen_figures.txt`` and the stage's log; the
rerouting session ran on 12 threads, each check on 6.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Widening
     - 1,634 segments, 3,696 patches and 7,174 via lines of the 782
       ``clock_double`` nets without their taper
   * - Plain check
     - 53 markers before, 161 after widening; 46 gaps filled
   * - Held check
     - 59 markers before, 353 after widening and filling; 216 other nets
       named
   * - Round 1
     - 216 nets rerouted; the router left 1 marker (``net28028`` beside the
       widened pin access of ``u_core.u_tx_fifo.g_place[2].g_word[3].word_clk``
       on Metal2 at (1794.66, 2046.81) um); held check 1 new marker, plain
       check none
   * - Round 2
     - the 2 widened pieces next to that marker moved 0.1 um away from it,
       ``net28028`` rerouted; held check 0 markers, plain check 4 new gaps
       between the moved pieces and their own net
   * - Round 3
     - 4 gaps filled; held check 0 markers, plain check 45 (53 before), none
       new
   * - Result
     - ``widen.odb``, 0 nets over an antenna ratio (``check_antennas``),
       31 minutes
   * - Final stage (own extraction, ``func``)
     - setup +0.444 ns, hold +0.037 ns (release-1: +0.442 and +0.037)

``make check-clock-width`` then passed on the build: 0 narrow pieces among
9,224 segments of the 782 trunk nets, the narrowest at 2.00 times the
minimum width; its bad case passed.

The sign-off run that ``make signoff`` started on that build first failed
``placement`` (signoff-7a, stopped): the stage writes its database from a
DEF, which cannot carry a placement blockage that is both soft and partial,
and the five partial blockages of the macro channels came back hard, so
``check_placement`` found 23,729 cells outside the rows. The final stage
now makes them soft again (commit 177c539); make reran the final stage, the
GDS and the views, and signoff-7 judged that build. Its results, as far as
they bear on this stage:

- ``placement``, ``slack`` (57 of 57), ``lvs`` (27 of 27), ``antenna`` and
  ``ir`` passed.
- ``routing`` failed on 12 markers besides the ``top_layer`` row: 8 Metal2
  spacing markers, of which 2 lie between ``VSS`` and the widened pin
  access of ``u_core.u_rx_fifo.g_place[1].g_word[1].word_clk`` at (645.81,
  1757.52) um and 6 within single clock nets, and 4 Metal2 shorts where the
  widened pin access of ``port_clk_core`` and ``spi_sck_core`` meets the
  obstruction of its pad beside the pin, at y = 319.9 um.
- The kit's DRC deck found the same 8 spacing places as M2.b (``drc``
  failed, 7,384 seconds); every other deck had no marker but the 965 Pad.fR
  markers inside black boxes that it does not count.
- The verdict was SIGNOFF FAIL: 26 checks passed, ``routing`` and ``drc``
  failed, ``electrical`` open on the ``rx_clav`` row. Setup +0.305 ns and
  hold +0.076 ns, power 53.46 mW, IR drop 0.55% and 0.38%, wire length
  4,471,211 um, as on release-1 within 0.3%; ``record`` passed (25 of 25
  within 2% of ``runs/signoff.csv``).
- The own checks of ``make signoff`` on the same build: clock width,
  insertion delay (2.898, 2.473 and 1.264 ns), TopMetal2 spacing, signal
  layers, scan shift, four-state simulation on RTL and ``final.v``, memory
  BIST on ``final.v`` (ten of ten macros) and every bad case passed.
  After the run, electromigration passed at 0.568 of the allowed current
  (VSS Metal1 at (1621.86, 1311.37) um, the place of release-1's 0.569)
  and the hand-off views agreed with sign-off within +0.084 ns
  (``check-views`` and its bad case). ``doc/ir_em_report.rst`` stays the
  report of release-1.

The stage's own checks had passed all 12. The plain check reads the clock
nets as non-default-rule wiring and passes what lies in the router's taper
boxes; the held check makes the clock nets and the supply nets both special
wiring, which the checker does not judge against each other. Sign-off's
routing check writes each clock segment as a patch of its full size.

The stage, second version (widen-2)
-----------------------------------

Commit 92eda1e makes the stage judge as sign-off does: every check reads a
copy of the DEF in which each clock segment also stands as a patch of its
full width and extension (``flow/widen.py flatten``). On widen-1's layout
that check found exactly sign-off's 12 markers, and none on the unchanged
layout. Each round now moves the widened pieces beside a supply net, puts a
piece beside a pad's obstruction back to the router's taper (one on each of
the ``port_clk`` and ``spi_sck`` pad pins, where the pad's own Metal2
leaves 0.29 um beside the pin), fills the gaps within a net, and reroutes
the regular nets that the markers name.

Run widen-2 is that stage, made by ``make widen final`` at 92eda1e in a
scratch clone whose build folder held release-1's stages up to the ECO
(hard links; its inputs unchanged, so only the clock-width and final stages
ran). It took 60 minutes, beside signoff-7's DRC decks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Check before and after widening
     - 0 markers on the unchanged layout, 274 on the widened one
   * - Round 1
     - 5 pieces beside ``VSS`` moved, 2 pad-pin pieces tapered again, 10
       gaps filled, 167 nets rerouted (the router ended with 63 markers in
       its own view, with the clock nets held); check: 5 new markers (4 at
       ``VSS`` beside the same clock gate output, 1 between ``net28028`` and
       the clock gate output that held widen-1's last marker)
   * - Round 2
     - 7 pieces beside those markers moved, ``net28028`` rerouted; check: 0
       new markers
   * - Result
     - ``widen.odb``; ``check_antennas`` finds 1 net over its ratio
       (``net19328``, rerouted, cumulative 212.33 against 200 on Metal3 at
       ``place19326/A``)
   * - Final stage (own extraction, ``func``)
     - setup +0.443 ns, hold +0.037 ns

``make check-clock-width`` on widen-2's ``final.odb``: 2 narrow pieces of
9,224, the two pad pins (``port_clk_core`` at (1140.88, 319.83) um and
``spi_sck_core`` at (1755.88, 319.83) um, Metal2, 0.20 um); every other
trunk piece at twice the minimum width or more.

``signoff run signoff/abr_chip.toml --only routing,antenna`` on widen-2
(run so-widen-2): ``antenna`` failed on ``net19328`` (ratio 212.33, at most
200); ``routing`` was OPEN on the ``top_layer`` ``tool:`` row alone, with
no rule marker (wire length 4,471,300 um).

The stricter antenna deck of ``signoff help closing`` on widen-1's GDS (110
minutes) found the same six gate areas as on release-1, at cumulative
ratios of 200.1 to 200.5; the widened clock pieces added none.

Open after widen-2
------------------

- The stage had no antenna repair: a rerouted net could break the ratio, as
  ``net19328`` did.
- Two pad-pin pieces stayed at the minimum width, so the project's check
  failed on 2 pieces.
- No complete sign-off run had judged widen-2; signoff-7 judged widen-1.

The stage, third version (widen-3)
----------------------------------

Trials first, each on widen-2's files in a scratch folder:

- Pad pins. The ``p2c`` pin of ``sg13g2_IOPadIn`` has a Metal2 shape 0.29
  um wide inside the pad's Metal2 obstruction and a Metal3 shape of 0.50 by
  0.29 um at the pad's edge, with the Metal3 obstruction ending 2 um before
  it. The router had reached the ``core_clk`` pad that way, from Metal4 at
  full width. ``flow/widen.py lift`` draws the two tapered Metal2 pieces of
  ``port_clk_core`` and ``spi_sck_core`` as a Metal3 segment at the rule's
  width from the centre of that shape to the piece's other end, with a
  ``Via2`` there. On widen-2's layout the check then found 2 new markers,
  both Metal3 shorts of the lifted ``spi_sck_core`` piece with the pad nets
  ``spi_rst_n_core`` and ``spi_mosi_core`` that run along the pad row, and
  none at ``port_clk_core``: regular nets, which the stage's rounds reroute.
- Antennas. The rerouting session of widen-2's first round, run again with
  ``check_antennas`` after the router, found ``net19328`` over its ratio
  and put a diode at ``place19326/A``; the net, routed again, then broke
  the ratio at ``place19327/A`` (207.86 against 200), and the second round
  cleared it. ``check_placement`` in that session then failed on 3,193
  cells (its blocked-layers check, with the clock nets as special wiring
  over their sinks' pins), so the session leaves the placement check to the
  final stage. This trial wrote no DEF.

Commit a33e89d puts both into the stage: the lift after widening, and up
to three antenna rounds in each rerouting session (diodes with
``repair_antennas`` at a margin of 30%, the fillers out and every placed
cell locked, then the router again), with the components spliced back when
diodes were added. Run widen-3 is that stage, started by ``make signoff``
at a33e89d in a scratch clone whose build folder held widen-2's stages up
to the ECO (copies; their inputs unchanged, so make began at the
clock-width stage). Figures from ``build/flow/reports/widen_figures.txt``
and the stage's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Widening
     - 1,634 segments, 3,696 patches and 7,174 via lines without their
       taper; the 2 pad-pin pieces lifted to Metal3
   * - Check before and after widening
     - 0 markers on the unchanged layout, 272 on the widened one
   * - Round 1
     - 5 pieces beside ``VSS`` moved, 10 gaps filled, 169 nets rerouted
       (widen-2's 167 with ``spi_rst_n_core`` and ``spi_mosi_core``); 2
       nets over their antenna ratio, 3 diodes in two antenna rounds
       (``net19328`` twice, ``spi_mosi_core``), 0 nets over a ratio after;
       196 nets taken back (the router's antenna passes touched 27 more);
       check: 6 new markers (4 at ``VSS`` beside the same clock gate
       output as before, 2 between ``net28028`` and a clock gate output)
   * - Round 2
     - 7 pieces moved, ``net28028`` rerouted; 1 net over its ratio
       (``net27428``), 1 diode, 0 after; 38 nets taken back; check: 2 new
       markers, Metal2 shorts between ``net19327`` and the leaf clock net
       ``clknet_2_1__leaf_u_core.u_rx_fifo.g_place[2].g_word[3].word_clk``
   * - Round 3
     - those 2 nets rerouted, no antenna net; check: 0 new markers
   * - Result
     - ``widen.odb``, 0 nets over an antenna ratio, 4 diodes and 171
       rerouted nets in all, 114 minutes
   * - Final stage (own extraction, ``func``)
     - setup +0.443 ns, hold +0.037 ns

The rerouting sessions ended with 193, 128 and 62 markers in the router's
own view, where the clock nets are special wiring; the stage's check, which
draws them as sign-off does, found the numbers above. Each antenna round
runs the router's passes again (10 to 15 minutes a round), which made this
run twice as long as widen-2.

Sign-off of widen-3 (signoff-8)
-------------------------------

``make signoff`` went on from widen-3 to the final stage, the GDS, the
views, the sign-off command and every own check; the command took 116
minutes, its DRC decks 6,235 s.

- ``signoff run signoff/abr_chip.toml``: SIGNOFF OPEN, 27 checks passed,
  ``routing`` open on the ``top_layer`` ``tool:`` row alone (no rule
  marker) and ``electrical`` on the ``rx_clav`` row alone (10.25 pF
  against 10 pF), no check failed. ``drc`` passed with no marker in any
  deck (the 965 Pad.fR markers inside black boxes not counted, as before),
  ``lvs`` 27 of 27, ``antenna`` passed, ``placement`` passed.
- Timing: setup +0.302 ns (``func`` and ``bist``, slow), hold +0.075 ns
  (fast); power 53.46 mW; IR drop 0.550% on VDD; wire length 4,471,333
  um; ``record`` 25 of 25 figures within 2% of ``runs/signoff.csv``.
- Own checks of the same run, all passed: clock width (0 narrow pieces of
  9,224, narrowest 2.00 times the minimum; the two pad-pin pieces are
  drawn at 0.400 um on Metal3), insertion delay (2.898, 2.475 and 1.268 ns), TopMetal2
  spacing (closest 5.000 um), signal layers, scan shift, four-state
  simulation on RTL and ``final.v``, memory BIST on ``final.v`` (ten of ten
  macros), electromigration (0.568 of the allowed current, VSS Metal1 at
  (1621.86, 1311.37) um), the hand-off views against sign-off (largest
  difference +0.084 ns, ``rx_clav``, typical corner), the IR and EM
  report, and every bad case.
- The kit's antenna deck made stricter (``signoff help closing``), on
  widen-3's GDS (antenna-strict-3, 89 minutes): the same six gate areas as
  on release-1 and widen-1, at 200.07 to 200.53, where 220 may stand.

Shorter rerouting sessions (widen-4)
------------------------------------

The antenna rounds made widen-3 twice as long as widen-2. In its logs,
after each diode the router's count stood still from the first iteration
on (129, 193 and 128 markers in its own view, 13 passes of about 1.5
minutes each), and its first routes reached within one marker of their
final count by the fourth iteration, while each later "stubborn tiles"
pass took 5 to 6 minutes. Commit 362b7c6 stopped the router after
iteration 4 of a first route and after iteration 1 of an antenna round.
Run widen-4, from the same scratch start as widen-3, failed: after four
rounds (60 minutes) the check held 2 markers that the unchanged layout
lacks, shorts with ``VSS`` of ``net27053`` (Metal4 at (652.22, 1591.24)
um, left by the first round and kept through three reroutes) and of
``_21108_`` (Metal2 at (1133.66, 1734.88) um, from the last round). The
later passes of a first route clear such shorts, so commit 1ddbbe1 gives
the first routes their 12 iterations again and keeps the antenna rounds
at 1.

Run widen-5, at 1ddbbe1 from the same scratch start, passed: three rounds
as in widen-3 (5, then 2, then 0 new markers; 171 nets rerouted; 0 nets
over an antenna ratio at the end), in 112 minutes. Its layout is not
widen-3's (the DEFs differ), and the first routes of its later rounds took
longer, so the shorter antenna rounds saved 2 minutes in all.

Sign-off of widen-5 (signoff-9)
-------------------------------

In widen-5's scratch clone (1ddbbe1), ``make build/flow/final.gds views``
wrote the GDS and the views, and ``signoff run signoff/abr_chip.toml -j 4``
judged them (signoff-9, 138 minutes beside the release build's flow
stages, its DRC decks 8,276 s). The own checks of ``make signoff`` were
not run on this build, except ``check-views`` and ``ir-em-report`` against
signoff-9, which both passed (largest difference +0.084 ns at ``rx_clav``,
typical corner; the report was not committed).

- SIGNOFF OPEN, 27 checks passed, ``routing`` open on the ``top_layer``
  ``tool:`` row alone and ``electrical`` on the ``rx_clav`` row alone, no
  check failed: DRC without a marker in any deck, LVS 27 of 27, antenna
  passed, ``record`` 25 of 25.
- Setup +0.302 ns (``func`` and ``bist``, slow), hold +0.075 ns (fast),
  power 53.46 mW, IR drop 0.550% on VDD, 4,471,333 um of signal wire: the
  per-mode and per-corner slacks equal signoff-8's to the picosecond.

The release build of 38fb1be reproduced the stages up to detailed routing
and the ECO bit for bit (its ``route.odb`` and ``eco.odb`` have the same
checksums as those that release-1 built and widen-3 and widen-5 started
from), so its clock-width stage starts where widen-5 started, with the
same scripts; see ``runs/release_1.0.rst``.

The router's held view (hx-1 to hx-4)
-------------------------------------

Every rerouting session of the stage ends on a count of markers that the
router cannot clear and that the stage's own check does not find: 193, 128
and 62 in the three rounds of the release 1.0 build. The router then runs
all its passes over them, and its passes with the largest windows take 6
to 6.5 minutes each, so that each session took 23 to 38 minutes
(``route.hold_1.log`` to ``route.hold_3.log`` of that build). All 62
markers of the last round are Metal2 spacing markers, 61 of them between a
held clock net and another net, with boxes 0.02 to 0.3 um across.

On the release 1.0 build, 52 of the 62 lie within half a wire width beyond
the end of a held clock shape as the routed DEF writes it. The held view
was then judged without any routing by the router's own checker: a session
read round 3's input (``hold_3.def``), held the clock nets as the stage
does and ran ``drt::check_drc`` on two threads (about 10 minutes each).

.. list-table::
   :header-rows: 1

   * - Run
     - Held clock shapes
     - Markers
   * - hx-1
     - as the stage draws them: boxes of undefined direction
     - 62, the same count and the same mix of nets as the router left
   * - hx-2
     - boxes given their direction, same size
     - 63
   * - hx-3
     - boxes given their direction and shortened by half their width at
       both ends, square boxes left as they were
     - 2, both at a square patch
   * - hx-4
     - every box given its direction and shortened by half its width at
       both ends, squares to zero length
     - 0

The router draws every special box as a path whose ends extend by half the
box's width, so each held piece of a clock net stood 0.1 to 0.2 um longer
at both ends in the router's view than in the layout, and the markers
against those ends can never be cleared. Holding the clock nets as hx-4
does gives the router the layout as it is, so that its passes end when the
rerouted nets are clean. ``flow/widen_session.tcl`` holds the clock nets
so from e369bb0 on (``held_box``). No stage run has used it yet: release-3b, which would have, was stopped in
the ECO stage before it (``runs/release_1.1.rst``).
