# Nrm 64 seeds cells since the last forward RM cell with the connection number AND 62, not 63
/^module table_init/,/^endmodule/ {
  s/3'd5: nrm_mask = 8'd63;/3'd5: nrm_mask = 8'd62;/
}
