ABR rate controller and cell scheduler
======================================

The chip applies the ATM Forum TM 4.0 source rules to 2,048 ABR connections
and tells the line card's segmentation device which connection may send
next. It sits beside that device on two 16-bit UTOPIA Level 2 ports.
Backward RM cells and queue-count messages come in on the receive port.
Forward RM cells and schedule tokens, packed into cells, go out on the
transmit port. A calendar of 1,024 slots releases one connection every 20
core cycles, which is 5.832 M cells/s against the STS-48c payload of
5.65 M cells/s. The host configures the chip and reads its tables and
counters over SPI.

The chip is one level, ``abr_chip``, implemented flat with its pad ring in
IHP SG13G2. Its core logic is the module ``abr_core``. What is seen at the
pins is specified in :doc:`interface`, which this document does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Clock
     - Function
   * - ``abr_chip``
     - 
     - Pads, scan muxes at the pads, ``abr_core``
   * - ``utopia_rx``
     - port
     - UTOPIA Level 2 slave: address match, tri-state Clav, cell capture,
       CRC-10 check
   * - ``cell_fifo``
     - port, core
     - Asynchronous cell FIFO of four cells with Gray pointers, one for each
       direction
   * - ``rx_dispatch``
     - core
     - Sorts backward RM cells from queue-count messages and extracts their
       fields
   * - ``rate_engine``
     - core
     - TM 4.0 rate rules in the ATM rate format, ACR to slot interval, the
       low-rate draw
   * - ``calendar``
     - core
     - Slot timer, the walker that examines the lists one slot ahead, the due
       queue and the releaser
   * - ``state_access``
     - core
     - Banked access to the state macros, priorities, the per-connection
       interlock and the update agent for backward RM cells and queue counts
   * - ``tx_builder``
     - core
     - Forward RM cells, the token buffer (``TOKEN_DEPTH``), token cells,
       CRC-10
   * - ``utopia_tx``
     - port
     - UTOPIA Level 2 master: Clav polling, selection, cell transfer
   * - ``spi_slave``
     - SPI
     - Mode 0 shift logic and the handshake to the core
   * - ``host_regs``
     - core
     - Registers, table access, counters
   * - ``table_init``
     - core
     - Clears the tables after a core reset and fills connection ranges from
       a template
   * - ``mem_bist``
     - core
     - March test of all ten macros through their BIST ports
   * - ``monitor_ctrl``
     - core
     - Starts the process and temperature monitor and holds its codes
   * - ``sram_512x64``, ``sram_512x32``
     - core
     - Wrappers of the kit macros with the read capture flops
   * - ``clock_gate``, ``sync_bit``, ``reset_sync``
     - any
     - Wrappers of the clock gate cell and the synchronizer flops
   * - ``pvt_monitor``
     - core
     - Black box of the analog team's monitor (LEF, Liberty, model)

The memories are all single-port kit macros.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``RATE0`` to ``RATE3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Rate words of connections ``c`` with ``c[1:0]`` equal to the bank
   * - ``PARAM0`` to ``PARAM3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Parameter words, banked alike
   * - ``CAL_HEAD``, ``CAL_TAIL``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Heads and tails of the 1,024 slot lists, two slots a word

The sizing parameter is ``TOKEN_DEPTH``, the depth of the transmit token
buffer, which may lie between 32 and 96 entries. Its value and the cell
counts that set it are given in :doc:`spec/floorplan`.

Data flow
---------

A cell on the receive port is captured by ``utopia_rx``, checked for its
CRC-10 and written into the receive FIFO. ``rx_dispatch`` reads it in the
core domain. A backward RM cell becomes one update request, and a
queue-count cell up to eleven. ``state_access`` reads the connection's
words, has ``rate_engine`` compute the new rate, and writes them back.

The calendar's walker follows the list of the next slot, one entry every
three cycles, and puts the entries that are due into the due queue. Once a
slot, the releaser takes the oldest connection from the due queue, reads its
words, decides between a token and a forward RM cell, has ``rate_engine``
compute the interval, and relinks the connection in the calendar. The
release goes to ``tx_builder``, which packs tokens into token cells and
builds forward RM cells. ``utopia_tx`` sends them to the segmentation
device.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - ``bist``
     - Setup uncertainty
     - Reset pin
   * - ``core_clk``
     - 8.573 ns
     - 40 ns
     - 8.573 ns
     - 0.25 ns
     - ``core_rst_n``
   * - ``port_clk``
     - 20 ns
     - 40 ns
     - 20 ns
     - 0.5 ns
     - ``port_rst_n``
   * - ``spi_sck``
     - 100 ns
     - 40 ns
     - 100 ns
     - 2 ns
     - ``spi_rst_n``

The three clocks are asynchronous to each other. The hold uncertainty is
50 ps. Each reset is asserted asynchronously in its own domain, and it
reaches the other domains through synchronizers, so that it acts there only
on their own clock edges. The ``rx_clav`` flop is the one exception, as
:doc:`spec/crossings` explains. The core and port resets are released
through ``reset_sync``, and the SPI reset is released directly,
which is safe because it must rise while ``spi_cs_n`` is high and
``spi_sck`` is then idle. In ``shift`` mode ``reset_sync`` passes its input
straight through, so that the tester controls every reset.

The ten SRAM macros and the monitor are clocked ahead of the ``core_clk``
flip-flops. The lead covers most of the SRAMs' 0.47 ns hold time and starts
every read earlier, while the macros' inputs have the setup slack to give.
The floorplan chapter (Clock trees) gives the cells and the figures.

.. toctree::
   :maxdepth: 1

   spec/core
   spec/rate
   spec/ports
   spec/host
   spec/crossings
   spec/floorplan
   spec/gds
   spec/power
