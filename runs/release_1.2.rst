Release 1.2: eco-1 to eco-7, views-1, gds-bytes-1, bist-escape-1, release-4
===========================================================================

Release 1.2 is a metal-only ECO on the release 1.1 layout. Memory BIST now
drives the complement of the expected value onto the macros' data inputs on
every read, so that a macro that also writes on a read is flagged. The
change was made from two spare cells and the wires of nine nets, with every
base layer of release 1.1 unchanged. This record gives the failing test, the
runs that built the ECO stage and what each of them changed, the fixes of
the hand-off views and of the GDS bytes, and the release run.

The failing test (bist-escape-1)
--------------------------------

``scripts/bist_write_on_read.sh`` holds one macro's ``A_BIST_WEN`` active
at the macro's pins through the march and runs BIST, on the RTL bench
(``tests/cases/bist_write_on_read.sv``, bound into the bench, with the
bench told by ``+bist_fail_mask`` which flags to expect) and on the final
netlist (``tests/cases/bist_write_on_read_final.sv`` in
``scripts/bist_final.sh``). Each case checks that the fault was in place
(2,560 of 2,560 BIST reads of that macro wrote through, none of the other
nine) before it judges BIST. On release 1.1's RTL and on release 1.1's
``final.v`` (the netlist of the committed base), BIST flagged no macro in
any of the four cases (``u_rate1``, 512x64, and ``u_cal_tail``, 512x32,
each on the bench and on the netlist): ``BIST_RESULT`` read 0x00010000 and
``bist_final`` reported the macro as "MISSED, BIST_RESULT flag 0" while
the other nine passed. That failing test is the reason for the change. On
the patched RTL, BIST flagged the faulty macro alone in all four cases.

::

    bist_final: u_cal_tail    5120      0  512/0            0      0     0  MISSED, BIST_RESULT flag 0, BIST missed the write on read
    bist_write_on_read: BIST missed the fault in all 4 cases, as expected on the base

The RTL change is one line of ``rtl/mem_bist.sv``, given as
``eco/rtl_bist_read_complement.patch``; the bench's expected fail mask is
``eco/test_bist_write_on_read.patch``. ``rtl/`` and ``tb/`` keep release
1.1's sources, and the build applies the patches to a copy
(``scripts/eco_source.sh``).

The base
--------

``make eco-base`` wrote release 1.1's ``final.odb`` (build of eaf0fb6,
SHA-256 d739ce1edf60ae25...) as DEF, with the same bytes as that build's
``final.def`` (c23a2dd7...). OpenROAD's DEF reader refuses the ``+ SOFT +
PARTIAL`` that its writer gives the five partial placement blockages, so
the SOFT flag is dropped (SHA-256 dde6da73... of the result), and the file
is committed with xz as ``eco/base/abr_chip_1.1.def.xz`` (5.7 MB). The
build decompresses it and stops if the hash differs.

The ECO stage
-------------

eco-1 ran the routing session alone on the first patch: 8 touched nets
unrouted, 50,150 other nets made special wiring as 1,001,147 shapes, and
the touched nets routed in 3 minutes. The router stopped after 57 passes
on 2 markers:

::

    violation type: Short
        srcs: net:spare_07_sdfrbpq_1_1_scan net:eco_net_0
        bbox = (1236.8600, 1245.9950) - (1237.0600, 1246.2850) on Layer Metal2

The output pin of the spare mux ``spare_07_mux2_1_0`` lies under the Metal2
wire of a held net (the scan net of the spare flop beside it), which the
base router had drawn over the unconnected pin. The stage now runs rounds:
a held net named in the markers joins the touched nets, and all of them
are routed again from the base, the first rounds stopping after 10 router
passes. eco-2 stopped when its session script was edited during the run.
eco-3 routed 8 nets with 2 markers in round 1 and 9 nets clean in round 2,
the router's checker found no marker in the whole spliced layout, and the
stage took 5 minutes.

Sign-off's ``frozen`` check could not read the base DEF (so-eco-1, ``ERROR
frozen``: "cannot file VIA GENERATE rule in technology (viaTop1Array)"),
because its DEF reader loads the platform's technology LEF and no pad
views. The stage therefore also writes the base as a database, and
``frozen.start`` names it. so-eco-2 then passed ``frozen`` (7 of 7),
``equiv`` and ``rtl`` (6 of 6, 557 s).

compare-gds-1 found 12 GDS layers changed on eco-3's layout, Via4 and
Metal5 among them: the router took three touched nets up to Metal5. The
base has the touched nets on Metal4 at most, so eco-4 routes them up to
Metal4, and sign-off's ``frozen`` holds the wires of Via4 and every layer
above.

so-eco-3 (sign-off's layout and timing groups on eco-4) passed ``slack``,
but the path from ``u_mem_bist.background`` to the macros' data inputs had
fallen from +0.449 ns (signoff-11b) to +0.086 ns:

::

    slack  max  setup  0  0.086249  u_core.u_cal_head.u_macro/A_BIST_DIN[27]  u_core.u_mem_bist.background$_DFFE_PN0P_/Q

The patch had put the mux input on the register's own output net, which
feeds that path through a chain of hold buffers, and the register's
``sdfrbpq_1`` drove 136 um more of wire. The patch now takes a register's
value from whichever copy (the register's net or a buffer of it) has the
most setup slack in a timing of the base on placement estimates, which the
stage's base session writes. eco-5 chose the output of ``hold29672``,
which is on that very path: the liveness that the choice first used had
not counted the macros' inputs as ends, and the comparison of the two
netlists had left the macros' inputs out for the same reason (27,890
inputs compared, 30,477 after the fix). eco-6 took ``net29526`` (7.33 ns
on estimates) for ``background`` and ``net18510`` for ``state[2]``.

so-eco-4 on eco-6 passed ``slack``, but ``electrical`` showed a fanout of 9
on ``place18510/X`` (limit 8) in every mode and corner. It stood as open,
not failed, because the pending row of ``rx_clav`` is keyed
``abr_chip:electrical:*`` and so covers every item of the check. The patch
now refuses a base net that already drives eight inputs, antenna diodes
not counted. eco-7 took ``net18509`` for ``state[2]``.

.. list-table:: The ECO of release 1.2 (eco-7)
   :header-rows: 1

   * - Spare
     - Cluster
     - Distance from the logic (um)
     - Pins
   * - ``spare_07_inv_1_0`` (``sg13g2_inv_1``)
     - ``spare_07``
     - 141.4
     - A = ``_21064_`` (the base's NOT of the element's write value), Y = ``eco_net_1``
   * - ``spare_07_mux2_1_0`` (``sg13g2_mux2_1``)
     - ``spare_07``
     - 136.5
     - A0 = ``net29526`` (``background``), A1 = ``eco_net_1``, S = ``net18509`` (``state[2]``), X = ``eco_net_0``

``eco_net_0`` drives the D pin of ``u_mem_bist.background``, whose former
input net ``_04543_`` now drives nothing. The nine nets routed again are
``_04543_``, ``_21064_``, ``eco_net_0``, ``eco_net_1``, ``net18509``,
``net29526``, the tie nets ``spare_07_tielo_0_net`` and
``spare_07_tielo_1_net``, and the held net ``spare_07_sdfrbpq_1_1_scan``
that the mux's output needed. The gates of the old input logic of
``background`` stay in place, unconnected at the end.

so-eco-5 judged eco-7 with ``slack``, ``frozen``, ``equiv``, ``routing``,
``antenna``, ``electrical`` and ``structure`` (``rtl`` had passed on
eco-6, whose logic is the same). All passed but the two standing rows;
``electrical`` showed ``rx_clav`` alone.

.. list-table:: Release 1.1 and the ECO build (so-eco-5, record-4)
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-11b)
     - ECO build
   * - Worst setup slack, slow (``func``, ``bist``)
     - +0.125 ns
     - +0.112 ns
   * - Worst hold slack, fast
     - +0.072 ns
     - +0.072 ns
   * - ``background`` to ``A_BIST_DIN``, slow
     - +0.449 ns
     - +0.439 ns (eco-7), +0.086 ns on eco-4
   * - Power on the line-full window
     - 55.597 mW
     - 55.597 mW
   * - Wire
     - 4.52052 m
     - 4.52124 m
   * - Synthesized cells
     - 31,174
     - 31,136 (the patched RTL)

The worst setup path is still the BIST compare from ``expect_pipe[2]`` to
``bist_fail[3]``, 13 ps slower: the output net of ``expect_pipe[2]``
carries 80.6 fF in sign-off's extraction where it carried 78.7 fF. That
net was not routed again; which rerouted net beside it adds the
capacitance was not looked into.

compare-gds-2 compared eco-7's GDS with release 1.1's layout streamed by
the same script: 10 of 59 layers changed, Metal1 to Metal4 and Via1 to
Via3 with the fill of Metal2 to Metal4, so seven masks. Via4, Metal5, the
top metals, every layer below Metal1, the pad openings and the seal ring
are unchanged.

The hand-off views without the board driver (views-1)
-----------------------------------------------------

``flow/views.tcl`` now holds ``set_driving_cell`` back while it reads the
SDC and writes the timing models, and replays it before it writes the SDC
views, which stay byte for byte as before. OpenSTA has no command that
clears a driving cell: ``set_drive 0`` and ``set_input_transition 0``
changed nothing, and clearing the cell through the API crashed
``write_sdc``. On release 1.1's layout the models lost 0.302 ns
(``port_clk``) and 0.361 ns (``spi_sck``) of clock to output at the slow
corner. ``check-views`` now compares every arc with a timing of the layout
made the same way (``scripts/views_timing.tcl``), one session a corner:
every arc agreed within 0.00001 ns but ``rx_clav``, whose model is 0.063 to
0.094 ns short because ``write_timing_model`` takes every output's load
table from the pad's data arc; the old views failed 446 of 462 values.

The GDS bytes (gds-bytes-1)
---------------------------

Two writes of release 1.1's layout from the same DEF gave files of the same
length but different hashes (0734db37... and 4e9fc233...). A walk of the
records found 416 differences in 12,997,380 records, the dates of the
``BGNLIB`` record and of each cell's ``BGNSTR``; the released GDS
(36248ea5...) differs from both in the same records alone. ``flow/gds.py``
writes zero dates, and two writes now give
d7af5373af401596eeeb0c2422d79ed74ea9ea5c73acf099098d10290471952c.
``compare_gds.py`` finds all 59 layers of the released GDS identical to
that rewrite.

The release runs
----------------

release-4 ran ``scripts/release_run.sh`` with ``BESIDE=1`` on a clean clone
of 494ec77 with an empty build folder. Synthesis, the base, the ECO stage
(6 minutes, the same two spares and nine nets as eco-7), the final
database, the GDS and the views took 20 minutes. It was stopped ten
minutes into sign-off: the own checks run in a recursive ``make``, which
took the exported, already prefixed list of the patched RTL files and
prefixed it again, so ``xcheck-final`` stopped on paths such as
``build/eco/src/build/eco/src/rtl/mem_bist.sv``, as every check that
depends on the final database would have. ``scan-shift``, its bad case and
``xcheck`` had passed. The list is now taken
from ``design.json`` in every ``make`` (0d8139c). Before that, CI's run of
494ec77 (ci-13a) had failed in ``check-em-bad``: ``scripts/check_em.py``
read the sign-off configuration's ``include`` as one file, and the
configuration now includes a list (57ccab4).

release-5 ran the same on a clean clone of 0d8139c with an empty build
folder, ``scripts/release_run.sh`` with ``BESIDE=1``: ``make signoff``
alone, with the command's release run beside its sign-off command.

.. list-table:: Minutes of each stage of release-5, from the stamps of its outputs
   :header-rows: 1

   * - Stage
     - Minutes
   * - Patched sources and synthesis
     - 1
   * - Base DEF, decompressed and checked
     - 0
   * - Metal-only ECO (``widen.odb``)
     - 8
   * - Final database, extraction and GDS
     - 10
   * - Views
     - 1
   * - Sign-off command and own checks
     - 135
   * - ``make signoff`` in all
     - 154

The ECO stage chose the same two spares and nine nets as eco-7, and
routed them in two rounds with no marker. The GDS's SHA-256 is
7769b3288333f5a391b20d021dc546148358920942cb6d47cf88d9d1fbd6fdd1, the same
bytes as the ECO build of the working tree wrote, and ``gds-repeat`` wrote
it a second time with the same hash.

The command's release run beside it (release-check-5, ``-j 6``, 64
minutes) ended SIGNOFF FAIL on ``routing`` and ``electrical`` alone, the
two standing rows, as a release run does on any open row: 28 checks passed,
``frozen`` 13 of 13, ``goals`` 6 of 6 (no cell added, removed, moved or
resized; 9 nets rerouted), ``record`` 25 of 25, and ``drc`` without the
extra decks in 3,844 s. ``electrical`` failed on ``u_pad_rx_clav/pad``
alone (10.25 pF, nine modes and corners) and ``routing`` on ``top_layer``
alone.

Every own check that reads the layout passed beside the command:

::

    bist_write_on_read: bench u_rate1  fault in place yes, flagged none, bench FAIL  expected      (base)
    bist_write_on_read: bench u_rate1  fault in place yes, flagged u_rate1, bench PASS  expected   (ECO)
    compare_gds: 10 of 59 layers changed: Metal1 drawing 8/0, Metal2 drawing 10/0, Metal2 filler 10/22, Via1 drawing 19/0, Via2 drawing 29/0, Metal3 drawing 30/0, Metal3 filler 30/22, Via3 drawing 49/0, Metal4 drawing 50/0, Metal4 filler 50/22
    gds-repeat: PASS, both writes give SHA-256 7769b3288333f5a391b20d021dc546148358920942cb6d47cf88d9d1fbd6fdd1
    check_spares: PASS the 2 spares that the ECO used are wired as listed, and every other spare is fixed, tied within its cluster and unused
    check_views: PASS largest differences -0.00001 ns at slow tx_soc output rise/rise within 0.001 ns, -0.09415 ns at typ rx_clav output rise/rise within 0.12 ns

The sign-off run of ``make signoff`` (signoff-12, ``-j 8``) ended SIGNOFF
OPEN on the two standing rows: 28 checks passed, none failed; DRC clean in
every deck, the extra decks included (7,238 s), LVS 27 of 27, ``slack`` 57
of 57 (setup +0.112 ns in ``func`` and ``bist`` at the slow corner, hold
+0.072 ns at the fast), ``mutants``, ``coverage``, ``bench`` and
``gatesim`` passed on the patched RTL and the ECO's netlists. After it,
``check-em`` passed with a worst ratio of 0.654 on the same VSS Metal1
segment as release 1.1, ``ir-em-report`` wrote ``doc/ir_em_report.rst``
(static drop 0.551% on VDD and 0.390% on VSS, as in release 1.1) and its
bad case failed as it must. ``make signoff`` exited 0 after 154 minutes;
the 134 minutes from the sign-off command's start include the release run
beside it.

Release 1.1's models with and without the board driver (views-1)
----------------------------------------------------------------

The models of release 1.1 carried ``set_driving_cell sg13g2_buf_4`` inside
every arc, so a chip-level timing that added the board's own driver counted
it twice. The arcs below compare them with the models written without the
driver on the same layout.

.. list-table:: Release 1.1's layout, models with and without the board driver (ns, rise and fall)
   :header-rows: 1

   * - Corner
     - Arc
     - With the driver
     - Without
   * - slow
     - ``tx_data[0]`` from ``port_clk``
     - 8.063, 7.657
     - 7.761, 7.355
   * - slow
     - ``spi_miso`` from ``spi_sck`` falling
     - 7.120, 6.655
     - 6.760, 6.294
   * - slow
     - ``rx_data[0]`` setup
     - -0.817, -0.163
     - -0.871, -0.276
   * - typical
     - ``tx_data[0]`` from ``port_clk``
     - 5.006, 4.561
     - 4.823, 4.378
   * - fast
     - ``tx_data[0]`` from ``port_clk``
     - 3.436, 3.058
     - 3.319, 2.942
