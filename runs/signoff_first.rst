First full sign-off
===================

route-1 is the first detailed route of the whole chip, and signoff-2 the
first complete ``signoff run signoff/abr_chip.toml`` on its GDS, in the three
modes and at the slow, typical and fast corners. The layout comes from
commit 1f97fe4 (``make final gds``); the project's own checks ran beside
signoff-1 on the same build.

Detailed routing
----------------

The router started from 33,739 violations, mostly shorts and spacing on
Metal2, fell slowly for three iterations and then quickly::

    [INFO DRT-0199]   Number of violations = 33739.
    [INFO DRT-0199]   Number of violations = 13126.
    [INFO DRT-0199]   Number of violations = 12346.
    [INFO DRT-0199]   Number of violations = 117.      (4th)
    [INFO DRT-0199]   Number of violations = 50.       (7th to 9th)
    [INFO DRT-0199]   Number of violations = 0.        (20th)

It took 89 minutes on 8 threads and 10.6 GB, for 4.40 m of wire and 418,710
vias. ``check_antennas`` then found 79 nets over their ratio, because the
antenna repair of the global-route stage judged the global routes.

Sign-off
--------

signoff-1 was started with ``--record``, but it had not ended when the
session had to stop, so it has no verdict. signoff-2 is the same command
(``-j 8 --record``) on the same build, run from commit 2b412b3, whose flow
files equal those of 1f97fe4. It ended with the verdict line::

    SIGNOFF OPEN abr_chip (not signed off): 22 passed; open: gatesim, routing,
    antenna, drc, slack, electrical, sdc

``drc`` took 7,622 s, most of it in the first deck of the extra rules, which
ran for about two hours on one thread and found nothing. The run wrote
``runs/signoff.csv``. Every figure below is from signoff-2 and equals
signoff-1's where both have one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, equiv, crossings, bench, grid, coverage, parasitics, corners, macros, exceptions, constrained, clocks, power, ir, mutants, rtl
     - pass
   * - antenna
     - 79 nets, worst ratio 325.6 against 200
   * - electrical
     - 1,082 pins over slew and 262 over capacitance at the slow corner
   * - slack
     - setup -3.889 ns (595 endpoints) in func and bist, spi_miso output -0.474 ns, hold -0.125 ns at the fast corner
   * - gatesim
     - the synthesized netlist fails every run from the second random start; the final netlist passes
   * - sdc
     - port budgets set from the mean clock arrival, where sign-off wants them at the pin
   * - routing
     - the 60 signal ports on their TopMetal2 bond pads count as nets above Metal5
   * - lvs
     - pass, 27 of 27 items
   * - drc
     - density deck: 15 markers (M2.j 1, M2Fil.h 8, M3Fil.h 5, M4Fil.h 1); front-end, back-end and well rules and all six decks of the extra rules clean, apart from 965 Pad.fR markers at the bond pads, which sign-off notes and does not count

Static drop at the workload's power was 0.55% on VDD and 0.31% on VSS
against the 1.6% limit, fed at the pads.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain on ``final.v``
     - pass, chains of 1,509 shift cycles and 1,506 for chain 5
   * - Four-state simulation on ``final.v``
     - pass
   * - Electromigration at 1.25 times, 60% of the LEF limit
     - pass, worst ratio 0.522 (VSS Metal1 rail)
   * - TopMetal2 spacing (TM2.bR)
     - pass, closest long run 5.000 um
   * - Insertion delay from each clock pad, slow corner
     - pass, at most 3.068 ns (core_clk, a lockup latch's falling edge)
   * - Clock-net width
     - fail, 24 narrow segments away from pins on core_clk trunk nets and 1,672 pin-access segments at cells
   * - Signal wires on Metal1 to Metal5
     - pass

Cause and next step
-------------------

The setup, slew and capacitance misses share one cause. The placer put some
gates beside the macro read capture flops in the channels and their loads in
the central band, 800 um away, and the routed nets are longer than the
placement estimate that the last ``repair_design`` saw. A trial of the ECO
stage on route-1 with placement estimates found only 4 slew and 210 fanout
violations and no setup or hold miss, so the repair must use the extracted
parasitics. That trial then stopped in detailed routing on wires that the
incremental global route had left at an angle::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2123.52, 319.855)
    end=(1723.68, 320.46), layer Metal3 on net net12332

so ``flow/eco.tcl`` is not yet part of the build.
