# Tie off the reset pin of the tx_enb_n flop in the synthesized netlist
/sg13g2_dfrbpq_1 \\tx_enb_n_pad\$_DFFE_PN1P_ /,/);/ {
  s/\.RESET_B(\\u_core\.port_rst_n_sync )/.RESET_B(1'b1)/
}
