// Memory BIST, March C-

module mem_bist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,
  output logic                 bist_active,
  output logic                 bist_done,
  output logic [9:0]           bist_fail,

  output logic                 bist_en,
  output logic                 bist_req,
  output logic                 bist_write,
  output logic [8:0]           bist_addr,
  output logic [63:0]          bist_wdata,
  output logic [63:0]          bist_wmask,

  input  logic [3:0][63:0]     rate_rdata,
  input  logic [3:0][63:0]     param_rdata,
  input  logic [31:0]          head_rdata,
  input  logic [31:0]          tail_rdata
);

  // sample the mode pin while core reset is asserted
  logic mode_sync;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_mode_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (bist_mode),
    .q    (mode_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= mode_sync;
    end
  end

  // sequence: enable, six march elements, disable
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENABLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_DISABLE,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] addr;
  logic       background;
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;

  // operations of the current element: read value, write value, direction
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
        write_value = 1'b0;
      end
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: descending = 1'b1;
      3'd4: begin
        descending = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd5: has_write = 1'b0;
      default: ;
    endcase
  end

  logic doing_read;
  logic last_op;
  logic last_addr;

  assign doing_read = has_read && !second_op;
  assign last_op = !has_read || !has_write || second_op;
  assign last_addr = descending ? addr == 9'd0 : addr == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      bist_en <= 1'b0;
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      background <= 1'b0;
      bist_done <= 1'b0;
      check_pipe <= '0;
      expect_pipe <= '0;
    end else begin
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      check_pipe <= {check_pipe[1:0], 1'b0};
      expect_pipe <= {expect_pipe[1:0], 1'b0};
      case (state)
        STATE_IDLE: begin
          if (bist_active) begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd2) begin
              bist_en <= 1'b1;
              wait_count <= '0;
              state <= STATE_ENABLE;
            end
          end
        end

        // keep both enables low around the change of A_BIST_EN
        STATE_ENABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            wait_count <= '0;
            state <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          bist_req <= 1'b1;
          bist_write <= !doing_read;
          bist_addr <= addr;
          // A read drives the complement of the value that it expects onto the data inputs, so that a macro that
          // also writes on a read returns the complement and fails the compare.
          background <= doing_read ? !read_value : write_value;
          check_pipe[0] <= doing_read;
          expect_pipe[0] <= read_value;
          if (last_op) begin
            second_op <= 1'b0;
            if (last_addr) begin
              element <= element + 3'd1;
              addr <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
              if (element == 3'd5) begin
                state <= STATE_DRAIN;
              end
            end else begin
              addr <= descending ? addr - 9'd1 : addr + 9'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            bist_en <= 1'b0;
            wait_count <= '0;
            state <= STATE_DISABLE;
          end
        end

        STATE_DISABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            bist_done <= 1'b1;
            state <= STATE_DONE;
          end
        end

        default: ;
      endcase
    end
  end

  assign bist_wdata = {64{background}};
  assign bist_wmask = '1;

  // compare read data with the background two cycles after each read
  logic [9:0] mismatch;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mismatch[b] = rate_rdata[b] != {64{expect_pipe[2]}};
      mismatch[4 + b] = param_rdata[b] != {64{expect_pipe[2]}};
    end
    mismatch[8] = head_rdata != {32{expect_pipe[2]}};
    mismatch[9] = tail_rdata != {32{expect_pipe[2]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (check_pipe[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
