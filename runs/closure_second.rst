Closure, second round (route-3)
===============================

This round attacked the misses of signoff-3 class by class in the flow: the
SRAM hold buffers and the read paths through a designed clock lead of the
macros, sinks on clock trunk nets, repair on global-route parasitics, and
the read capture flops in the pin channels. The RTL is unchanged. Every
figure below comes from the flow's own reports of the named run, on the
flow's wire estimates or global routes unless it says otherwise.

Read capture flops in the pin channels
--------------------------------------

route-2 left the read capture flops (the ``rdata`` registers of the SRAM
wrappers) close to their pins already. Measured on route-2's routed
database, the mean horizontal distance from an ``A_DOUT`` pin to its flop
was 9 to 67 um per macro, the largest 175 um, and a few flops sat up to
215 um away vertically. The slew and capacitance misses of signoff-3 that
the read data carries are on the flops' outputs, which run from the channel
to the central band whatever the flop's place (``u_core.rate_rdata[113]``
drives loads 400 um away, 553.5 fF at the slow corner).

Two placements by script were tried, each flop and its hold mux set at its
pin's x and held during global placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Capture rows
     - Global route, before repair
   * - place-14, grt-5
     - 2 rows at the 10 um halo
     - 7 overflows at the mouth of the ``u_rate3``/``u_param3`` channel.
       With 100 rounds instead of 50 the overflow cleared, but nets took
       detours of 3.5 to 4 mm and setup read -6.604 ns
   * - place-15, grt-6
     - 4 rows 30 um from the pins
     - 71 overflows, at the same mouth and over the corner of ``u_param3``
   * - place-16, grt-7
     - the placer's own
     - 0 overflows

The channel mouths carry about 700 nets each, and flops held at their pins
pull every output net of a bank along the channel in the same few rows. The
placer's own placement is kept. The read paths are mended by the clock lead
below instead.

Rebuffer chains
---------------

place-14 ended at -0.458 ns on a path through 30 ``rebuffer`` cells of
strength 1 in a row (3.4 ns of the path). ``repair_setup`` in
``flow/settings.tcl`` now removes every rebuffer whose neighbour is also a
rebuffer and repairs again without buffering. The next placement ended at
-0.072 ns, and the one without held capture flops at +0.009 ns.

The output pad of rx_clav
-------------------------

``u_pad_rx_clav/pad`` sees 10.25 pF at the slow corner, against the 10 pF
that its delay tables reach. The board load is the 10 pF of the UTOPIA
budget, and the remaining 0.25 pF is the pad pin's own capacitance, which
the kit's Liberty gives only for its tri-state pads
(``sg13g2_IOPadTriOut16mA`` 0.249 pF, ``TriOut4mA`` 0.166 pF,
``TriOut30mA`` 0.345 pF). Every tri-state pad of the kit is characterized
up to 10 pF. The pin must be tri-state, because the receive port answers
polls on a shared Clav line, so no honest fix exists within the kit and the
miss stays listed.

Clock lead of the SRAMs
-----------------------

route-2 balanced the macros' tree against the flip-flops. At the fast
corner the clock reached ``u_rate3``'s ``A_CLK`` at 1.007 ns and its address
flops at about 1.03 ns, and the SRAM's hold time of 0.465 ns then needed
about five hold buffers on every input pin: 3,497 in all, every one from the
tree stage. At the slow corner the same tree reached the macros 0.3 ns
after the capture flops, and the worst read path (``u_param2`` to
``param_rdata[182]``) had -0.099 ns on the flow's own extraction, while the
macros' inputs had setup to spare (BIST write data 1.204 ns, masks 3.531 ns,
address, data and enables over 4.6 ns).

A delay cell and a buffer now sit between the ``core_clk`` pad and the root
of the register tree, after the tree is built, so that the macros and the
monitor lead every flip-flop by the delay of the pair:

.. list-table::
   :header-rows: 1

   * - Run
     - Lead cells
     - Lead at the fast corner (global-route estimate)
     - Hold buffers after the tree
   * - cts-6 (route-2)
     - none
     - 0
     - 3,497
   * - cts-9
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_8``
     - 0.56 ns
     - 896
   * - cts-10
     - ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_8``
     - to be read at route-3's extraction
     - 1,539

The first pair led by 0.56 ns at the fast corner, well beyond the 0.36 ns
that the SRAM hold needs, and it would have taken most of the BIST write
data's setup slack at the slow corner, so the shorter delay cell is used.

Sinks on trunk nets
-------------------

The tree builder leaves some sinks on nets that also drive buffers (47 in
cts-9). Each is now moved to a leaf buffer of its own. The first version
grouped the sinks by x only and placed the buffer at the instances'
origins, which hung two macros' clock pins on one buffer at a macro's
corner: at global route that gave ``u_param3/A_CLK`` 0.374 ns of wire and a
hold time of 1.019 ns (-0.872 ns of hold). The sinks are now grouped within
the 60 um cluster diameter at their pins' locations.

Repair on global-route parasitics
---------------------------------

grt-7 routed with no overflow and read -1.726 ns of setup (TNS -232.5 ns)
and -1.000 ns of hold before repair, where the tree stage had read +0.001
and +0.031 ns on the placement estimates. The resizer's repair inside the
incremental global route ran single-threaded for over 40 minutes without
finishing its first step, and was stopped. Its cause was read on the same
global routes in a separate session: 1,298 slew and capacitance misses,
mostly flops and buffers of strength 1 on wires of 500 um and more (a read
capture flop driving 900 um at 5.54 ns of slew), and a worst setup path
through a ``nor2_1`` at 149 fF. The tree stage now repairs with 20% slew
and capacitance margins, buffers every wire over 500 um and repairs setup
against 0.1 ns, so that the global-route repair starts close to met. With
those margins the tree stage added about 1,600 buffers and ended at
+0.081 ns of setup and +0.031 ns of hold (cts-10). At placement the same
margins brought utilization to 0.5498, at the edge of the floorplan's band,
so placement repairs without them.

cts-10's global route then left 5 overflows in one cell, where the channel
of ``u_rate3`` and ``u_param3`` opens into the central band (capacity 18,
usage 23 on Metal3 and Metal5). Metal3 is now derated by 0.25 instead of 0.3.

With Metal3 at 0.25, cts-10's global route (grt-9) ended with no overflow,
and read -2.007 ns of setup (TNS -189.9 ns) and -0.784 ns of hold before
repair, worse than grt-4 of route-2 (-1.146 ns). The worst path is again
``rel2_acr[8]`` to ``rel3_reciprocal[8]`` in ``u_rate_engine``: the flop at
(1660, 956) drives 0.801 pF, because the tree stage's 500 um wire limit put
a buffer (``wire29512``) at (1762, 1179), inside the pin channel of
``u_rate3`` and ``u_param3``, and the global route reached it through the
crowded channel mouth with a long detour. The reciprocal logic that the flop
feeds sits 500 um away, west of ``u_cal_head``. The repair of grt-9 took
about 11 minutes for slew and setup, and its setup repair ended at
-10.517 ns (TNS -1,514.6 ns) on the incremental global routes, far worse
than it started;
its hold repair found 616 endpoints, worst -1.119 ns at ``u_rate3``'s address
pins, where the global routes give the macros' clock pins slow edges and a
large hold time. The run was stopped. Repair on global-route parasitics
does not yet work on this design, and the cause of the divergence was not
found in this round.

Without the 500 um wire limit, the same trees with the 20% margins (cts-11,
+0.084 ns of setup and +0.031 ns of hold on the estimates) read -0.819 ns
of setup (TNS -84.9 ns) and -0.737 ns of hold on their global routes
(grt-10, run in a session of its own with the stage's commands up to the
repair), against -1.146 ns for route-2. The flow keeps the margins, drops
the wire limit, and leaves timing repair to the ECO stage on the extracted
routed database, which is the one repair shown to work below.

ECO on route-2 and signoff-4
----------------------------

The ECO stage now finishes (``runs/eco_stage.rst``). eco-6 ran it on
route-2's routed database, and signoff-4 is ``signoff run
signoff/abr_chip.toml -j 8 --record`` on the GDS that ``make gds views``
made from it, with the pending list of signoff-3:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3 (route-2)
     - signoff-4 (route-2 with eco-6)
   * - Setup and hold, every mode and corner
     - -1.388 ns setup (22 endpoints), -0.029 ns hold (12)
     - met; only the stale pending row fails
   * - Antenna
     - 48 nets
     - 0; only the stale pending row fails
   * - Slew and capacitance, slow corner
     - 282 and 37 pins
     - 114 and 30 (worst ``u_rate2/A_BIST_EN`` 2.438 ns against 1 ns)
   * - Slew and capacitance, typical and fast
     - 10 and 27, 6 and 19
     - 13 and 23, 7 and 14
   * - Clock-pin slew, typical corner
     - 154.27 ps on 2 pins
     - 227.84 ps on 2 pins (``param_rdata[226]`` CLK)
   * - sdc, crossings, gatesim, equiv, bench, coverage, mutants, lvs, ir
     - pass
     - pass (static drop 0.55% VDD, 0.37% VSS)
   * - DRC
     - 0 markers in every deck
     - 0 markers in every deck that had finished when this record was
       written (bond pads' Pad.fR markers not counted); ``extra0`` was
       still running

The project's own checks on eco-6's layout, run beside signoff-4: insertion
delay 2.585 ns (core), 2.366 ns (port) and 1.249 ns (spi), pass; the
electromigration ratio 0.565 (VSS Metal1), pass; TopMetal2 spacing
5.000 um, pass; signal layers, pass; scan shift through all six chains on
``final.v``, pass; four-state simulation of ``final.v``, pass; memory BIST
of all ten macros on ``final.v``, pass; the views' port timing against
signoff-4, largest difference +0.085 ns, pass; clock-net width, fail
(24 narrow segments away from pins, 1,815 at cells).

signoff-4 ran on a layout whose routed database came from the flow of
eb43f05 and whose ECO came from this round's ``flow/eco.tcl``. It is not a
build of one commit by ``make``.

Placement density
-----------------

The central band holds most of the logic between the two macro strips,
while the northwest part of the core stays empty. The global routes show
no overflow in the band itself: every overflow of this round lay at a pin
channel's mouth, where a channel's 700 nets enter the band. Spreading the
logic into the northwest corner would lengthen the paths from the macros'
read data, and it was not tried.

Not done in this round
----------------------

- route-3 was not routed. The flow of this commit has been run through
  global route only (grt-10), and its ECO and sign-off are the next runs.
- The clock-net width of pin access and short trunk pieces, and the
  typical-corner clock-pin slew (now 227.84 ps on 2 pins in signoff-4),
  were not attacked.
- The stricter antenna deck of the kit, with the diode credit removed for
  diodes that only a higher metal joins, ran on route-2's GDS (113 minutes).
  It marks 15 gates over the ratio of 200, the worst 597 on Metal3, all at
  macro inputs (for example at ``u_cal_head``'s pin edge near (2310, 1607))
  and in the first rows of the pin channels. Sign-off's antenna check
  passes them. They are not repaired.
- The setup path class in ``u_rate_engine`` (``rel2_acr`` to
  ``rel3_reciprocal``) was read, not changed: its launch flops drive the
  reciprocal logic about 500 um away, west of ``u_cal_head``. signoff-4
  meets it after the ECO.
