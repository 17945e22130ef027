Host interface, registers and pad ring
======================================

The host reaches the chip through a mode 0 SPI slave in the ``spi_sck``
domain. Each frame that names a register becomes one request to the core
domain, where ``host_regs`` holds the registers of :doc:`../interface` and
talks to the table access, the fill logic, the statistics and the process
and temperature monitor. This chapter gives what you need beyond the
interface to verify these units and to place the pads.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - Function
   * - ``spi_slave``
     - ``spi_sck``
     - Frame counter, shift registers, the request to the core and the
       ``spi_miso`` flop on the falling edge
   * - ``spi_bridge``
     - core
     - Takes the request into the core domain, returns read data and the
       acknowledge
   * - ``host_regs``
     - core
     - Register map, counters, high-water marks, table, fill and monitor
       commands
   * - ``event_counter``
     - core
     - One 32-bit saturating counter, cleared by a write
   * - ``monitor_ctrl``
     - core
     - Starts a conversion and holds the codes of the last one
   * - ``pvt_monitor``
     - core
     - Behavioural model of the analog team's monitor, a black box in
       synthesis
   * - ``abr_core``
     - all
     - Reset synchronizers, cell FIFOs, units and the ten SRAM wrappers
   * - ``abr_chip``
     - 
     - 80 pads and the scan multiplexers at the pads

SPI frames
----------

A frame is 64 rising edges of ``spi_sck`` while ``spi_cs_n`` is low. The bit
counter counts rising edges from 0 and stops at 64. ``spi_mosi`` is sampled
on every rising edge, and ``spi_miso`` changes on the falling edges only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rising edge
     - Action
   * - 1 to 8
     - Command shifted in, taken at edge 8
   * - 9 to 24
     - Address shifted in. At edge 24 a read (0x03) sends its request to
       the core
   * - 25 to 32
     - Turnaround. At edge 32 the read data is loaded into the output
       register if the core has acknowledged, else zero is loaded
   * - 33 to 64
     - Data. A read shifts its word out on ``spi_miso``, bit 31 first, from
       the falling edge after edge 32. A write shifts its word in and sends
       its request at edge 64
   * - after 64
     - Ignored until ``spi_cs_n`` rises

``spi_cs_n`` high holds the frame logic in reset, so that every frame starts
at bit 0 and ``spi_miso`` is low between frames. A frame cut short leaves no
write, and a read that was already requested has no side effect. Commands
other than 0x02 and 0x03 send no request and leave ``spi_miso`` low.
``spi_cs_n`` must fall at least half a clock period before the first rising
edge of ``spi_sck``, because it is the reset release of the frame logic.

Crossing to the core
--------------------

The request is a toggle, ``req_toggle``, with the write flag, the address
and the write data held in flops beside it. These flops change only when a
new request is sent, and a new request is sent only when the previous one
has been acknowledged. ``spi_bridge`` synchronizes the toggle with three
flops and takes the held fields in the cycle after the synchronized toggle
changes, when they have been stable for at least three core cycles.
``host_regs`` answers one cycle later. The bridge loads the read data into
``ack_rdata`` and toggles ``ack_toggle`` one cycle after that, so that the
data is stable before the SPI side can see the acknowledge.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 14 14 50

   * - Signal
     - From
     - To
     - Scheme
   * - ``req_toggle``
     - ``spi_sck``
     - core
     - ``sync_bit``, three stages, in ``spi_bridge``
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - ``spi_sck``
     - core
     - Held data, taken after the synchronized toggle. No reset
   * - ``spi_rst_n`` (pin)
     - async
     - core
     - ``sync_bit``, two stages, ``u_link_reset``
   * - ``ack_toggle``
     - core
     - ``spi_sck``
     - ``sync_bit``, two stages, in ``spi_slave``
   * - ``ack_rdata``
     - core
     - ``spi_sck``
     - Held data, loaded one cycle before the toggle and taken at edge 32
       only when the synchronized acknowledge matches the request
   * - ``ev_dropped_toggle``
     - ``port_clk``
     - core
     - ``sync_bit``, three stages, in ``host_regs``
   * - ``port_rst_n`` (pin)
     - async
     - core
     - ``sync_bit``, two stages, in ``host_regs``
   * - ``rx_accept``, ``tx_enable``, PHY addresses
     - core
     - ``port_clk``
     - Driven from flops in ``host_regs``, synchronized in the UTOPIA units

A read is tight only in the turnaround. From edge 24 the core needs at most
eight core cycles (three for the synchronizer, one for metastability, one to
take the fields, one for the register read and two to return the
acknowledge), which is 69 ns. The SPI side then needs two rising edges to
synchronize the acknowledge, so the data is ready after edge 27 at the
latest and is loaded at edge 32. This holds with ``spi_sck`` at 10 MHz for
any core clock above 15 MHz. A write is done about six core cycles after
edge 64.

Resets
------

``spi_rst_n`` resets the frame logic, ``req_toggle`` and the acknowledge
synchronizer directly, without a clock. The request fields have no reset, so
they never change while the bridge takes them. The core half of the link
sees the SPI reset through the synchronizer ``u_link_reset``, so it is
cleared only on ``core_clk`` edges, and ``host_regs`` never sees an access
change between them. A write is therefore done whole or not at all.

The request side of ``spi_bridge`` is cleared by ``u_link_reset`` or by the
core reset. The acknowledge side (``ack_toggle`` and ``ack_rdata``) is
cleared by ``u_link_reset`` alone, because the SPI side may load
``ack_rdata`` whenever the link is idle, and a core reset must not change it
under that load. The request synchronizer is one stage longer than
``u_link_reset``, so an SPI reset clears the bridge no later than the change
of ``req_toggle`` that the reset causes.

After the request side is released, ``spi_bridge`` waits four cycles for
the synchronizer to settle and takes its level as already served, so that
neither reset can replay the last request. If that level differs from
``ack_toggle``, the SPI side has sent a request that the core never served,
during a core reset or cut off by one. The bridge then loads zero into
``ack_rdata`` and toggles ``ack_toggle`` one cycle later, so that the SPI
side reads zero and may send again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on the host interface
   * - ``spi_rst_n``
     - The frame in progress is ignored. A write whose 64th edge came less
       than about six core cycles before the reset may be lost, but is never
       done in part. The registers keep their values
   * - ``core_rst_n``
     - Every register returns to its reset value. A request that comes
       during the reset, or before the third rising edge of ``core_clk``
       after it, is lost, because ``spi_bridge`` takes the request toggle
       that it sees in its first cycle after the release as served. A read
       whose request comes less than seven core cycles before the reset,
       and whose acknowledge the reset cuts off, also returns zero. The
       interface allows one more cycle for the synchronizers'
       metastability
   * - ``port_rst_n``
     - No effect on the registers. The clear of the dropped-cell toggle is
       not counted in ``RX_DROPPED``

The SPI reset needs no clock, so its minimum length is set by the
``u_link_reset`` side. It must last at least three core clock periods for
the synchronizer to take it, and the interface's minimum of 200 ns covers
that with a wide margin. The link is ready seven core cycles (60 ns) after
``spi_rst_n`` rises, up to three for ``u_link_reset`` and four to settle,
well before the first request of the next frame at its 24th edge.
``spi_rst_n`` must rise while ``spi_cs_n`` is high, which keeps the frame
logic in reset until the frame starts. In simulation the reset must fall
after time zero, because ``spi_sck`` is idle during the reset and a reset
that is low from the start makes no edge for the flops to see.

Register behaviour
------------------

The register read is one cycle. Every register write and every command act
in the cycle after the bridge takes the request. The notes below add to the
register table of the interface.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Behaviour
   * - ``CONTROL``
     - ``SCHED_EN``, ``RX_EN`` and ``TX_EN`` reach the units through flops.
       The receive port accepts cells only with ``RX_EN``, ``INIT_DONE``
       and no BIST. The transmit port and the calendar stop in BIST
   * - ``STATUS``
     - ``TABLE_BUSY`` is set from the command until ``state_access``
       acknowledges. ``FILL_BUSY`` is set from the command, whose start
       pulse covers the cycle before ``state_access`` raises its own busy
   * - ``TABLE_COMMAND``
     - Values other than 1 and 2 are ignored, as is any command while busy
       or in BIST. A read writes both ``TABLE_DATA`` registers
   * - ``FILL_COMMAND``
     - Ignored while a fill is busy or in BIST
   * - Counters
     - Each event is registered once before its counter. An event in the
       cycle of a clearing write is counted after the clear
   * - ``SLOTS``
     - Also cleared by a write of ``CONTROL`` that sets ``SCHED_EN`` from 0
       to 1
   * - ``DUE_HIGH_WATER``
     - Largest ``due_depth`` seen. A write sets it to the present depth
   * - ``CARRIED_HIGH_WATER``
     - Largest list length carried to the following slot
   * - ``RX_DROPPED``
     - Counts each change of the port domain's dropped-cell toggle. The
       port reset reaches the core through a synchronizer one stage shorter
       than the toggle's, so the clear of the toggle at a port reset is
       never counted. Counting starts four cycles after a core reset
   * - ``MONITOR``
     - A write with bit 0 set starts a conversion and clears
       ``MONITOR_VALID``

Process and temperature monitor
-------------------------------

``monitor_ctrl`` passes a start to ``pvt_monitor`` one cycle after the
write. It then waits for the monitor's valid to be low before it takes the
next rising valid, so that the codes of an earlier conversion are never
taken as new, and holds the codes until the next start.

The behavioural model raises its valid 64 core cycles after it sees the
start and clears it at the next start. The model's codes are fixed.

.. list-table::
   :header-rows: 1

   * - Output
     - Model value
     - As read in ``MONITOR``
   * - ``temp_code``
     - 412
     - bits 9..0 = 0x19C
   * - ``proc_code``
     - 255
     - bits 25..16 = 0x0FF

A conversion of the model therefore reads as 0x80FF_019C.

Pad ring
--------

The ring has 80 pads: 60 signal pads, 12 core supply pads and 8 I/O supply
pads. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and
``rx_clav`` uses ``sg13g2_IOPadTriOut16mA`` with ``c2p_en`` driven by the
receive port. A signal pad is named ``u_pad_<signal>``, with a bus bit as a
suffix (``u_pad_rx_data_0``). A supply pad is named for its supply, side and
number on that side (``u_pad_vdd_w0``, ``u_pad_iovss_e0``). The supply pads
carry the ``keep`` attribute, and their supply pins, like those of every
pad, are left open in the RTL and connected by the flow.

The pad order on each side is given in the floorplan chapter (Pad ring).
The receive bus runs from the southwest corner up the west side and on
along the north side, and the transmit bus from the middle of the north side
round the northeast corner and down the east side. ``core_clk`` sits near
the middle of the south side, so its tree can start near the centre of the
core.

Scan multiplexers
-----------------

The six scan chains enter on ``rx_data[5:0]`` and leave on ``tx_data[5:0]``.
The chains themselves are stitched by the flow, so the RTL ties ``scan_out``
to zero and leaves ``scan_in`` unread.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pad
     - ``scan_mode`` 0
     - ``scan_mode`` 1
   * - ``tx_data[5:0]`` (``c2p``)
     - ``tx_data[5:0]`` of the core
     - ``scan_out[5:0]``
   * - ``spi_miso`` (``c2p``)
     - ``spi_miso`` of the core
     - 0
   * - ``rx_data[5:0]`` (``p2c``)
     - receive data and ``scan_in[5:0]``
     - receive data and ``scan_in[5:0]``

In ``scan_mode`` the reset synchronizers pass their inputs straight through,
and the frame reset of the SPI slave does not follow ``spi_cs_n``, so that
every asynchronous reset is held by a pin during shift.
