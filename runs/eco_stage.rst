ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``) repairs slew, capacitance, setup, hold and
antennas on route-2's database and routes only what it changed. Its earlier
form stopped because the detailed router met 840,216 violations in its first
iteration (eco-5 in ``closure_first.rst``). This record gives the cause, the
change, and eco-6, the first run that ended clean.

Probes
------

Each probe read ``route.odb`` (route-2, 0 router violations) and ran
``detailed_route`` on 6 threads. The count is the router's own after its
first iteration, or at 30% of it where the run was stopped.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change before the router
     - First iteration
   * - A
     - none
     - 2,667 (all Metal Spacing, no short)
   * - C
     - wires with an extended point removed (2,968 nets), stored guides kept
     - 5,550
   * - D
     - as C, then the old stage's full ``global_route``
     - global route stopped after 13 minutes, 120 overflow rounds and 17 clock nets stripped of their rule (GRT-0273)
   * - X
     - ``extract_parasitics`` in the same session, nothing else
     - stopped at 20% on DRT-1010 (non-orthogonal wire) on 24 Metal2 wires
   * - eco trial
     - the new recipe, but extraction in the same session
     - 230,145 at 30% (stopped)
   * - eco-6
     - the new recipe, extraction in its own session
     - 9,501

Probe A shows that the router keeps every standing wire: its iterations 0
to 2 route only nets without wires (RipUpMode INCR), and the wire length
stayed at 4,515,071 um. Of its 2,667 markers, 1,939 touch one of the 776
double-width clock nets, and 771 of those nets carry wires with extended
points. Once those wires were drawn again (probe C), the Metal1 spacing
markers fell from 1,565 to 1. The markers most likely come from the way the
router reads a wide wire with extended ends back from the database.
sign-off's DRC found no marker on the same layout (signoff-3).

Probe C also shows that the router can draw about 3,000 nets among the
standing wires without trouble, so the markers came from what the stage did
to the standing wires before routing. The ECO trial with the new recipe
still met 230,145 markers at 30% of the first iteration. Both it and the old
stage extract the routed wires in the session that then routes, and OpenRCX
rewrites the wires that it extracts. Read before and after
``extract_parasitics`` in one session, the number of wires with an extended
point fell from 2,968 to 2,204, and net ``_00000_`` went from 20 wire
operations to 4:

.. code-block:: text

    before: PATH Metal2 ... POINT 2029920 1422540 | POINT 2030400 1422540 | ... | PATH Metal2 | POINT 2026080 1422960 | RECT
    after:  PATH Metal1 | POINT 2030400 1422540 | ITERM | TECH_VIA Via1_YY | ... | TECH_VIA Via1_XY | ITERM

The patch (``RECT``) that met the Metal2 minimum area is gone, so the
router saw a layout that it had not drawn. Lost patches match the 151,697
Metal2 minimum-area markers of eco-5's first pass. Its 393,137 Metal3 shorts
were not traced one by one. Probe X shows the same rewrite alone: with an
extraction and no other change, the router stopped on DRT-1010, as the
route-1 trials did::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(541.44, 1095.67) end=(543.36, 1108.38), layer Metal2 on net net29296

The final stage never met this, because it writes its database before it
extracts.

A second fault turned up in the probes. After ``repair_antennas``, the
incremental global route wrote the stored guides of 51,088 nets a second
time. In eco-6 the same sequence left 147,162 guides twice, which the stage
removed before the router ran. The ECO trial had the same repeated guides,
and eco-6 removed both faults together. No run measured what the repeated
guides alone do to the router.

The old stage's full global route also overflowed (18 on route-2, 55 on
route-1 after 50 rounds), and probe D had not ended after 13 minutes. The
global route stage stores its layer derating (0.4, 0.3, 0.1, 0.1) in the
database, so the derating was in force although the ECO stage left it out,
and the standing wires were counted on top of it.

Change
------

- The extraction runs in a session of its own (``flow/extract.tcl``), on
  ``route.odb`` before the repair and on the written result after it. The
  session that routes never extracts.
- The recipe follows the kit's notes. Fillers are removed, every placed
  cell is locked, the stored derating is set to zero, and diodes go on the
  nets over the antenna ratio. Wires with an extended point are removed
  with their guides kept. The incremental global route is opened, slew,
  capacitance, setup and hold (margin 0.05 ns) are repaired, and only new and
  resized cells are legalized. Nets whose pins changed lose their wires,
  the incremental global route is closed, repeated guides are removed and
  the detailed router runs. Antennas are then checked and repaired, for at
  most three rounds of router runs. Fillers go back last.
- The stage writes ``eco.odb`` only when the router leaves no violation,
  and ``make final`` reads ``eco.odb``. eco-6 ran on 6 threads. The stage
  now runs on the router's 8 (``route_thread_count``), with its margins set
  beside their use in ``flow/eco.tcl``.

Results
-------

eco-6 ran this record's ``flow/eco.tcl`` on route-2's database with the
command that ``make eco`` uses, on 6 threads. It took 109 minutes and wrote
``eco.odb``. The repair added 332 buffers for slew and capacitance and 262
hold buffers, resized 36 cells and swapped pins on 19. With the 59 diodes
of the first antenna repair, 687 cells were new or resized. Besides the
2,965 wires with extended points, 1,151 nets lost their wires, and the
incremental global route gave 994 of them new guides with no overflow. The figures come from the stage's own extraction of each database
(1.12 and 0.88 times the capacitance), timed in ``func`` with both corners
loaded. Slew and capacitance pins are OpenSTA's counts over both corners,
which differ from sign-off's (282 and 37 on route-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2, before
     - eco-6, after
   * - Setup WNS, slow (ns)
     - -1.514
     - -0.136 (``draw_release`` to ``param_wdata[59]``)
   * - Setup TNS, slow (ns)
     - -13.73
     - -0.136
   * - Hold WNS, fast (ns)
     - -0.074
     - -0.019 (``u_param0`` macro pins)
   * - Slew and capacitance pins
     - 510 and 61
     - 144 and 54
   * - Antenna nets (``check_antennas``)
     - 48
     - 0, with 87 diodes in four repairs
   * - Router violations, first iteration
     - 840,216 (eco-5)
     - 9,501
   * - Router violations at the end
     - 0
     - 0

The first router run went 9,501, 1,607, 1,250, 56, 18 and down to 0 in 12
iterations (28.8 minutes after 5 minutes of pin access). The three antenna
rounds inserted 25, 2 and 1 diodes, and each router run took 15 to 18
minutes. Their first iterations met 722, 200 and 92 markers, more than the
few changed nets explain. The likely cause is the read-back of clock wires
with extended points that the previous router run wrote, but this was not
checked.

``flow/final.tcl``, run directly on ``eco.odb`` as ``make final`` runs it,
ended cleanly. On its own extraction, which it does not scale per corner, it
reported func setup +0.323 ns and hold -0.036 ns, against -0.786 and
-0.099 ns on ``route.odb``.

What failed or was not checked
------------------------------

- Hold at the fast corner still misses by 0.019 ns at ``u_param0``'s pins
  although the repair aimed at +0.05 ns. The resizer timed the new hold
  buffers' nets by estimate, and the extraction of the routed result most
  likely reads them slower. This was not traced. Setup misses by 0.136 ns on one endpoint, and 144 slew and 54
  capacitance pins remain.
- The stage was run directly, not through ``make eco``, because its
  settings then sat in ``flow/settings.tcl``, which every stage's stamp
  reads, so ``make`` would have rebuilt every stage first. They now sit in
  ``flow/eco.tcl``. ``make gds views`` and sign-off (signoff-4) ran on
  eco-6's result afterwards; ``runs/closure_second.rst`` has the figures.
- After eco-6 the antenna loop was given its own report file, so that the
  first check's report is no longer overwritten. That edit has not run.
- The stage's refusal of a database with router violations was not seen to
  fail on a bad case.
- The cause of the false spacing markers on wide clock wires read back from
  the database is inferred from the probes, not traced in the router.
