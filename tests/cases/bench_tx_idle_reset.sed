# Give tx_addr and tx_data wrong reset values in utopia_tx
/^module utopia_tx/,/^endmodule/ {
  /if (!rst_n) begin/,/end else begin/ {
    s/tx_addr <= NULL_ADDRESS;/tx_addr <= 5'd0;/
    s/tx_data <= 16'h0000;/tx_data <= 16'hFFFF;/
  }
}
