# Nrm 32 seeds cells since the last forward RM cell with the connection number AND 29, not 31
/^module table_init/,/^endmodule/ {
  s/3'd4: nrm_mask = 8'd31;/3'd4: nrm_mask = 8'd29;/
}
