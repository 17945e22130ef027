Floorplan
=========

The chip is one flat level inside its pad ring. Ten SRAM macros stand in two
strips along the west and east core edges, the process and temperature
monitor fills the northeast corner, and the standard cells take the central
band between the strips and the region north of them. The flow derives the
core and die from the synthesized netlist each time it runs, so their sizes
move a little with the RTL. Each measured figure below names the run that
gave it.

Token buffer depth
------------------

Trial synthesis sets the depth of the transmit token buffer
(``TOKEN_DEPTH``, 32 to 96 entries) to bring the chip close to the planned
31,000 logic cells. The depth is 68.

.. list-table::
   :header-rows: 1

   * - ``TOKEN_DEPTH``
     - Logic cells
     - Run
   * - 64
     - 30,860
     - place-6 (f6023e3)
   * - 68
     - 30,968
     - place-7 (9d2896d)

The RTL of the two commits differs in the depth alone, so an entry costs
about 27 cells. At 68 entries the RTL of this tree gives 31,801 logic cells
(release-21's synthesis).

Core and die
------------

The core is a square sized for 52% utilization, counting standard cells,
macros and the monitor. The floorplan stage swaps every flip-flop for its
scan twin before it sums the cell area, so scan is included.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - 1.201 mm2
   * - Two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um)
     - 0.159 mm2
   * - ``pvt_monitor`` (428 x 428 um)
     - 0.183 mm2
   * - Core, at 52% (release-21)
     - 2,138.40 um wide, 566 rows (2,139.48 um) tall
   * - Die (release-21)
     - 2,900 um square

The core side is the square root of the summed area divided by 0.52, rounded
up to the site width (0.48 um) across and to the row height (3.78 um) up. The
distance from the die edge to the core is 380 um on every side:

.. list-table::
   :header-rows: 1

   * - Layer of the ring
     - Depth (um)
   * - Seal ring offset
     - 70
   * - Bond pad (``bondpad_70x70``)
     - 70
   * - I/O cell
     - 180
   * - Core ring and clearance
     - 60

The monitor is 428 um on a side, and its view closes Metal1 to Metal5 over
all of it, so the keep-out is the monitor itself. A fifth of the core width is
the least that the keep-out may be, and 428 um is a fifth of 2,140 um, the
widest core that the die's 2,900 um allows inside the 380 um ring. The
monitor's size enters the sum, so the two settle together. The keep-out is at
least a fifth and the die within 2,900 um while the core has at most 566
rows (2,139.48 um), which holds for up to 0.837 mm2 of standard cells. The
core of grt-18 already has 566 rows, so cells beyond that bound need a
larger die. The floorplan check fails a keep-out under a fifth of the core
width or over 0.22 of it (below 0.43 mm2 of cells).

Pad ring
--------

The 80 pads are placed in the order below, south to north on the west and
east sides and west to east on the north and south sides. Pads are spread
evenly over the 2,260 um between the corner cells of the 2,900 um die, which
gives a pitch of about 106 um on a side of 21 pads. I/O fillers close every
gap, so no two supply pads abut, because some of the kit's supply pads break
its rules where they touch another pad. Bond pads sit outside each I/O cell.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads in order
   * - West
     - ``rx_data[3:0]``, VDD, VSS, ``rx_data[7:4]``, IOVDD, IOVSS,
       ``rx_data[10:8]``, VDD, VSS, ``rx_data[14:11]``
   * - North
     - ``rx_data[15]``, ``rx_soc``, ``rx_enb_n``, ``rx_addr[4:0]``,
       ``rx_clav``, VDD, VSS, ``tx_addr[4:0]``, IOVDD, IOVSS, ``tx_enb_n``,
       ``tx_soc``, ``tx_clav``
   * - East
     - ``tx_data[5:0]``, VDD, VSS, ``tx_data[10:6]``, IOVDD, IOVSS,
       ``tx_data[15:11]``
   * - South
     - ``scan_en``, ``scan_mode``, ``bist_mode``, VDD, VSS, ``core_rst_n``,
       ``port_clk``, ``port_rst_n``, ``core_clk``, IOVDD, IOVSS, ``spi_sck``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``spi_rst_n``, VDD, VSS

Pad instances are named ``u_pad_<signal>`` with bus bits as ``_<bit>``, and
``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side>0`` and
``u_pad_iovss_<side>0`` for supplies. The flow finds them by these names.

Macros
------

Each macro keeps its signal pins on one long edge (Metal2) and its supply
pins as Metal4 stripes across the short side. The macros are never turned,
so horizontal Metal5 straps cross every supply stripe. The two macros of a
bank face each other across a pin channel: the lower one is mirrored (MX),
the upper one is not (R0).

.. list-table::
   :header-rows: 1

   * - Strip
     - Bottom to top
     - Edge
   * - West
     - ``RATE0`` (MX), channel, ``PARAM0`` (R0), 40 um gap, ``RATE1`` (MX),
       channel, ``PARAM1`` (R0)
     - Flush with the west and south core edges
   * - East
     - ``RATE2``, ``PARAM2``, ``RATE3``, ``PARAM3`` as in the west, 40 um
       gap, ``CAL_HEAD`` (MX), channel, ``CAL_TAIL`` (R0)
     - Flush with the east and south core edges

The west strip is 1,005 um tall and 784 um wide, and the east strip ends
1,528 um above the core's south edge. That leaves 569 um of free core width
between the strips for the rate engine, the calendar and the state access
logic at the channel mouths, and about 180 um between the top of the east
strip and the monitor. The flow finds each macro by its wrapper's instance
name (``u_rate0`` to ``u_rate3``, ``u_param0`` to ``u_param3``,
``u_cal_head``, ``u_cal_tail``).

Every macro and the monitor carries a 10 um hard placement blockage around
it, and the rows are cut under every macro and its halo. The 40 um gap
between two banks faces no pins on either side. The rows left in it
between the halos, about 20 um, are open to placement like any other row.

Pin channels
~~~~~~~~~~~~

A 512x64 macro has 348 signal pins and a 512x32 macro has 188. A bank pair
therefore puts 696 pins on the two edges of its channel. The read data of
each macro is captured in the channel, and the other nets (address, write
data, masks, controls and the BIST port) run along it to the central band.
That is about 700 nets across the channel mouth.

The channel is 100 um tall. Metal3 and Metal5 run horizontally on a 0.42 um
pitch, so the channel holds 2 x 238 = 476 horizontal tracks. Metal5 over the
two macros adds about 370 tracks each after the 4 um supply straps on a
22.5 um pitch, so a bank offers about 1,200 horizontal tracks for its 700
nets. The 80 um of rows inside the halos hold the 128 capture flops of a pair
in about 8,000 um2 of the 63,000 um2 available. A soft blockage holds each
channel to 35% density in global placement, so that the placer leaves
routing room there, and the legalizer can still use it. At 50% the placer
fills the channels with repair buffers and other logic, and the global
route overflows at the mouth of the ``u_rate3`` channel (grt-13).

Monitor
-------

``pvt_monitor`` is placed at the northeast corner of the core, unturned. Its
view obstructs Metal1 to Metal5 over the whole square, so no signal crosses
it, and a hard placement blockage keeps cells 10 um away. Its 24 signal pins
are on Metal3 at the middle of its west edge, facing the transmit logic in
the north band. Its supply pins ``VDD`` and ``VSS`` are four TopMetal1
stripes each, joined to the TopMetal2 stripes that cross it.

Power grid
----------

The six core supply pairs feed a ring on TopMetal1 and TopMetal2, stripes
of both layers cross the whole core, the monitor included, and Metal5 straps
cross each macro's supply stripes. The grid's widths and their derivation
are in :doc:`power`.

Clock entry points
------------------

All three clocks enter on the south side: ``port_clk`` and ``core_clk`` near
the middle (the seventh and ninth of its 18 pads, counted from the west) and
``spi_sck`` east of them. The core clock's tree therefore starts below the
central band, between the two macro strips. The resets and test pins share
the south side with them.

Placement and scan
------------------

Every flip-flop is swapped for its scan twin in the floorplan stage, because
OpenROAD's scan swap (``scan_replace``) fails on this kit once the power grid
exists. Placement then ties each scan enable to ``scan_en`` and stitches six
chains of equal length from one sequence of scan flops. The sequence holds
the ``core_clk`` flops, then the ``port_clk`` flops, then the ``spi_sck``
flops, each group ordered by location in bands of 100 um. Within a clock,
falling-edge flops come first, because a falling-edge flop behind a
rising-edge flop of the same clock would copy it in every shift cycle.

The chains enter on ``rx_data[5:0]``, which are ``port_clk`` inputs, so every
chain that would start on another clock is headed by one ``port_clk`` flop.
Without it, the path from the pin into a ``core_clk`` scan input would be a
crossing with the full 9 ns input delay in front of its one-period bound in
the functional modes. Where a rising-edge flop hands over to a rising-edge
flop of another clock, a lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_<n>``, reset tied high) is inserted, clocked by the launching
flop's clock and open while that clock is low. It holds the bit through the
launching clock's high phase, so that the skew between two trees cannot
cause a race in shift. A rising-edge flop followed by a falling-edge flop of
another clock needs no latch, because half a period separates them. No
chain ends on a synchronizer flop, so the last flop of a chain never loads a
first stage's output with the scan output mux. The clocks of each chain's
first and last flop are set once in ``sdc/scan_chains.sdc``, which both the
flow and the shift-mode constraints read. The flow stops if a chain does
not match them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks along the chain
     - Lockup latches
   * - 0 to 3
     - ``port_clk`` head, then ``core_clk``
     - 1 each
   * - 4
     - ``port_clk`` head, ``core_clk``, then ``port_clk``
     - 2
   * - 5
     - ``port_clk``, then ``spi_sck`` (its one falling-edge flop first)
     - none

In release-21 the chains held 1,521 to 1,525 flip-flops each.

Global placement is timing-driven at a target density of 0.62. After it,
every tied pin gets its own tie cell beside it, because synthesis leaves a
single tie-high cell on the reset pins of all flip-flops without a reset
(5,558 pins in place-12). ``repair_design`` then buffers every net to the
library's fanout limit of 8. The test pins ``scan_en``, ``scan_mode`` and
``bist_mode`` are held by case analysis in every mode, which hides their
nets from the repair, so their case analysis is lifted while it runs.
Setup is then repaired on every failing path.

Spare cells
-----------

The base layers hold clusters of spare cells, so that a later functional
fix can be made in the metal layers alone. One cluster has 20 cells in the
proportions of the synthesized netlist, in which flip-flops, muxes and
AND-OR-invert gates are the most common cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Cell
     - Count
   * - ``sg13g2_sdfrbpq_1`` (the design's flip-flop)
     - 3
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - ``sg13g2_inv_1``
     - 2
     - ``sg13g2_mux2_1``
     - 2
   * - ``sg13g2_buf_2``
     - 1
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - ``sg13g2_buf_8`` (a clock tree buffer)
     - 1
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1

One cluster can build, for example, three bits of a counter (a flip-flop,
an XOR and an AND per bit, with the spare NAND and NOR gates for the third
bit's carry), a 4-bit equality comparator (XNOR gates with the AND-OR-invert
gates as the reduction), or a register bit with a load enable (a flip-flop
and a mux). The spare cells number 2% of the logic cells that placement
counts, buffers left out because the timing-driven placer adds and removes
them. Release-3 has 31 clusters, 620 spare cells without their ties.

The placement stage (``flow/spares.tcl``, called from ``flow/place.tcl``)
counts the logic cells of the global placement in bins of 350 um and gives
each bin clusters in proportion to its count. Each cluster is put at the
logic cell nearest to the centroid of its share of the bin, since a bin's
centroid can fall on a macro. Every spare is named ``spare_<cluster>_<cell>``.
The spare gates' inputs are tied low through the cluster's own tie cells, at
most 8 inputs a tie cell, and their outputs are left open. The gates and tie
cells are ``dont_touch``, so repair never resizes or buffers them. After the
first legalization every spare is ``FIRM``, and no later stage moves it.

The spare flip-flops are on ``core_clk``, with ``D`` tied low and
``RESET_B`` tied high, and they are not ``dont_touch``, because a
``dont_touch`` flip-flop stops the tree builder. They are created before
the chains are stitched and join them like any other scan flop. The
clock tree therefore balances them and the chains shift through them, so
a flip-flop taken into use by an ECO is already clocked and keeps its
place in a chain.

The region of a cluster is named after the module with the most named cells
within 100 um of it. The table gives the placement of release-3 (a clean
clone of 1c63a05); ``runs/spares.png`` shows where the clusters stand.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells with tie cells
     - Area (um2)
   * - Rate engine, in the central band
     - 9
     - 234
     - 3,772.1
   * - Transmit logic, north and north-east
     - 8
     - 208
     - 3,353.0
   * - Host registers
     - 5
     - 130
     - 2,095.6
   * - Calendar and token buffer
     - 4
     - 104
     - 1,676.5
   * - Receive logic, north-west
     - 4
     - 104
     - 1,676.5
   * - East pin channel (``u_core`` read-data registers)
     - 1
     - 26
     - 419.1
   * - Total
     - 31
     - 806
     - 12,992.9

The BIST controller has 31 cells and gets no cluster of its own. The
nearest cluster stands 134 um from their centroid.

``make check-spares`` confirms on ``final.odb`` that every spare is still
``FIRM``, tied within its own cluster and unused, that the gates and ties
are still ``dont_touch``, and that every cluster holds the whole mix.
``make check-spares-bad`` connects one spare's output, and clocks one spare
flop off the tree, and each must fail. The clock-width stage reads and writes
DEF, which carries no ``dont_touch``. It lists the ``dont_touch`` instances
and nets before and sets them again when it writes its database. After a
metal-only ECO the check reads the spares that the ECO used from its report
(``reports/eco_patch.txt``) and holds each of them to the connections listed
there, and ``check-spares-bad`` also puts one input of a used spare back on
a tie net, which must fail.

Metal-only ECO
--------------

The scripts of release 1.2's metal-only ECO stay in the tree for a later
metal-only fix: ``flow/metal_eco.tcl`` and the files beside it
(``flow/eco_session.tcl``, ``flow/eco_patch.py``, ``flow/eco_def.py``,
``flow/eco_base.tcl``), ``scripts/eco_source.sh``,
``scripts/compare_gds.py``, ``signoff/abr_chip_eco.toml`` and ``eco/``,
which holds the base layout as a compressed DEF and the RTL and test
changes as patches. The build does not run them. They ran last in
release-5, a ``make signoff`` of commit 0d8139c, which builds the ECO in
``build/eco``. The record of that ECO is ``runs/release_1.2.rst``.

The stage ``flow/metal_eco.tcl`` works in these steps:

#. The patched RTL is synthesized as in the full flow, and the base netlist
   is written from the base DEF.
#. ``flow/eco_patch.py`` evaluates both netlists on the same random values
   of every register, macro and input port (with ``scan_en`` and
   ``scan_mode`` held at 0), and compares every register, macro and pad
   input. Each input that differs gets the new logic of the resynthesized
   netlist, traced back to nets that the base already has. A net of the
   new logic is taken from the base where a base net has the same function
   over the same inputs, proved on every input value. A base net that
   already drives eight inputs is not used, because of the Liberty fanout
   limit.
#. Yosys and ABC map the new logic onto the masters of the spare cells,
   and each gate gets a spare of the nearest cluster that has every master
   needed.
#. In a session read from the DEF, the spares' inputs leave their tie nets,
   the new connections are made, and the wires of every touched net are
   removed. Every other net becomes special wiring, which the router keeps
   as it is, and the touched nets are routed alone, up to Metal4, so that
   Via4 and the layers above keep their masks. A held net that the router
   cannot pass shows in its markers, is added to the touched nets, and all
   of them are routed again from the base.
#. The routed nets are spliced into the patched base, the router's checker
   runs on the whole layout, and ``final``, ``gds`` and ``views`` run on the
   result as in the full flow.

No cell is added, removed, moved or resized, and the fill cells, ties and
clock tree stay as they are. Sign-off's ``frozen`` check compares the
result with the base (``signoff/abr_chip_eco.toml``).

Wire estimates
--------------

Every stage before extraction estimates wires from per-length values that
are fitted to sign-off's slow-corner extraction of the first routed chip
(route-1). The technology LEF's own values give 2.4 times less wire
capacitance than that extraction on a sample of 597 nets (exp-1 to exp-7).

.. list-table:: Wire values of the estimates, slow corner
   :header-rows: 1

   * - Wires
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - Signal nets, placement estimate
     - 2.1
     - 0.22
   * - Clock nets, placement estimate
     - 1.4
     - 0.14
   * - Metal2, Metal3, Metal4, Metal5 (global-route estimate)
     - 2.5, 1.5, 0.63, 0.68
     - 0.21, 0.23, 0.21, 0.11

The fitted capacitance matches the extraction within 2% on the sample. The
signal resistance is the sample's mean with vias, 2.5 ohm/um, rounded down.
Nets over 300 um averaged 1.2 ohm/um, so long nets are estimated
pessimistically. The clock values come from the double-width trunk nets. The
fast corner takes 0.88/1.12 of the capacitance, as sign-off does.

Clock trees
-----------

Each clock's tree starts at the core-side output of its south pad. The
tree builder makes an H-tree of ``sg13g2_buf_16`` roots and ``sg13g2_buf_4``
to ``sg13g2_buf_16`` buffers every 300 um, with leaf clusters of at most 8
sinks within 60 um, because the library's fanout limit of 8 also binds
clock nets. Buffers stand 300 um apart, because a tree with buffers every
150 um has twice the levels and exceeds 3.5 ns at the slow corner (cts-4,
cts-5). A ``sg13g2_buf_16`` drives 300 um of trunk in well under its own
delay. The builder puts the macros and the monitor on a tree of their own
and balances it against the flip-flops. A sink that the builder leaves on a
trunk net would see the trunk's slow edge, so it is moved to a leaf buffer
of its own (``sg13g2_buf_8``, at most 8 sinks each).

The register tree of ``core_clk`` is then delayed behind the macros by an
``sg13g2_dlygate4sd2_1`` and an ``sg13g2_buf_8`` between the pad and its
root, so that the clock pins of the ten SRAMs and the monitor lead the
flip-flops by 0.42 to 0.53 ns at the fast corner and about 1.15 ns at the
slow corner (global-route parasitics of cts-10), more than the cells' tables
suggest, because the pad's output edge is slow. The SRAMs need 0.47 ns of
hold at the fast corner. With balanced trees every address, data, mask and
enable pin needs about five hold buffers (3,497 in cts-6, the tree stage of
route-2), and with the lead the tree stage adds 1,539 (cts-10). The lead
also starts each read earlier, which is the longest path class into the
central band (-0.10 ns in route-2 on the flow's extraction), while it costs
the inputs of the macros setup slack that they can spare (BIST write data
1.2 ns, masks 3.5 ns, address and controls over 4.6 ns in route-2). The lead
adds to the insertion delay of every flip-flop, which the 3.5 ns limit must
still allow.

After the tree the SDC is read again with ``clock_tree_built`` set, so that
the clocks are propagated, and slew and capacitance (with 20% margins),
setup (against 0.1 ns) and then hold are repaired at the slow and fast
corners together. The margins answer the gap between the placement
estimates and the global routes, which showed 1,298 slew and capacitance
misses that the estimates had passed (grt-7).

The SPI output flop (``spi_miso_core``) and its clock inverter are clocked
straight from the ``spi_sck`` pad, not through the tree, and are placed
with the gates of their path to ``spi_miso`` between the ``spi_sck`` and
``spi_miso`` pads. The output must be valid 8 ns after the falling edge at
the pin, because the host samples it 50 ns later with 40 ns of its own
budget. The output pad takes about 4.5 ns into 10 pF, which leaves too
little for the tree's latency and a path from the middle of the die. This
flop's clock therefore arrives ahead of the other ``spi_sck`` registers,
within the 2% of the 100 ns period that sign-off allows on port paths.

The clock input pads pass a falling edge later than a rising one, so the
sinks that act on the falling edge (the lockup latches and the SPI output
flop) have the longest insertion delay of their trees.

Each macro whose clock pins share a net with other loads after the tree is
built gets an ``sg13g2_buf_8`` of its own beside its pins, because the tree
builder clusters the macros' clock pins like any sinks and can join macros
in the two strips on one leaf net.

Every clock net that drives a buffer, inverter or clock gate, the pad's own
net included, is routed at twice the minimum width and spacing through the
non-default rule ``clock_double`` (782 nets in release-2). The detailed
router tapers these wires to the minimum width within three pitches of every
instance pin (1,634 pieces in release-1), and the installed OpenROAD
has no command to stop it. The clock-width stage after the ECO
(``make widen``, ``flow/widen.tcl``) draws those pieces at the rule's width
instead:

1. It writes the ECO's database as a DEF and removes the taper from every
   piece of the ``clock_double`` nets, widening their patches to the rule's
   width too (``flow/widen.py widen``). A tapered piece that ends on a
   pad's pin, where the pad's own Metal2 leaves 0.29 um beside the pin, is
   drawn on the pin's Metal3 shape instead, from that shape's centre to
   the piece's other end, where a via joins the path at the rule's width
   (``flow/widen.py lift``).
2. The router's checker (``drt::check_drc``) judges the layout before and
   after, on a copy of the DEF in which every clock segment also stands as
   a patch of its full size (``flow/widen.py flatten``), as sign-off's
   routing check draws it; read as a non-default-rule net's wiring, the
   pieces in the router's taper boxes would pass unjudged.
3. In each round, a widened piece beside a marker with a supply net moves
   0.1 um away from it, still covering the ground of the tapered piece; a
   piece beside a marker with an instance (a pad's own metal beside its
   pin) is drawn tapered again; a gap between a clock net's own shapes is
   filled with a patch of that net, a square of the rule's width centred on
   the gap, so that it overlaps the shapes on both sides; and every other
   regular net that a new
   marker names loses its wiring and is routed again, globally and in
   detail (12 iterations), while the clock nets stand as special wiring
   that the router keeps as it is. A rerouted net that then breaks an
   antenna ratio gets a diode (``repair_antennas``, margin 30%, with the
   fillers out and every placed cell locked) and is routed again, up to
   three times; the fillers then go back into the rows. The rerouted nets,
   and the components if diodes were added, are spliced back into the
   widened DEF. From the second round on, every widened piece beside a
   marker that outlived a rerouting moves too.
4. The stage ends when the check holds no marker that the unchanged layout
   lacks, and fails after four rounds otherwise. It writes ``widen.odb``
   from the result, with its antenna check, and
   ``build/flow/reports/widen_figures.txt``.

Each session reads a DEF rather than the database: a routed database that
has passed through an extraction no longer holds the router's patches (see
the ECO stage below), and ``signoff help closing`` reports that making nets
special in a session read from an .odb crashes. A DEF cannot carry a
placement blockage that is both soft and partial, so the rerouting session
(before it places diodes) and the final stage make the partial blockages
soft again (``flow/blockages.tcl``). The nets that drive only register,
latch and macro clock pins keep the minimum width. The tree builder's dummy
loads, buffers whose output drives nothing, do not make a net a trunk net.
The record of the stage is ``runs/clock_width.rst``.

Routing
-------

Before global routing, an ``sg13g2_antennanp`` diode is placed beside every
signal input of the macros and the monitor and beside every gate input that
they drive (3,184 diodes in release-1), because their abstracts carry no
antenna areas and ``check_antennas`` cannot see the long nets across their
edges. Global
routing uses Metal2 to Metal5 for signals and Metal3 to Metal5 for clocks,
with the capacity of Metal2 derated by 0.4, Metal3 by 0.25 and Metal4 and
Metal5 by 0.1. Antenna ratios are repaired with diodes on
the global routes. Timing is not repaired at this stage, because a repair
on the global-route parasitics inside an incremental global route runs
single-threaded and its setup repair diverges. The last paths are repaired
on the extracted routed database by the ECO stage.
The rows are then filled with plain fill cells (no decap cells, which break
the kit's M1.b rule) and the detailed router draws every net, using Metal1
only to reach pins.

ECO
---

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs the routed database
and routes only what it changes, and ``make final`` reads its result
(``eco.odb``). Timing is judged on the kit's OpenRCX extraction, with the
capacitance scaled to each corner as sign-off does (1.12 slow, 0.88 fast).
The extraction runs in a session of its own (``flow/extract.tcl``), because
OpenRCX rewrites the wires that it extracts and drops the router's patches,
and the detailed router must read back exactly the wires that it drew.

The stage runs on ``route_thread_count`` threads (12), the count at which
the router's result repeats, in these steps:

#. Extract ``route.odb`` and report setup, hold, slew, capacitance and
   antenna figures.
#. Remove the fillers, lock every placed cell and set the derating that the
   global route stage stored in the database to zero, because beside the
   standing wires it would make a global route of the changed nets
   overflow.
#. Put diodes on the nets over the antenna ratio.
#. Remove every wire that has an extended point, keeping its guides. The
   router reads such wires back with other ends than it drew and then finds
   false spacing markers on the double-width clock nets.
#. Open the incremental global route, then repair slew and capacitance
   (with the tree stage's 20% margins). Give every buffer that this repair
   created on a net whose pins span over 300 um an ``sg13g2_buf_8``
   (``long_net_um``): the resizer times the nets that it creates here
   without wire, and routed nets across the central band run 3 to 3.7
   times their pin box (route-2). Then strengthen every net that the
   extraction still reads over its slew or capacitance limit, pads apart:
   a buffer driver becomes an ``sg13g2_buf_8``, another driver gets an
   ``sg13g2_buf_8`` beside it, and an SRAM input gets one at the pin,
   driving that pin alone. Then repair setup, and hold at a margin of
   0.05 ns (``eco_hold_margin``).
#. Legalize the new and resized cells, with every other cell locked.
   Antenna repair leaves the gates that it repairs ``FIRM``, so a resized
   ``FIRM`` cell is freed for legalization too, and a spare among them is
   fixed again afterwards.
#. Remove the wires of every net whose pins changed, moved or were resized,
   and close the incremental global route, which gives those nets new
   guides.
#. Remove guides that a net holds twice, then route in detail. Nets that
   keep their wires are not ripped up in the router's first three
   iterations.
#. Check antennas, and repair them and route again for at most three rounds
   (``eco_antenna_rounds``, margin ``eco_antenna_margin``).
#. Fill the rows again, connect the supplies, and report the same figures
   from an extraction of the written database.
#. While setup or hold is missed on that extraction, or a pin other than
   a pad's is over its limit, run a timing round, at most two
   (``eco_timing_rounds``): strengthen the nets over their limits, repair
   setup and hold on the fresh extraction, legalize, route the changed
   nets as above, and extract again. The timing round is needed because in
   the repair round a net that the repair changes keeps the extracted
   parasitics of its old wire, so the hold repair there can misjudge a path
   that a strong buffer has made faster.

The stage fails, and keeps its result as ``eco_rejected.odb``, only when the
router leaves a violation. A timing miss left after the second round stays
in ``eco.odb``, is reported again from the final database's extraction and
is judged by sign-off. The stage's figures are in
``build/flow/reports/eco_figures.txt``, and the record of its development
is ``runs/eco_stage.rst``.

On the extraction the resizer can only size gates and swap pins on setup
paths (every rebuffering attempt fails, RSZ-0075), so the setup margin must
come from placement.

Floorplan check
---------------

``make check-floorplan`` reads the placed database and the flow settings and
fails unless all of the following hold:

- utilization of cells, macros and monitor over the core lies between 49% and
  55%
- the monitor touches the northeast core corner within one site and one row,
  is square at no less than a fifth and at most 0.22 of the core width, its
  view obstructs Metal1 to
  Metal5 over its whole area, and no cell overlaps it
- every pad lies on its side, in the order of the table above
- every macro is in R0 or MX
- signal routing ends on Metal5
- every flip-flop is a scan flop with its scan enable and scan data
  connected, except those listed as exempt in the settings
- six chains lead from the ``rx_data[5:0]`` pads through every scan flop to
  the ``tx_data[5:0]`` scan muxes of the same index, with lengths within six
  flops of each other, a lockup latch on the launching clock wherever a chain
  changes clock into a rising-edge flop, no chain ending on a
  synchronizer flop, and no synchronizer flop ahead of a lockup latch (the
  latch's data input is on in every mode, so a first stage there would feed
  a second cell)

``make check-floorplan-bad`` applies four faults in turn and passes only if
the check rejects each: one macro turned by 90 degrees
(``tests/cases/turned_macro.tcl``), chain 3 cut at its first flop
(``tests/cases/cut_chain.tcl``), the monitor 426 um square
(``tests/cases/monitor_short.tcl``) and the flop ahead of
``scan_lockup_0`` named as a synchronizer stage
(``tests/cases/sync_before_lockup.tcl``).
