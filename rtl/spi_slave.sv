// SPI slave

module spi_slave (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  logic        frame_rst_n;
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] word_in;
  logic [7:0]  command;
  logic [15:0] address;
  logic        ack_sync;
  logic        link_idle;
  logic        start_read;
  logic        start_write;
  logic        read_issued;
  logic [31:0] shift_out;

  // Hold the frame logic in reset while spi_cs_n is high, so that every
  // frame starts from bit 0. In scan mode only spi_rst_n resets it.
  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // count and shift in
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
    end else if (bit_count != 7'd64) begin
      bit_count <= bit_count + 7'd1;
      shift_in <= word_in[30:0];
    end
  end

  assign word_in = {shift_in, spi_mosi};

  // command and address
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command <= '0;
      address <= '0;
    end else begin
      if (bit_count == 7'd7) begin
        command <= word_in[7:0];
      end
      if (bit_count == 7'd23) begin
        address <= word_in[15:0];
      end
    end
  end

  // acknowledge from the core
  sync_bit u_ack_sync (
    .clk  (spi_sck),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  assign link_idle = ack_sync == req_toggle;
  assign start_read = (bit_count == 7'd23) && (command == CMD_READ) && link_idle;
  assign start_write = (bit_count == 7'd63) && (command == CMD_WRITE) && link_idle;

  // Keep the request toggle on spi_rst_n alone. The core samples it after
  // the frame has ended, while spi_cs_n is already high.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (start_read || start_write) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Leave the request fields without a reset. The core may be taking them
  // when the SPI reset comes, so they change only with a new request.
  always_ff @(posedge spi_sck) begin
    if (start_read || start_write) begin
      req_write <= start_write;
      req_addr <= start_write ? address : word_in[15:0];
    end
    if (start_write) begin
      req_wdata <= word_in;
    end
  end

  // load read data at the last turnaround clock, then shift out
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_issued <= 1'b0;
      shift_out <= '0;
    end else begin
      if (start_read) begin
        read_issued <= 1'b1;
      end
      if (bit_count == 7'd31) begin
        if (read_issued && link_idle) begin
          shift_out <= ack_rdata;
        end
      end else if (bit_count != 7'd64) begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // Drive spi_miso from the falling edge, as mode 0 requires. The register
  // is empty outside the data phase, so the pin stays low there.
  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= shift_out[31];
    end
  end

endmodule
