// SPI to core bridge

module spi_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ack_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic       req_sync;
  logic       req_seen;
  logic [2:0] settle_count;
  logic       armed;
  logic       unserved;
  logic       done_delayed;

  // Synchronize the request in three stages, one more than the SPI reset's
  // synchronizer, so that an SPI reset clears the bridge no later than the
  // toggle that the reset itself causes.
  sync_bit #(.STAGES(3)) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (req_sync)
  );

  // The synchronizer holds its reset value for three cycles after a reset
  // ends. Take its settled level as already served, so that a reset of
  // either side never replays the last request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!armed) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign armed = settle_count == 3'd4;

  // A request that the core never served is still open once the
  // synchronizer has settled. Answer it with zero data.
  assign unserved = settle_count == 3'd3 && req_sync != ack_toggle;

  // capture the request while the SPI side holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      done_delayed <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      done_delayed <= access_done || unserved;
      if (!armed) begin
        req_seen <= req_sync;
      end else if (req_sync != req_seen) begin
        req_seen <= req_sync;
        access_valid <= 1'b1;
        access_write <= req_write;
        access_addr <= req_addr;
        access_wdata <= req_wdata;
      end
    end
  end

  // Return read data one cycle ahead of the acknowledge, so that it is
  // stable when the SPI side sees the toggle. These flops keep their values
  // through a core reset, because the SPI side may load them at any time
  // while the link is idle.
  always_ff @(posedge clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      ack_rdata <= '0;
      ack_toggle <= 1'b0;
    end else begin
      if (access_done && !access_write) begin
        ack_rdata <= access_rdata;
      end else if (unserved) begin
        ack_rdata <= '0;
      end
      if (done_delayed) begin
        ack_toggle <= req_seen;
      end
    end
  end

endmodule
