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
``u_rate1`` and ``u_param2``. That was taken for a miss of the 150 ps
clock-pin bar, but sign-off's bar counts registers' clock pins only
(``clock_slew_ps`` in ``signoff help limits``), and signoff-5 passed it on
route-3 with these macro pins as they were; the SRAMs' own limit on
``A_CLK`` is met.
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

The buffers are kept for what grt-12 shows besides the slew: a local
clock net for each macro, hold at global route at -0.409 ns instead of
-0.737 ns and 58 fewer hold buffers at the tree stage; TNS at global
route, before any repair, is 45 ns worse. route-3 itself keeps its tree:
its ECO stage was already running. The next layout of the flow is the
first routed one with the macro buffers.

route-3: detailed route and ECO
-------------------------------

route-3 is one ``make route eco final gds views`` of 3b1b1b5 on the
global route of the second round (the flow of 62c7d70; its ECO stage is
the one described above). Detailed routing took 110 minutes (8 threads)
and left 0 violations. The ECO stage took 58 minutes, against 109 for
eco-6, with one antenna round instead of three:

.. list-table::
   :header-rows: 1

   * - Figure (own extraction)
     - route-3 before the ECO
     - after the ECO
     - eco-6 on route-2, after
   * - Setup, slow (ns)
     - -0.870 (TNS -10.918)
     - -0.072 (TNS -0.421)
     - -0.136
   * - Hold, fast (ns)
     - -0.132
     - -0.185
     - -0.019
   * - Slew and capacitance pins (26 pads included)
     - 332 and 42
     - 30 and 25
     - 144 and 54
   * - Antenna nets
     - 75
     - 0
     - 0
   * - Router violations
     -
     - 0
     - 0

The ECO's repair resized 37 of its own buffers on long nets and
strengthened the drivers of 69 nets (31 resized, 13 buffered); 795 cells
changed and 1,197 nets were routed again. Hold got worse: six SRAM data
inputs of ``u_rate1`` and ``u_param0`` missed by up to 0.185 ns. Timing
the worst of them before and after the ECO (scratch script, own
extractions) showed the macro's clock within 8 ps of where it was, and the
data 0.32 ns earlier: the repair had put a buffer (``wire30274``) on the
long net from ``u_core.rate_wdata[72]``, which the long-buffer rule made an
``sg13g2_buf_8``, so the flop's Q no longer drove the long wire (0.354 ns
became 0.132). The hold repair did not see it, because in this stage a net
that the repair changes keeps the extracted parasitics of its old wire,
and a new net has none: the flop still looked slow.

The stage therefore gets a timing round (the change after this record's
route-3 runs): after the repair round's routing and fresh extraction,
while setup or hold is missed or a pin other than a pad's is over its slew
or capacitance limit, it strengthens the remaining violators, repairs
setup and hold on the fresh extraction, legalizes and routes the changed
nets again, and extracts once more; one round at most. An SRAM input over
its limit now gets the strong buffer at the pin, driving that pin alone,
since a strong driver does not help a long RC-limited net: on route-3,
``u_param2`` ``A_BIST_DIN[0]`` stayed at 1.36 ns against 0.595 with its
driver already an ``sg13g2_buf_8``.

signoff-5 on route-3
--------------------

``signoff run signoff/abr_chip.toml -j 8 --record`` on route-3 (the make
build of 3b1b1b5), with the pending list of signoff-4, and the project's
own checks beside it as ``make signoff`` now runs them:

- ``slack``: setup met in every mode and corner (worst +0.141 ns, ``func``
  and ``bist`` at the slow corner); hold missed by 0.106, 0.147 and
  0.147 ns at the slow, typical and fast corners in every mode, all at
  ``u_core.u_rate1.u_macro/A_DIN[8]`` and up to three more of that macro's
  data inputs (1 to 4 of 20,262 endpoints).
- ``electrical``: at the slow corner 5 pins over their slew limit, all
  SRAM BIST inputs (``u_param2`` ``A_BIST_DIN[0]`` 1.354 ns against
  0.5952, ``u_rate0`` and ``u_param0`` ``A_BIST_EN`` 1.089 ns against 1,
  two ``A_BIST_ADDR[1]`` pins), and one at the typical and fast corners;
  capacitance only at the ``rx_clav`` pad (10.25 pF against its 10 pF
  table). signoff-4 had 114 and 30 pins at the slow corner.
- ``clocks``: the clock-pin slew at the typical corner is met; the group
  failed only because the pending row for it no longer matched anything.
- ``routing``: only ``top_layer``, the standing ``tool:`` row (60 ports on
  their bond pads counted as nets on TopMetal2).
- DRC: every deck passed without a marker, the longest (``extra0``)
  included; 965 Pad.fR markers where the bond pads meet their I/O cells lie
  inside black boxes and are not counted. The whole run took 6,607 s.
- Verdict: SIGNOFF FAIL, on ``slack`` (the hold miss) and on ``clocks``
  (the stale row; worst clock-pin slew 66.4 ps at the typical corner, 0 of
  9,058 pins over).
- Every other group passed: LVS 27 of 27, antenna, IR (0.55% VDD, 0.38%
  VSS), gate-level simulation 18 of 18, mutants, crossings, equivalence.

Own checks on route-3: scan shift, four-state simulation on ``final.v``,
TopMetal2 spacing (closest 5.000 um), insertion delay (2.650 ns core,
2.445 ns port, 1.216 ns spi at the slow corner), signal layers, memory
BIST of all ten macros on ``final.v``, and each check's bad case passed;
EM (worst ratio 0.565, VSS Metal1), the hand-off views against sign-off (largest difference +0.084 ns), and the IR and EM report regenerated from signoff-5 (doc/ir_em_report.rst) passed, each bad case too. The clock-width check failed: 1,606 pieces of trunk nets at the
minimum width, 1,599 of them over a cell of the net and 7 outside every
cell outline but within 0.38 um of one (all Metal2, 1.0 to 2.7 um long).
They are the router's pin access: it tapers a non-default-rule wire to the
minimum width at a pin. OpenROAD's pull request 10805 ("drt: allow NDR
auto-taper to be disabled per net", merged in July 2026) adds a per-net
switch, ``set_routing_disable_auto_taper``; the installed OpenROAD 26Q2
has no such command, so this part stays open with its count.

Trials of the timing round on route-3
-------------------------------------

The ECO stage's timing round was tried on route-3's written ECO database
(scratch scripts that source the stage's procedures; the database is read
back from disk, so the router's first iteration met about 3,000 markers
from wires with extended points that the stage itself never reads back):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router
     - Own extraction: setup, hold (ns)
     - Sign-off ``--only slack,electrical``
   * - trial-1
     - setup and hold repair (54 cells), 104 nets routed again
     - 0 violations, 0 antenna nets
     - -0.184, +0.012
     - slack passed in every mode and corner (setup +0.026, hold
       +0.040 ns); the same 5 SRAM pins over their slew limit
   * - trial-2, on trial-1
     - 6 SRAM pins buffered at the pin (31 cells), 64 nets routed again
     - stopped unfinished, in the third iteration (2,653,
       2,465 and 2,467 markers after the first three)
     - not reached
     - not run

So the SRAM-pin buffering has been tried only up to the router on a
database read back from disk; it has not been judged on a routed layout.

The stage's own extraction read route-3 0.21 ns worse in setup than
sign-off's (-0.072 against +0.141 ns), as it read route-2 0.14 ns worse.

Stricter antenna deck on route-3
--------------------------------

The kit's antenna deck with no credit for a diode that only a higher metal
joins (the copy that ``signoff help closing`` gives, run by hand with
KLayout on route-3's ``final.gds``, 38 minutes) marked four gate areas in
two cells near (1,578, 1,336) and (1,608, 1,336) um, at a cumulative ratio
of 202.4 on Metal4 against 200, and nothing at the macro edges. On route-2
it had marked 15 gates, up to 597 on Metal3. The same help allows up to 220
for that deck; sign-off's antenna check passes all of them.
