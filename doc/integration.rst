Integration notes
=================

This chapter is for the engineers who put ``abr_chip`` on a line card. The
pins, cell formats and registers are in :doc:`interface`.

Board connections
-----------------

Connect the receive port to the segmentation device's UTOPIA Level 2
transmit side, where the device is the master, and the transmit port to its
receive side, where the chip is the master and the device the only slave.
Both ports run on one 50 MHz board clock, ``port_clk``, which also clocks
the device's UTOPIA logic. ``core_clk`` comes from the line card's reference
at 116.64 MHz, which is 3/64 of the STS-48 line rate, so that one slot of 20
core cycles matches the cell rate of the line. ``spi_sck`` comes from the
host.

``rx_clav`` is a tri-state output. Other PHY devices can share the Clav line
of the receive bus, since the chip drives it only in the cycle after its own
address is polled. Give the line a weak pull-down, as UTOPIA Level 2 buses
usually have. The parity pins of UTOPIA are not used.

Every output pad drives the 10 pF board load of the timing budget. The
UTOPIA budgets are 9 ns of input delay with 2 ns of hold, and 8 ns of output
delay, all at the pins against ``port_clk``. The SPI budgets are 40 ns each
way. The host drives ``spi_mosi`` and ``spi_cs_n`` at most 40 ns after a
falling edge of ``spi_sck``, and needs ``spi_miso`` 40 ns before the rising
edge at which it samples it.

Start-up
--------

1. Hold all three resets low for at least 200 ns with the clocks running,
   and ``bist_mode``, ``scan_mode`` and ``scan_en`` low.
2. Release ``spi_rst_n`` while ``spi_cs_n`` is high, then the other two in
   any order.
3. Poll ``STATUS`` until ``INIT_DONE`` is set, about 5 us after the core
   reset ends.
4. Set ``CONTROL`` with ``SCHED_EN``, ``RX_EN`` and ``TX_EN`` at 0 and the
   PHY addresses of both ports.
5. Load each group of connections that share a template with
   ``FILL_RANGE``, ``FILL_RATE_LO``, ``FILL_RATE_HI``, ``FILL_PARAM`` and
   ``FILL_COMMAND``, waiting for ``FILL_BUSY`` to clear between fills.
   Change single connections afterwards through the table registers.
6. Set ``SCHED_EN``, ``RX_EN`` and ``TX_EN``.

A connection is scheduled once the device announces cells for it in a
queue-count message.

Segmentation device
-------------------

The device must follow four rules, because the chip trusts its queue
counts.

* Announce each newly queued cell once, in an increment message.
* Keep the cells that it has announced on a connection, but not yet been
  given a token for, at or below 4,095. Announce any excess in later
  increments as tokens arrive, because the chip's count saturates there.
* After a port reset, or when it misses a token cell, send a backlog
  message for every connection with cells queued. Tokens in the chip's
  transmit FIFO are lost at a port reset.
* Send a data cell only for a token, and forward each forward RM cell to the
  line as it arrives, since it is already in its place in the cell stream.

Queue-count messages and backward RM cells share the receive port. With the
port saturated by backward RM cells, increments wait behind them in the
receive FIFO.

Memory BIST
-----------

Set ``bist_mode`` high, pulse ``core_rst_n`` low, and poll ``BIST_RESULT``
over SPI until bit 16 is set. Bits 9 to 0 name any macro that failed. Then
set ``bist_mode`` low and pulse ``core_rst_n`` again. The core reset clears
all tables, so load the connections again afterwards. The UTOPIA ports stay
idle throughout.

``make bist-final`` runs the testbench's ``bist`` run on the final netlist
with the kit's SRAM and cell models, and watches the BIST port of each macro
in the netlist. A macro passes when its march wrote and read each of its 512
words five times (2,560 writes and 2,560 reads), every read returned what was
last written, and its flag in ``BIST_RESULT`` is clear. A macro that the
march did not reach fails. On release-21's final netlist (signoff-18)
every macro saw its 2,560 writes and reads with no error, and
``BIST_RESULT`` read 0x00010000. ``make bist-final-bad`` holds bit 17 of ``u_param2``'s
read data at 0, and the run must then fail that macro alone.

Scan
----

In ``shift`` mode six scan chains enter on ``rx_data[5:0]`` and leave on
``tx_data[5:0]``, all three clocks run at 25 MHz from the tester, and
``spi_miso`` is held low. ``scan_mode`` opens every clock gate and hands the
resets to their pins.

On release-21's layout the chains hold 1,521 to 1,525 flip-flops each, the
spare flip-flops among them.

Spare cells
-----------

The netlist and the layout hold spare cells named ``spare_<cluster>_<cell>``
in clusters over the core, for fixes in the metal layers alone. The layout
holds 832 of them in 32 clusters (``check-spares`` in signoff-18). Their
gates have every input tied low through the cluster's own tie cells and
every output open, so a netlist reader can report them as unloaded cells.
The spare flip-flops are clocked by ``core_clk`` and lie on the scan chains,
with ``D`` tied low and ``RESET_B`` tied high. The floorplan chapter gives
the mix and where the clusters stand.

Process and temperature monitor
-------------------------------

The monitor in the northeast corner belongs to the analog team, which
supplies its layout and characterization. The chip only starts it and holds
its codes. Their meaning is given by the monitor's own documentation.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into
``build/flow/views``. Every timing view is written by ``flow/views.tcl`` in
an OpenROAD session of its own that reads only one corner's libraries,
because a session with several corners loaded writes the fast model with slow
delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Corner or mode
     - Use in chip integration
   * - Layout
     - ``abr_chip.gds``
     - The GDS stage: the kit's cell layouts, the kit's seal ring and the
       project's fill
     - all
     - Merged into the chip GDS, DRC and LVS of the chip
   * - Abstract
     - ``abr_chip.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - all
     - Placement and top-level routing: the die outline, 60 signal pins
       and the VDD, VSS, IOVDD and IOVSS pins
   * - Timing model
     - ``abr_chip_slow.lib``, ``abr_chip_typ.lib``, ``abr_chip_fast.lib``
     - ``write_timing_model`` with that corner's SPEF and the functional
       SDC, without the board driver on the inputs
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``, ``func``
     - Chip-level timing of the board ports and clocks
   * - Netlist
     - ``abr_chip.v``
     - ``write_verilog`` without fill cells, pad fillers, pad corners and
       bond pads
     - all
     - Gate-level simulation and equivalence
   * - Netlist with physical cells
     - ``abr_chip_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
     - all
     - LVS of the chip and supply connectivity
   * - Parasitics
     - ``abr_chip_slow.spef``, ``abr_chip_typ.spef``, ``abr_chip_fast.spef``
     - OpenRCX extraction of the final stage, capacitance scaled by 1.12,
       1.0 and 0.88 as sign-off does
     - slow, typical, fast
     - Flat chip-level timing instead of the timing model
   * - Constraints
     - ``abr_chip_func.sdc``, ``abr_chip_shift.sdc``, ``abr_chip_bist.sdc``
     - ``write_sdc`` after reading ``sdc/<mode>.sdc`` on the final netlist,
       with propagated clocks
     - ``func``, ``shift``, ``bist``
     - Port budgets, case analysis and exceptions of each mode
   * - Monitor views
     - ``pvt_monitor/``: LEF, Liberty at three corners, CDL and the
       black-box model
     - Copied as the analog team delivered them
     - slow, typical, fast
     - The monitor inside the netlist, which holds it as a black box

The timing models carry nominal delays without the 5% OCV that sign-off
applies, and the board load of 10 pF lies inside their output tables. Apply
the chip's own derating when you time against them. The models hold no
board driver. Their arcs start at the pins, so add your own clock and data
drivers. The SDC views give the specification's ``set_driving_cell
sg13g2_buf_4`` on every input, because sign-off reads them so.

``make check-views`` holds every arc of the three models to a timing of the
final layout. The models describe ``rx_clav`` less exactly: where its latest
path enters the tri-state pad at the enable, its clock-to-output delay can
be up to about 0.09 ns early or late (views-cause-1), and the check allows
it 0.12 ns. Keep that margin on both setup and hold when you time
``rx_clav`` against the models. The check and its bad cases are described
in the sign-off scripts chapter (Hand-off checks).

Supply
------

The supply current at the peak workload, the static drop, the
electromigration ratios and the derating are given, with the run that
measured them, in :doc:`ir_em_report`, which ``make ir-em-report`` writes.
Budget the I/O supply from the pad library, because the grid analysis
leaves it out.
