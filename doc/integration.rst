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
way against ``spi_sck``.

Start-up
--------

1. Hold all three resets low for at least 200 ns with the clocks running,
   and ``bist_mode``, ``scan_mode`` and ``scan_en`` low.
2. Release ``spi_rst_n`` while ``spi_cs_n`` is high, then the other two in
   any order.
3. Poll ``STATUS`` until ``INIT_DONE`` is set, about 5 us after the core
   reset ends.
4. Set ``CONTROL`` with ``SCHED_EN`` at 0 and the PHY addresses of both
   ports.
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
march did not reach fails. On the release 1.1 build (commit eaf0fb6, run
release-3e of ``runs/release_1.1.rst``) all ten macros passed, and
``BIST_RESULT`` read 0x00010000; so they did on the release 1.0 build
(38fb1be, release-2), route-2, route-3, the first release run (78ce2a9)
and the closure build widen-3 (a33e89d). The
Verilator build of the netlist took 527 s on four cores, and the
run 65 s on one core for 343 us of simulated time (release-2).
``make bist-final-bad`` holds bit 17 of ``u_param2``'s read data at 0, and
the run then fails that macro alone (1,024 wrong reads, ``BIST_RESULT``
0x00010040).

Scan
----

In ``shift`` mode six scan chains enter on ``rx_data[5:0]`` and leave on
``tx_data[5:0]``, all three clocks run at 25 MHz from the tester, and
``spi_miso`` is held low. ``scan_mode`` opens every clock gate and hands the
resets to their pins.

The chains hold 1,520 to 1,525 flip-flops each, the 93 spare flip-flops
among them.

Spare cells
-----------

The netlist and the layout hold 806 spare cells named ``spare_<cluster>_<cell>``
in 31 clusters over the core, for fixes in the metal layers alone. Their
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
     - Placement and top-level routing: 2,900 um by 2,900 um, 60 signal
       pins and the VDD, VSS, IOVDD and IOVSS pins
   * - Timing model
     - ``abr_chip_slow.lib``, ``abr_chip_typ.lib``, ``abr_chip_fast.lib``
     - ``write_timing_model`` with that corner's SPEF and the functional SDC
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
the chip's own derating when you time against them. ``make check-views``
compares the clock-to-output delay of every UTOPIA output at 10 pF, with
sign-off's late derate applied, against the arrival that sign-off's run
reports, and fails on a difference above 0.1 ns. The table gives, for
each corner, the check's three listed outputs on the release 1.1 build
against signoff-11b (``build/checks/check-views.log`` of run release-3e):
the model's clock-to-output delay at 10 pF, the same derated by 1.05, and
sign-off's arrival. All 24 outputs were judged at each corner; the largest
difference of any output was +0.083 ns (``rx_clav``, typical corner),
within the check's 0.1 ns (release 1.0: +0.084 ns, the same output).

.. list-table::
   :header-rows: 1

   * - Corner
     - Output
     - Liberty (ns)
     - Derated (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - slow
     - ``rx_clav``
     - 7.591
     - 7.970
     - 8.036
     - +0.066
   * - slow
     - ``tx_data[0]``
     - 8.063
     - 8.467
     - 8.447
     - -0.020
   * - slow
     - ``tx_soc``
     - 7.168
     - 7.527
     - 7.510
     - -0.017
   * - typical
     - ``rx_clav``
     - 4.700
     - 4.935
     - 5.017
     - +0.083
   * - typical
     - ``tx_data[0]``
     - 5.006
     - 5.256
     - 5.240
     - -0.017
   * - typical
     - ``tx_soc``
     - 4.463
     - 4.687
     - 4.672
     - -0.014
   * - fast
     - ``rx_clav``
     - 3.218
     - 3.379
     - 3.432
     - +0.052
   * - fast
     - ``tx_data[0]``
     - 3.436
     - 3.608
     - 3.592
     - -0.016
   * - fast
     - ``tx_soc``
     - 3.090
     - 3.245
     - 3.232
     - -0.013

Input setup is not judged against sign-off, because its run lists an input
only where it starts the worst path of some endpoint, which need not be that
input's own worst path. The check prints the inputs as "shown only": for
``rx_data[0]`` at the typical corner the Liberty gives -0.183 ns of
setup and sign-off's listed path -0.101 ns (release-3e; release-2 gave
-0.111 and -0.030 ns). ``make check-views-bad`` reads the slow model as the fast one
and is rejected on every output of the fast corner.

Supply
------

The core supply takes 50.8 mW on VDD and VSS at the peak workload, 47.0 mA
at 1.08 V, and the pads take 4.79 mW more (sign-off run signoff-11b on the
release 1.1 build of eaf0fb6, activity over the bench's line-full window).
:doc:`ir_em_report` gives the static drop, the electromigration ratios
and the derating, and is written by ``make ir-em-report``. Budget the I/O
supply from the pad library, because the grid analysis leaves it out.
