Sign-off scripts
================

The ``signoff`` command judges the design. A few targets of the
specification lie outside what it measures, and the project has a script
for each of them: a scan shift simulation through every chain, a
four-state simulation after reset, supply electromigration, TopMetal2
spacing beside wide lines, clock-net width, insertion delay, signal layers
and the spare cells. ``make signoff`` runs these scripts beside the
command, and the three that read its results (``check-em``,
``ir-em-report`` and its bad case) after it. Every script prints its
progress and ends on one PASS or FAIL line, and each has a bad input under
``tests/cases`` on which it is seen to fail. The SDC sets no limit on
clock-path slew, so no clock-pin slew script is needed. Sign-off's own
``clocks`` check holds the clock pins to 150 ps at the typical corner.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` shifts a known pattern through the six scan chains
of a gate-level netlist of ``abr_chip`` and checks that every chain returns
it after exactly its own length. The script first traces the chains in
``openroad`` to find their lengths, and then simulates the netlist in Icarus
Verilog (``iverilog -g2012``) with the testbench ``tb/scan_shift_tb.sv``.

Chain trace
~~~~~~~~~~~

The trace starts at the ``c2p`` pin of each ``tx_data`` pad, passes back
through buffers and inverters to the scan mux ``g_scan_mux[i].u_scan_mux``,
enters it at ``A1``, and then follows ``SCD`` of each scan flop and ``D`` of
each lockup latch until it reaches the ``p2c`` net of an ``rx_data`` pad.
Buffers, delay cells and inverters on the way are passed, and the inverters
are counted. The clock pin of every flop and latch is traced back to its
clock pad in the same way, through buffers, inverters and the ``CLK`` pin of
the clock gates, which gives its clock and the edge on which it acts.

A chain fails the trace when one of these holds:

- its path passes through any other cell, or ends on a net without a driver
- it starts on the ``rx_data`` pad of another chain
- a flop is reached twice, or a clock pin leads to no clock pad
- a rising-edge flop hands over to a rising-edge flop of another clock with
  no lockup latch between them

The trace also fails when a scan flop is on no chain. The script then writes
the netlist for the simulation, without the bond pads, pad corners, pad
fillers, fill cells and decap cells.

The length of a chain is the number of shift cycles from the cycle in which
a bit is applied to ``rx_data[i]`` to the cycle in which it is strobed at
``tx_data[i]``. Every flop takes the bit on the first edge of its own kind
after the bit has arrived, and a lockup latch passes it on the falling edge.
A chain of rising-edge flops therefore shifts in as many cycles as it has
flops, and a lockup latch adds no cycle. A falling-edge flop that follows a
rising-edge flop adds none either, because it takes the bit half a cycle
later.

Stimulus
~~~~~~~~

The testbench holds ``scan_mode`` and ``scan_en`` at 1, ``bist_mode`` at 0,
the three resets, ``rx_enb_n`` and ``spi_cs_n`` at 1, and every other input
at 0. A shift
cycle takes 40 ns (25 MHz). The inputs change at 0 ns, all three clocks rise
together at 10 ns and fall at 30 ns, and the outputs are strobed at 39 ns.
Each chain gets this pattern:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Part
     - Cycles
     - Content
   * - Flush
     - Longest chain + 16
     - Zeros
   * - Ones
     - 256
     - Ones
   * - Random
     - 512
     - A 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) with a seed of its
       own for each chain
   * - Tail
     - Longest chain
     - Zeros, which carry the random part out of every chain

From the cycle that equals its length, each chain's output is compared in
four states with the bit applied that many cycles earlier. An X at the
output therefore fails. The measured length is the number of cycles from the
first 1 applied to the first 1 strobed, both counted. A chain passes when no
compared cycle differs and the measured length equals the traced one.

The netlist runs on the kit's models of the standard cells, pads and SRAM
macros, with ``rtl/pvt_monitor.sv`` for the monitor. The script gives every
flop a clock-to-output delay of 100 ps in its own copy of the standard-cell
models. The clock tree has no delay in the simulation, and without the
delay a flop behind more buffers takes the new value of the flop ahead of
it. Verilator is not used because it drives the ``delayed_`` nets of the
kit's models from ``$setuphold`` but not from ``$recrem``. The flops'
``delayed_RESET_B`` is then left at 0 and every flop stays in reset.

Running it
~~~~~~~~~~

You run it with ``make scan-shift``, which reads ``build/flow/final.v``.
``SCAN_INPUT`` names another netlist or a database, for example
``make scan-shift SCAN_INPUT=build/flow/cts.odb``. Called directly, the
script takes the netlist or database as its argument, and without one it
reads ``build/flow/final.v``, or ``build/flow/place.odb`` while there is no
final netlist. The logs (``trace.log``, ``build.log`` and ``sim.log``) go to
``build/scan_shift/`` unless ``SCAN_BUILD`` names another folder.

The trace prints one line for each chain with its flops, falling-edge flops,
lockup latches, inverters, length and clocks. The testbench then prints one
line for each chain:

.. code-block:: text

   scan_shift_tb: chain N PASS, length L, measured L, C cycles compared, no mismatch
   scan_shift_tb: chain N FAIL, length L, measured L, M of C cycles mismatch, first at cycle K (expected 1, seen 0)

A failing chain gives the number of cycles that differ and the first of
them. The last line is ``SCAN SHIFT PASS`` only when the trace is clean and
every chain passes, and the script exits with 1 otherwise.

Bad case
~~~~~~~~

A case file in ``tests/cases/`` is sourced after the design has been read,
when ``SCAN_CASE`` names it. ``make scan-shift-bad`` passes only when the
simulation fails the two chains that the case breaks and passes the other
four.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Change
     - Failure expected
   * - ``scan_swap.tcl``
     - Swaps the ``SCD`` nets of flop 300 of chain 1 and flop 1,200 of chain
       4, counted from the ``rx_data`` pad
     - Chains 1 and 4 fail in the simulation, and chains 0, 2, 3 and 5 pass

With the swap, chain 1 starts on ``rx_data[4]`` and runs through flops 1
to 1,199 of chain 4 into flop 300 of chain 1, so it is 900 flops longer
than before. Chain 4 starts on ``rx_data[1]`` and runs through flops 1 to
299 of chain 1 into flop 1,200 of chain 4, 900 flops shorter. The trace
reports both, and the simulation fails both because each chain carries its
own random sequence.

Results
~~~~~~~

In signoff-18 (release-21's layout) ``scan-shift`` passed on ``final.v``,
and so did ``scan-shift-bad``, whose simulation failed chains 1 and 4
alone. The chains of that layout hold 1,521 to 1,525 flops each, with six
lockup latches (``check-floorplan`` on its placement).

A chain can shift in fewer cycles than it has flops, for example when a
falling-edge flop follows its last rising-edge flop (the ``spi_miso`` flop
on ``spi_sck``). A test program must therefore use the length from the
trace, not the flop count.

Limits
~~~~~~

Apart from the clock-to-output delay of the flops, the simulation has no
cell or wire delays, and it shows neither setup nor hold faults in shift. Sign-off times the ``shift`` mode for those. Only
shifting is simulated. ``scan_en`` never falls, so no capture cycle is
checked. The run uses one seed.

Four-state simulation after reset
---------------------------------

``scripts/xcheck.sh`` simulates ``abr_chip`` in Icarus Verilog
(``iverilog -g2012``) and checks that the outputs which control the board are
never unknown once the resets have acted. It compiles the RTL files listed in
``design.json`` with the testbench ``tb/xcheck_tb.sv`` and the kit's models of
the SRAM macros, the I/O pads and the two standard cells that the RTL
instantiates (``sg13g2_slgcp_1`` in the clock gates and ``sg13g2_mux2_1`` in
the scan muxes). Flops, SRAM words and nets start as X or Z, so any of them
that reaches an output before a reset has cleared it shows up at the pin.

You run it with ``make xcheck`` on the RTL and with ``make xcheck-final``
on ``build/flow/final.v``. ``make xcheck-bad`` runs it on broken copies of
the RTL and passes only when every copy fails. To check another netlist,
name it:

.. code-block:: sh

   scripts/xcheck.sh --netlist build/flow/synth.v

For a netlist the script adds the behavioural model of ``pvt_monitor``, which
the netlist holds as a black box, and an empty model of ``bondpad_70x70``,
which has no Verilog view in the kit. Logs go to ``build/xcheck/`` unless
``XCHECK_BUILD`` names another folder. The last line of the testbench is
``XCHECK PASS`` or ``XCHECK FAIL``, and the script exits with 1 on a failure.

Stimulus
~~~~~~~~

Every input is known from time 0. The resets start high, ``scan_mode``,
``scan_en`` and ``bist_mode`` are low, the receive pins are idle with
``rx_addr`` at the null address, ``tx_clav`` is 1 and ``spi_cs_n`` is high.
``core_clk`` runs at 116.64 MHz and ``port_clk`` at 50 MHz throughout, and
``spi_sck`` runs at 10 MHz during frames. The run then goes through these
steps:

#. All three resets are asserted 1 ns after time 0 and held for 200 ns, the
   minimum length given in the Resets section of the Interface chapter.
#. ``CHIP_ID`` and ``CONTROL`` are read over SPI and compared with their
   reset values, and ``STATUS`` is read until ``INIT_DONE`` is set.
#. A fill gives connections 16 to 19 a rate of about 1 M cells/s (rate code
   0x67D0) with Nrm 8. A queue-count cell queues 400 cells on each, and a
   backward RM cell follows. Forward RM cells and token cells then go out on
   the transmit port, and ``RX_CELLS``, ``RX_BRM_CELLS`` and ``RELEASES`` are
   read.
#. ``port_rst_n`` is pulsed alone in mid-traffic. Then ``spi_rst_n`` is
   pulsed alone and ``CHIP_ID`` read, and last ``core_rst_n`` is pulsed
   alone and ``STATUS`` and ``CONTROL`` read. Each pulse lasts 200 ns.

The first reset is asserted before any clock edge on purpose. A flop that the
reset misses then stays X. If a clock edge came first, the flop would take a
value through its functional branch while the reset synchronizers were still
unknown, and the missing reset would not be seen.

While it has no cell to send, the receive master polls the chip (PHY address
0), another PHY (address 9) and the null address in turn. The testbench puts
no pull on ``rx_clav``, so an undriven line reads as Z.

Checks
~~~~~~

Checking starts one port cycle into the first reset and ends about 118 us
later. The UTOPIA pins are sampled at every falling edge of ``port_clk`` and
``spi_miso`` at every falling edge of ``core_clk``. The control outputs are
the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Rule
   * - ``tx_enb_n``
     - 0 or 1 in every port cycle
   * - ``tx_soc``
     - 0 or 1 in every port cycle
   * - ``tx_addr[4:0]``
     - Known in every port cycle
   * - ``rx_clav`` and its output enable
     - 0 or 1 in the cycle after a poll of the chip, Z in every other cycle
   * - ``spi_miso``
     - 0 or 1 in every core cycle while ``spi_cs_n`` is low

The data outputs are held to the same rule, because the Interface chapter
has every output except ``rx_clav`` driven at all times. ``tx_data`` must be
known both within a cell and between cells, and ``spi_miso`` also between
frames.

The port logic stays in reset for two port cycles after ``port_rst_n`` rises,
until its reset synchronizer releases it. A poll that the chip samples in
those two cycles, or while ``port_rst_n`` is low, may therefore leave
``rx_clav`` floating. Such polls are counted and printed but do not fail the
run. A value other than 0 or Z after such a poll still fails it.

The run also fails when a register reads back unknown or differs from the
value expected, when fewer than ten transmit cells went out (so that
``tx_data`` would hardly have been checked), or when a 600 us watchdog
expires.

Bad cases
~~~~~~~~~

Each file ``tests/cases/xcheck_*.sed`` is a sed script that the runner applies
to a copy of every RTL file in the build folder. The script must change at
least one line, and the simulation of the copy must end in ``XCHECK FAIL``
with at least one unknown value reported at a pin.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Change
     - Failure expected
   * - ``xcheck_tx_enb_reset``
     - Drops the reset value of ``tx_enb_n`` in ``utopia_tx``
     - ``tx_enb_n`` is X through the reset and the two cycles after it
   * - ``xcheck_tx_phy_reset``
     - Drops the reset value of ``TX_PHY_ADDR`` in ``host_regs``
     - ``spi_miso`` is X in the ``CONTROL`` read, and ``tx_addr`` is X at
       every poll of the slave

Results
~~~~~~~

``make ci`` runs ``xcheck`` and ``xcheck-bad`` on the RTL, and ``make
signoff`` runs ``xcheck`` and ``xcheck-final``. In signoff-18 (release-21's
layout) both passed, on the RTL and on ``final.v``.

Icarus accepts every RTL file. It prints a ``sorry`` for each ``ifnone`` path
in the kit's cell models and for constant part-selects in ``always_comb``,
where it makes the process sensitive to the whole vector. Neither changes the
results, and the script keeps these lines in the compile log.

Limits
~~~~~~

The simulation has no delays and covers the functional mode only. Shift and
BIST modes are not run, and no SPI frame is sent during a core reset. Every
flop starts at X rather than at a random value, and random start states are
left to the sign-off gate-level runs. Resets in each cycle of a transfer
between clocks are not covered here.

Supply electromigration
-----------------------

``scripts/check_em.py`` holds every supply wire and via to the
electromigration limit of the Power grid chapter: at 1.25 times the peak
workload's current, no wire or via may carry more than 60% of its DC limit
in the kit's technology LEF. Sign-off's ``ir`` check solves the grid at the
power of the workload run ``+test=workload`` and writes the current of every
resistor of its model to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
in the run's folder. The script rates each of those currents against the
width or the cut count of the metal that carries it, which it finds in the
database that sign-off judged. It runs in OpenROAD's Python, because it
reads that database with ``odb``.

``make signoff`` runs it after the sign-off command, and ``make check-em``
runs it again on a finished sign-off run. It writes the report to
``build/checks/em.txt``. The same call by hand is:

.. code-block:: sh

   openroad -no_splash -python -exit scripts/check_em.py \
       --ir build/signoff/abr_chip/ir --report build/checks/em.txt

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Option
     - Use
   * - ``--ir``
     - Sign-off's ``ir`` folder (default ``build/signoff/abr_chip/ir``)
   * - ``--nets``
     - Supply nets to rate (default ``VDD VSS``), one file each
   * - ``--layout``
     - The ``.odb`` that sign-off judged, or a DEF that is read on the
       technology LEF (default ``files.odb`` of ``signoff/abr_chip.toml``)
   * - ``--config``
     - Sign-off configuration that names the workload and the corner
   * - ``--lef``
     - Technology LEF with the limits (default the kit's
       ``sg13g2_tech.lef``)
   * - ``--report``
     - Report file
   * - ``--worst``
     - Entries listed for each net and layer (default 5)

Rating
~~~~~~

Each row of a current file holds two nodes, each a layer and a position in
um, and the current between them in amperes. The header must be the
solver's own, ``Node0 Layer,Node0 X location,Node0 Y location,Node1
Layer,Node1 X location,Node1 Y location,Current``. A row with the same layer at
both ends is a piece of wire. Its width is the narrowest cross-section of
the net's merged metal on that layer, measured across the row's main
direction at either node and at the midpoint. The metal is what the solver
itself models: the special wires, the enclosures of their vias, the pins of
cells, macros and pads on the net, and the block pins. The wire's limit is
the LEF value in mA/um times that width. Where the solver puts a node in a
cell's pin finger beside the rail, the finger's width is taken, which errs
on the safe side.

A row with two layers is a via. The solver splits an array into several
connections and merges nodes that lie closer than half its node pitch, so a
single row rarely stands for a whole array. The script therefore adds the
currents of all rows that fall on one via array, between the same two
layers, and rates the sum against the LEF value in mA per cut times the
array's cuts. A node that lies up to 5 um outside an array still counts for
it, because the solver's node pitch is at most 10 um.

Every wire piece and every via array gets a ratio of 1.25 times its current
over 0.6 times its limit. The check passes when no ratio exceeds 1.

The LEF gives one ``DCCURRENTDENSITY AVERAGE`` value for each layer, with no
table over width or cut area and no temperature. The SG13G2 Process
Specification, section 2.15 (Maximum Current Densities), lists the same
values for 11 years at 105 C, and gives the cut layers' values per via. The
LEF format defines a cut layer's value per um2 of cut area, but the kit's
values are per cut, and the script reads them so. The 60% derating is the
specification's allowance for 20 years at 125 C. The kit gives no
activation energy or current exponent from which it could be recomputed.

Report
~~~~~~

The report names the workload, the mode and the corner from the sign-off
configuration, the 1.25 scale and the 0.6 derating, the LEF, the current
files and the database. For each net it lists every layer with its count of
wire pieces or via arrays and the worst ratio. The worst entries of each
layer follow, with the width or cut count, the current at the workload and
at 1.25 times, the LEF limit and 60% of it, the ratio and the place. The
last line is ``check_em: PASS`` with the worst ratio, or ``check_em: FAIL``
with the reason, and the script then exits with 1.

The check fails, and never passes, on any of these inputs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Message
   * - A current file is missing
     - ``no segment current file ...``
   * - A file's header is not the solver's
     - ``header is not the solver's ...``
   * - A row cannot be read
     - ``FILE:LINE: cannot read ...``
   * - A file has a header only
     - ``... holds no segments``
   * - A row's layer has no DC limit in the LEF
     - ``LAYER has no DC current limit in the technology LEF``
   * - The LEF gives a limit as a table
     - ``only a single DCCURRENTDENSITY AVERAGE value is read ...``
   * - A row lies on no shape of its net
     - ``N segments lie on no shape of the net ...``
   * - The power corner is not the slow corner
     - ``the currents are at corner ..., not at the slow corner ...``
   * - Any ratio exceeds 1
     - ``N segments or via arrays exceed the derated limit``

Cases
~~~~~

``make check-em-bad`` runs ``scripts/check_em_tm2_cases.sh em``, which
rates hand-made currents on the small grid ``tests/cases/em_grid.def`` and
passes only when every case ends as expected. The broken inputs are derived
from the passing case in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Input
     - Expected
   * - ``em_pass``
     - ``tests/cases/em_pass``, worst ratio 0.926 on a TopVia2 array
     - PASS
   * - ``em_over_limit``
     - ``tests/cases/em_over_limit``: a TopMetal2 piece at ratio 1.172,
       and a TopVia2 array whose three rows pass alone but sum to 1.389
     - FAIL, 2 over
   * - ``em_missing``
     - No ``VSS.current.csv``
     - FAIL
   * - ``em_unparsed``
     - A row with a coordinate ``abc``
     - FAIL
   * - ``em_no_limit``
     - A row on ``GatPoly``
     - FAIL
   * - ``em_empty``
     - ``VSS.current.csv`` with its header only
     - FAIL
   * - ``em_off_layout``
     - A TopMetal2 row where the net has no metal
     - FAIL

``make ci`` runs ``check-em-bad``. On the routed chip the worst ratio is given
in :doc:`ir_em_report`.

TopMetal2 spacing
-----------------

``scripts/check_tm2_spacing.py`` measures the kit's rule TM2.bR (SG13G2
Layout Rules, section 5.25) on the final GDS. Two TopMetal2 lines must be at
least 5 um apart where one of them is wider than 5 um and they run side by
side for more than 50 um. The rule is not checked inside inductor regions
(``IND``, 27/0). It covers the power rings and straps as much as any other
line. The script reads the rule's three values from the kit's DRC settings
(``sg13g2_tech_default.json``) and runs in a Python that has KLayout's
module, for example ``$PYTHON_EXE``.

You run it with ``make check-tm2``, which writes ``build/checks/tm2.txt``
and a marker database ``build/checks/tm2.lyrdb`` that you can open in
KLayout's marker browser over the GDS. By hand:

.. code-block:: sh

   $PYTHON_EXE scripts/check_tm2_spacing.py build/flow/final.gds \
       --report build/checks/tm2.txt --markers build/checks/tm2.lyrdb

Measurement
~~~~~~~~~~~

The script merges TopMetal2 from datatypes 0 (drawing), 20 (mask) and 22
(fill), since all three go onto the mask, so that pads and fill count too.
The wide lines are what survives when the layer outside ``IND`` is shrunk by
2.5 um and grown back, which keeps every part wider than 5 um. It then
measures the Euclidean space from all TopMetal2 to the wide lines and keeps
every pair of edges that are closer than 5 um and project onto each other
by more than 50 um. A pair found from both sides is counted once.

The measurement is made without shielding. The kit's own deck keeps
shielding on, and then each wide line hides its neighbour, because the wide
line also lies in the layer that is measured. Run on the case
``tm2_close`` below, the kit's deck reports no TM2.bR marker, although it
does flag a 3 um wide line 4 um beside a wide one.

The report gives the rule, the layers, the polygon counts, the closest
spacing found within 10 um beside a wide line over a long run, and each
marker with its corners, space and run. The last line is
``check_tm2: PASS`` or ``check_tm2: FAIL`` with the marker count and the
closest spacing. The script exits with 1 on a marker, and also when the GDS
is missing or unreadable, has several top cells and no ``--top``, or holds
no TopMetal2.

Cases
~~~~~

``make check-tm2-bad`` runs ``scripts/check_em_tm2_cases.sh tm2``, which
writes the two case layouts from ``tests/cases/tm2_apart.py`` and
``tests/cases/tm2_close.py`` and checks them.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Case
     - Layout
     - Expected
   * - ``tm2_apart``
     - 20 um lines 5 um apart over 400 um, 10 um lines 4 um apart over
       only 40 um, 4 um lines 3 um apart over 100 um, and fill tiles 3 um
       beside a 10 um strap
     - PASS, closest 5.000 um
   * - ``tm2_close``
     - Two 10 um lines 4 um apart over 60 um
     - FAIL, 1 marker at 4.000 um

``make ci`` runs ``check-tm2-bad``. In signoff-18 ``check-tm2`` found no
marker on release-21's final GDS, and the closest spacing was 5.000 um.

Clock net width
---------------

Every clock net from a clock pad's core-side output down to the last level
above the leaf buffers must be routed at least twice the minimum width of
its layer. ``scripts/check_clock_width.tcl`` checks this on the routed
database. It traces each clock from the ``p2c`` pin of its pad
(``u_pad_core_clk``, ``u_pad_port_clk``, ``u_pad_spi_sck``) through
buffers, inverters and clock gates (``sg13g2_slgcp_1``, from ``CLK`` to
``GCLK``). The slow corner's Liberty is read only to tell buffers, inverters
and clock pins apart.

A net is a trunk net when it drives at least one buffer, inverter or clock
gate, and a leaf net otherwise. The pad's own net is always a trunk net.
Note that a net which drives leaf buffers and also one flop, a macro or the
monitor directly is a trunk net, because it still lies above the leaf
buffers. The tree builder adds buffers and inverters with an unconnected
output as dummy loads, and these count as sinks.

The width of a segment is taken from the shapes of the net's routed wire,
as the shorter side of each segment's rectangle. The non-default rule of the
net is not trusted for this, so a piece that the router drew at the default
width is found even on a net that carries a wide rule. Vias are not checked.
The limits come from the ``WIDTH`` of each layer in the kit's technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Minimum width (um)
     - Limit (um)
   * - Metal1
     - 0.16
     - 0.32
   * - Metal2 to Metal5
     - 0.20
     - 0.40
   * - TopMetal1
     - 1.64
     - 3.28
   * - TopMetal2
     - 2.00
     - 4.00

You run it with ``make check-clock-width``. It reads
``build/flow/final.odb``, or the database that ``CHECK_DB`` names, and takes
a few seconds. It prints one row for each clock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``trunk``
     - Trunk nets found by the trace
   * - ``ndr``
     - Trunk nets that carry a non-default rule of any width
   * - ``leaf``
     - Leaf nets, which are not checked
   * - ``unrouted``
     - Trunk nets without a single routed segment
   * - ``segments``
     - Routed segments checked
   * - ``narrow``
     - Segments under the limit of their layer
   * - ``at cells``
     - Narrow segments that touch the outline of a cell on the same net,
       which are mostly the router's pin access
   * - ``narrowest``
     - The narrowest segment as a multiple of its layer's minimum width,
       with its width, layer and net

The first 20 faults follow, each as ``narrow:`` with the net, layer, width
and lower-left corner, or as ``open:`` for a trunk net with no route. The
check fails and exits with 1 when a clock has no trunk net, a trunk net is
not routed, or any segment is under its limit. The last line is
``check_clock_width: PASS`` or ``check_clock_width: FAIL``.

The layout that the check reads has been through the flow's clock-width
stage (``flow/widen.tcl``, described in the floorplan chapter, Clock
trees), which
draws the router's tapered pin access at the rule's width. That stage judges
its own result with the router's checker and fails when either of its checks
holds a marker that the unchanged layout lacks; ``flow/widen.py count``
makes that comparison. ``make widen-bad``, part of ``make ci``, gives it a
report with one marker added to a base report
(``tests/cases/widen_added_marker.rpt`` against
``tests/cases/widen_base_markers.rpt``) and passes only when that marker is
counted and the base against itself counts none.

Clock insertion delay
---------------------

The insertion delay from each clock pad to every clock sink must be at most
3.5 ns at the slow corner (1.08 V, 125 C) with extracted parasitics.
``scripts/check_insertion.tcl`` measures it in all three modes. Each mode
runs in its own ``openroad`` session, because a second SDC cannot replace the
port delays that the first one set against a reference pin. A session reads
the database, the slow corner's Liberty and ``build/flow/final.spef``,
sets ``clock_tree_built`` to 1, reads ``sdc/func.sdc``, ``sdc/shift.sdc`` or
``sdc/bist.sdc``, and propagates every clock.

The sinks are the clock pins of flops, latches and macros that the same trace
as in the width check reaches from the pad. They include ``A_CLK`` and
``A_BIST_CLK`` of the ten SRAM macros and ``clk`` of the monitor. Clock gates
are passed through and are not sinks. Each sink is measured on the edge that
acts at its pin, found from the cell's own arcs:

- A flop is measured on the edge of its clock-to-output arc, which is the
  rising edge at ``CLK`` for ``sg13g2_sdfrbpq_1``. Behind an inverter this
  rising edge comes from the falling edge at the pad, and the sink is counted
  as falling.
- A lockup latch (``sg13g2_dllrq_1``) is measured on the falling edge at
  ``GATE_N``, which opens it and passes the data on. It is counted as
  falling as well.
- A macro pin without a clock-to-output arc is measured on the edge of its
  setup check.

The delay of a sink is its late arrival minus the arrival of the same clock
edge at the pad's ``pad`` pin. It therefore contains the pad cell but
neither the board's source latency nor the delay of the driving cell that the
SDC puts on the clock ports. The figures contain the 5% late derate of the
SDC, as sign-off times them.

You run it with ``make check-insertion``. The three sessions run side by
side. ``CHECK_DB`` and ``CHECK_SPEF``
name another database or SPEF file. The table has one row for each mode and
clock, with the number of sinks, the sinks clocked by the falling edge, the
least and the most delay in ns, the result and the latest sink. A row fails
as ``over`` when its most delay exceeds 3.5 ns, as ``open`` when the clock
reaches no sink or a sink sees no arrival, and as ``estimate`` when the SPEF
file is missing. In that case the session estimates the parasitics from
placement, with clock wires on Metal5, and the figures are printed for
information only. The check also fails when a session does not finish. The
last line is ``check_insertion: PASS`` or ``check_insertion: FAIL``, and the
exit code is 1 on a failure.

Bad cases
~~~~~~~~~

A case file in ``tests/cases/`` is sourced by the check after it has read the
design, when ``CHECK_CASE`` names it. ``make check-clock-width-bad`` and
``make check-insertion-bad`` run the check once without the case and once
with it. They pass only when the run with the case fails and the change is
seen against the first run, so that a design which already fails does not
hide a case that has no effect.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Change
     - Failure expected
   * - ``clock_narrow_trunk.tcl``
     - Redraws every segment of ``core_clk_core``, the core clock pad's net,
       at the default width of its layer
     - More narrow segments on ``core_clk`` than without the case, and
       ``FAIL``
   * - ``clock_slow_trunk.tcl``
     - Assigns 2.5 ns to each arc of ``core_clk_core`` from the pad to its
       loads
     - ``over`` on ``core_clk`` in every mode, at least 2 ns more than
       without the case in ``func``, and ``FAIL``

Results
~~~~~~~

In signoff-18 ``check-clock-width``, ``check-insertion`` and their bad
cases passed on release-21's final layout. The width check found 919 trunk
nets and 0 narrow segments of 10,391, and the insertion check gave these
most delays at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Clock
     - Most (ns)
   * - ``core_clk``
     - 2.922
   * - ``port_clk``
     - 2.355
   * - ``spi_sck``
     - 1.253

Limits
~~~~~~

The width check looks at widths only, not at the doubled spacing of the
clock rule, and it does not check leaf nets or vias. Patches that the router
adds for minimum area are not wire segments and are not checked. The insertion check
times the slow corner only and reports no skew, which sign-off covers at the
port registers.


Signal routing layers
---------------------

Signals must route on Metal1 to Metal5. Sign-off's ``routing`` check counts
every signal net with a pin or wire above its top layer, and the chip's 60
signal ports stand on their bond pads on TopMetal2, so it flags all of them
although none has a wire there. ``scripts/check_signal_layers.tcl`` stands in
for that item. It reads ``build/flow/final.odb`` (or ``CHECK_DB``), walks
every wire and special wire of every signal net, and fails when any segment
or via reaches above ``max_routing_layer`` of the flow settings, or when it
finds no routed wire at all. Ports and the pins of pad and bond pad cells are
not wires and are not counted.

You run it with ``make check-signal-layers``. ``make
check-signal-layers-bad`` draws a TopMetal1 stripe on the core clock's pad
net (``tests/cases/signal_on_topmetal.tcl``) and passes only if the check
rejects it. In signoff-18 the check and its bad case passed on release-21's
final database.


SPI input budget
----------------

The host changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge of
``spi_sck``, so their 40 ns input delay must count from that edge and leave
10 ns before the rising edge that samples them. Sign-off times whatever the
SDC gives, so ``scripts/check_spi_budget.tcl`` reads the placed database
with the slow corner and the SDC of one mode, reports the latest path from
each of the two inputs, and fails unless it is launched by the falling edge
at half the period with at most 40 ns of input delay, and, for
``spi_mosi``, captured by the next rising edge. It also fails when it finds
no path or cannot read the report.

You run it with ``make check-spi-budget`` (``func`` and ``bist``). ``make
check-spi-budget-bad`` takes ``-clock_fall`` out of a copy of the SDC
(``tests/cases/spi_rise_edge.sed``) and passes only when both inputs fail
with a launch on the rising edge at 0 ns.

Spare cells
-----------

The spare clusters (see the floorplan chapter, Spare cells) must reach the
final database as they were placed, or a later metal-only ECO finds less
than it expects. ``scripts/check_spares.tcl`` reads ``build/flow/final.odb``
(or ``CHECK_DB``) and fails when a spare is not ``FIRM``, a spare gate or tie
cell is not ``dont_touch``, a spare gate's output drives a net, an input is
on anything but a tie net of its own cluster, a spare flop's clock is off the
``core_clk`` tree or its scan pins are open, or a cluster lacks part of the
mix. It also fails when it finds no spare at all. A flop's clock counts as
on the tree when its net, followed back through the drivers of single-input
cells, reaches a net named after ``core_clk``. The net's own name is not enough,
because the clock-tree stage moves some sinks onto leaf nets of its own
(``clknet_sink_*``), whose names do not carry the clock's.

You run it with ``make check-spares``. ``make check-spares-bad`` passes
only if the check rejects each of its bad cases with that case's own
faults. Two cases run on every build:
``tests/cases/spare_output_used.tcl`` connects the output of
``spare_00_nand2_1_0`` to a new net (one fault), and
``tests/cases/spare_clock_off_tree.tcl`` clocks ``spare_00_sdfrbpq_1_0``
from the output of a spare inverter whose input is tied low (two faults:
the inverter's output in use and the flop's clock off the tree). In
signoff-18 ``check-spares`` and ``check-spares-bad`` passed on release-21's
final database, where the check found 32 clusters and 832 cells, 192 of
them tie cells.

After a metal-only ECO the check reads the spares that the ECO used from
the ECO's report (``reports/eco_patch.txt``, or ``SPARES_USED``). Each used
spare must still be ``FIRM`` and ``dont_touch``, be the master that the
report lists, and have every listed pin on the listed net. The other
spares are judged as before, and the check fails when a listed spare is
not in the database. The third bad case,
``tests/cases/spare_used_miswired.tcl``, puts the first input of the first
used spare back on a tie net of its cluster and must fail with that one
fault.

The used-spare case runs only where a metal-only ECO has written
``eco_patch.txt``. The full flow uses no spares and writes no such report,
so in this tree's build ``check-spares-bad`` runs the first two cases only,
prints that the used-spare case was not run, and passes on the other two.
The case last ran on the ECO database of release 1.2 (release-5, commit
0d8139c), where the check listed ``spare_07_inv_1_0`` and
``spare_07_mux2_1_0`` and passed, and all three bad cases failed as they
must.


Hand-off checks
---------------

Three more scripts judge what is handed to chip integration. ``make
signoff`` runs them with the others.

``scripts/bist_final.sh`` (``make bist-final``) builds the testbench with
the final netlist in Verilator and runs its ``bist`` run. The kit's cell
models drive their internal delayed signals from their timing checks, which
Verilator ignores, so the script writes a copy of the cell models in the
build folder in which each delayed signal is assigned its pin and the
specify blocks are left out. ``tb/bist_final_tb.sv`` watches the BIST port
of each macro in the netlist and keeps a copy of what the march wrote. A
macro passes when it saw 2,560 writes and 2,560 reads on all 512 words,
every read matched the copy, and its flag in ``BIST_RESULT`` is clear. ``make
bist-final-bad`` forces bit 17 of ``u_param2``'s read data to 0
(``tests/cases/bist_stuck_bit.sv``, active with ``+bist_case``) and passes
only when that macro fails and the other nine pass.

``scripts/ir_em_report.py`` (``make ir-em-report``) runs ``make check-em``
first and then writes ``doc/ir_em_report.rst`` from the sign-off run's
report, power, activity and ``ir`` files. It rates the segments with the
functions of ``scripts/check_em.py`` and stops when its worst ratio differs
from the one in ``build/checks/em.txt``, when the layout is not the one that
sign-off judged, or when any figure it quotes is missing. ``make
ir-em-report-bad`` gives it a copy of the run whose VDD current file has
lost its current column (``tests/cases/ir_em_no_current.sed``), and passes
only when the report stops on that file and writes nothing.

``scripts/check_views.py`` (``make check-views``) compares every arc of
the three Liberty views (the clock-to-output delay of each UTOPIA and SPI
output for each clock edge, and the setup and hold of each data input) with
a timing of the final layout made the same way, without the board driver.
``scripts/views_timing.tcl`` loads the final database, the corner's
Liberty, the extracted SPEF scaled as the views are, and the functional
SDC with its driving cells held back, removes the derates as
``write_timing_model`` does, and writes one table a corner. An output's
tables are indexed by the total output net capacitance, so each output is
looked up at the board load plus the model pin's own capacitance, as
OpenSTA 3.1 does when it times the model at the chip level. Only
``rx_clav``'s tri-state pad has a capacitance of its own on its pad pin
(about 0.25 pF), and the other output pads have none.

The set of arcs must match, and each value must agree within 1 ps. An
output whose latest path enters its tri-state pad at the enable
(``rx_clav``), at the board load or at the pad's own capacitance alone, is
allowed 0.12 ns. ``write_timing_model`` takes the latest arrival without
the board load and stretches it along the load axis with the pad's first
arc, which is the data arc, so such a model is off by the two arcs'
difference in load dependence (0.063 to 0.094 ns on release 1.1's layout,
views-1). Either tolerance rejects a model that carries the board driver
or another corner's delays.

``make check-views-bad`` (``scripts/check_views_bad.sh``) first judges the
hand-off models, then two bad ones: the slow model read as the fast one
(``tests/cases/views_swapped_corner.toml``), and a slow model whose
``rx_clav`` pin carries ten times the pad's capacitance (written by
``tests/cases/views_wrong_pin_capacitance.sed``). It passes only when each
bad model adds values over their tolerance, and adds them only where it
differs (the fast corner, and ``rx_clav`` at the slow corner), so that a
miss of the hand-off models neither hides nor fakes a rejection.

Layer comparison and repeated GDS
---------------------------------

``scripts/compare_gds.py`` compares two GDS files layer by layer. It pairs
the cells by name and compares, for every layer, each cell's own shapes as
exact multisets of polygons and texts and each cell's placements by child
and transformation. A changed placement marks every layer of the placed
cell as changed. It writes one line a layer with the shapes and placements
removed and added and the area of the changes, and fails when a layer that
``BASE_LAYERS`` names (the layers below Metal1, the pad openings and the
seal ring) has changed, or when a file cannot be read.

The script is kept for a later metal-only fix. This tree's Makefile does
not run it. The targets ``compare-gds`` and ``compare-gds-bad`` of commit
0d8139c ran it last, in release-5. There ``compare-gds`` compared the GDS
of the release 1.2 ECO with the GDS of the release 1.1 base, streamed by
the same script from the committed base DEF, and found 10 of 59 layers
changed (Metal1 to Metal4, Via1 to Via3 and the fill of Metal2 to Metal4).
``compare-gds-bad`` compared the base with itself (no change), with a copy
in which one top-cell Metal3 shape had moved (Metal3 alone), with a copy
without one Via2 (Metal2, Via2 and Metal3) and with a copy cut short (a
read failure), each of which had to give its result.

``make gds-repeat`` writes the GDS a second time from the same DEF into
its own folder and fails unless both files have the same bytes. KLayout
stamps the library and every cell header with the time of writing, so
``flow/gds.py`` writes zero dates.
