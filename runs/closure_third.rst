Closure, third round (route-3 routed, ECO with strong drivers)
===============================================================

This round routed route-3, the flow of the second round, and judged it in
full. Before its ECO stage ran, the stage was changed after a reading of why
the ECO of route-2 (eco-6) had left slew and capacitance misses, and one
placement experiment answered whether spreading the logic helps. Every
figure names its run; flow figures are on the flow's own estimates, global
routes or extraction unless the text says otherwise.

Why eco-6 left slew and capacitance misses
------------------------------------------

signoff-4 read 114 slew and 30 capacitance pins at the slow corner on
route-2 with eco-6, and eco-6's own extraction 144 and 54 (the 26 output
and tri-state pads, whose board load stands apart, included). The repair
part of ``flow/eco.tcl`` was rerun by itself on route-2's routed database
with eco-6's extraction (scratch scripts, not kept):

- Right after ``repair_design``, with the extraction on every standing net,
  150 pins were still over their limits. Among them were old nets such as
  ``u_core.rate_rdata[113]`` (flop Q, 3.48 ns against 2.51) and ``_18175_``
  (``sg13g2_a21oi_2``, 3.55 ns). The resizer had not touched them, since it
  buffers a net along the Steiner tree of its pins, and that estimate was
  within the limit.
- The routed lengths of those nets were 3 to 3.7 times their pin box: 2,492
  um of wire for a 681 um box (``u_core.rate_rdata[113]``, 1,767 um of it on
  Metal3), 2,448 for 765 (``_18175_``), 2,129 for 729, 2,229 for 695,
  2,642 for 979 and 2,160 for 649. Their global-route guides were as long,
  so the detours were made by the global router. They run from the pin
  channels into the central band between the macro strips.
- The nets that the repair itself creates are timed without wire in that
  stage: the stage reads the extraction and never estimates. Its fanout
  repair drove eight loads over up to 600 um from an ``sg13g2_buf_1``
  (``fanout32111``, the BIST enable of ``u_rate2`` and ``u_param2``), which
  signoff-4 read at 2.438 ns against the SRAM pin's 1 ns. Estimating every
  net before reading the extraction would time the new nets, but the
  incremental global route then stops with EST-0104.

Change (3b1b1b5): after ``repair_design``, the ECO gives each buffer that
the repair created on a net with a pin box over 300 um an
``sg13g2_buf_8`` (``resize_long_buffers``), and then reads the slow
corner's slew and capacitance violators from the checker's report and
strengthens each net's driver (``strengthen_violators``): a buffer becomes
an ``sg13g2_buf_8`` in place, any other driver gets an ``sg13g2_buf_8``
beside it (at the pin for an SRAM's read data), which then drives the whole
net. The repair part on route-2 with eco-6's extraction:

.. list-table::
   :header-rows: 1

   * - State
     - Slew pins
     - Capacitance pins
     - Left over, other than pads
   * - before the repair
     - 510
     - 61
     -
   * - after ``repair_design`` (eco-6's recipe)
     - 150
     - 49
     - ``_18175_``, read data flops, BIST nets
   * - after the strong drivers (40 buffers resized, 91 nets, 29 drivers
       resized, 37 buffered), setup and hold repair
     - 26
     - 25
     - ``u_param2`` ``A_BIST_DIN[0]`` at 0.70 ns against 0.595

Setup and hold were met in the resizer's view after that trial. The
antenna margin of the stage rose from 10 to 30: eco-6 needed three repair
rounds after its main detailed route, for 15, 2 and 1 nets, each costing a
pin access and two full router passes (18, 15 and 16 minutes).

Spreading the logic (grt-11)
----------------------------

The placement of route-3 leaves the northwest of the core and the area
north of the east strip empty while the central band is dense: global
placement runs at a target density of 0.62 on a free area whose
utilization, with the cells' padding, is 0.37. grt-11 placed the same
netlist at a target density of 0.45 (a worktree with that one setting) and
took it to global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Placed WNS (ns)
     - Global-route WNS (ns)
     - Hold at global route (ns)
     - Wire (m)
     - Nets over 150 um
     - Of those, guides over twice the pin box
     - Global-route time
   * - route-3 (grt-10)
     - 0.62
     - +0.009
     - -0.818
     - -0.737
     - 5.64
     - 7,396
     - 1,050
     - 5 min 23 s
   * - grt-11
     - 0.45
     - -0.365
     - -1.569
     - -0.452
     - 6.15
     - 8,127
     - 1,294
     - 1 min 26 s

Spreading relieved the global router (a quarter of the time) but made
9% more wire, more long nets and more detoured ones, and lost 0.75 ns of
setup at global route. The central band is dense because the read and
write data of all ten macros meet there; spreading moves the logic away
from the macros' channels without shortening those nets. The flow keeps
0.62.

The same run showed a fault of the tree stage: with the spread placement
the tree's wire repair put a buffer on the ``core_clk`` pad net ahead of
the split between the macro and register trees, and the stage stopped with
no register tree root. The stage now walks down such buffers to the split
(3254c42); on grt-11's placement it found the root one buffer down.

Macro clock pins on long leaf nets (grt-12)
-------------------------------------------

A timing run at the typical corner on route-3's routed database with the
extraction that its ECO stage made first (scratch script, not kept) read
246, 238 and 199 ps of slew on the ``A_CLK`` pins of ``u_param0``,
``u_rate1`` and ``u_param2``, against sign-off's 150 ps for clock pins.
The tree builder had clustered the ten macros' clock pins like any sinks:
``clknet_leaf_32_core_clk_core`` ran from an ``sg13g2_buf_16`` in the
central band to ``u_rate0`` in the west strip and ``u_param2`` in the
east, 1,350 um apart, and ``clknet_leaf_0_core_clk_core`` joined
``u_param0`` and ``u_rate1`` 420 um apart. On the placement estimate at
the typical corner the worst macro clock pin of route-3's tree stage read
410 ps.

The tree stage (86cb244) now gives each macro whose clock pins share a net
with other loads an ``sg13g2_buf_8`` beside its pins. grt-12 took route-3's
placement through the changed tree stage to global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst macro clock-pin slew, typical, placement estimate
     - Hold buffers at the tree stage
     - Setup at the tree stage (ns)
     - Global route: setup, TNS, hold (ns)
     - Overflow
   * - route-3 (cts-11, grt-10)
     - 410 ps (``u_param2``)
     - 1,499
     - +0.084
     - -0.818, -84.3, -0.737
     - 0
   * - grt-12
     - under 95 ps (8 macros buffered; the worst clock pin left is a flop's)
     - 1,441
     - +0.084
     - -0.826, -129.5, -0.409
     - 0

route-3 itself keeps its tree: its ECO stage was already running. The
next layout of the flow is the first routed one with the macro buffers.
