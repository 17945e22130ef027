Timing closure, first round
===========================

signoff-2 missed setup by 3.889 ns at the slow corner, with 1,082 slew and
262 capacitance misses. This round found the cause in the flow's wire
estimates, rebuilt the layout from placement on new estimates (route-2),
and wrote an ECO stage for the routed database, which does not work yet.

Cause
-----

sign-off's extraction of route-1, read back into OpenROAD (exp-1), gave the
same figures as sign-off (-3.98 ns, TNS -826 ns at the slow corner, with the
1.12 capacitance factor of that corner). The worst path runs through
``_30975_`` (``sg13g2_nand4_1``), placed 840 um from its only load already at
placement, where the flow saw +0.2 ns. Its net had 0.088 pF in the placement
estimate and 0.345 pF in the extraction. Over 597 sampled nets the
technology LEF's Metal3 values, which every stage used, gave 2.4 times less
wire capacitance than the extraction, so no stage before routing saw the
long nets as slow (exp-5).

On the extraction the resizer repaired slew and capacitance with 416 to 933
buffers but could only size gates on setup paths: every rebuffering attempt
failed (RSZ-0075), and setup went from -3.98 to -3.65 ns. The setup margin
must therefore come from placement.

Fixes
-----

- Wire estimates fitted to the extraction (``set_wire_parasitics`` in
  ``flow/settings.tcl``). Placement estimates of route-1's nets then read
  -3.41 ns against -3.98 ns extracted, and the sample's capacitance within
  2%.
- Placement repairs setup on every failing path, not only the worst.
- Clock-tree buffers every 300 um. On the fitted estimates the 150 um tree
  reached 3.84 ns of latency, over the 3.5 ns limit.
- The SDC sets the port budgets against the clock at the pin, as sign-off
  reads them at pads, and propagates the clocks once the trees exist.
- The SPI output flop is clocked from the ``spi_sck`` pad and placed with its
  path beside the pads. With pin timing, ``spi_miso`` missed by 1.08 ns
  after the tree; route-2 has +0.456 ns there before the ECO.
- The ECO stage (``flow/eco.tcl``), kept out of the build (below).

.. list-table:: Slow corner, func, setup (ns)
   :header-rows: 1

   * - Stage
     - route-1 (signoff-2 build)
     - route-2
   * - Placement, flow estimate
     - +0.206
     - +0.002
   * - After the tree, flow estimate
     - -0.0002
     - -0.005
   * - Global route, flow estimate
     - -0.523
     - -1.146
   * - Routed, extracted as sign-off does
     - -3.982 (TNS -826)
     - -1.514 (TNS -13.7)

ECO trials
----------

Four trials on route-1's database shaped the ECO stage. An incremental
global route after the repair spent over 40 minutes in maze routing. A full
global route with the stage's derating finished with congestion, because the
global router counts the standing wires as blockages. Without the derating
it routed with an overflow of 55 after 50 rounds (15 minutes), so the stage
stops after 10 rounds and leaves the rest to the detailed router. The
detailed router then stopped on DRT-1010 (non-orthogonal wire) on 14 nets
whose wires it had read from the database. No wire in route-1 is
non-orthogonal, as a decoder over all 47,725 wires showed, but every
reported net had a point with an extension, so those wires (3,024 nets in
route-1) are routed again.

With both measures the detailed router ran on route-2 (1,218 changed nets
and 2,025 extended wires), but its first iteration ended with 840,216
violations, against 35,846 for the first iteration of the whole route::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing     1525      0  24269      0   6626      0   5374      0    541
    Min Area             0      0 151697      0  32991      0   8724      0    274
    Short                0      2  37278      8 393137      5  84021      2  92064

The trial on route-1 went the same way (711,771), and both were stopped.
A last trial on route-2 that also dropped the stored guides of the kept nets
(``clearGuides``) reached 232,424 violations at 30% of the first iteration
and was stopped too.
The cause is not found. ``make final`` therefore reads the routed database,
and the hold and slew misses that the ECO was meant to mend stay open.

Sign-off of route-2
-------------------

signoff-3 is ``signoff run signoff/abr_chip.toml -j 10 --record`` on route-2,
built by ``make gds views`` at commit ad18ed3, every group in the three
modes at the three corners. Beside it ran every own check of
``make signoff``. It ended ``SIGNOFF FAIL abr_chip (not signed off): 22 passed; failed: drc, clocks, sdc; open: routing, antenna, slack, electrical``. ``drc`` (6,846 s) found no marker in any deck, density included, and failed only on its pending row, which the run read at its start, as did ``sdc`` with the row about the old port budgets. ``clocks`` failed on a clock-pin slew miss that had no row then. The list is updated, and a run of sdc, clocks, slack, electrical, antenna and routing with it ended with open items only.

.. list-table::
   :header-rows: 1

   * - Check
     - route-2, signoff-3
     - route-1, signoff-2
   * - slack, setup (slow, func and bist)
     - -1.388 ns, 22 endpoints, -9.046 ns in all
     - -3.889 ns, 595 endpoints, -661.9 ns
   * - slack, hold (fast, every mode)
     - -0.029 ns, 12 endpoints (``u_rate3`` address pins)
     - -0.125 ns, 55 endpoints
   * - electrical, slow corner
     - 282 slew and 37 capacitance pins
     - 1,082 and 262
   * - antenna
     - 48 nets, worst ratio 256.05
     - 79 nets, worst 325.6
   * - clocks
     - clock-pin slew 154.27 ps at the typical corner on 2 pins (limit 150)
     - pass (120.9 ps)
   * - sdc
     - pass; only the stale pending row failed
     - port budgets from the mean clock arrival
   * - gatesim
     - pass, 18 of 18
     - synthesized netlist failed from the second random start
   * - lvs
     - pass, 27 of 27
     - pass
   * - drc
     - 0 markers in every deck, density and extra rules included (bond pads' Pad.fR markers not counted)
     - density deck 15 markers
   * - ir, power, equiv, rtl, crossings, structure, bench, coverage, mutants
     - pass (IR 0.55% VDD, 0.37% VSS)
     - pass

.. list-table:: Own checks on route-2
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, four-state simulation on ``final.v``, floorplan and scan check
     - pass
   * - Electromigration at 1.25 times, 60% of the LEF limit
     - pass, worst ratio 0.567 (VSS Metal1)
   * - TopMetal2 spacing (TM2.bR)
     - pass, closest long run 5.000 um
   * - Insertion delay, slow corner
     - pass, at most 2.621 ns (``core_clk``)
   * - Signal layers
     - pass
   * - Clock-net width
     - fail, 31 narrow segments away from pins and 1,685 pin-access segments
