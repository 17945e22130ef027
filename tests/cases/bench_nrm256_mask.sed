# Nrm 256 seeds cells since the last forward RM cell with the connection index AND 254, not 255
/^module table_init/,/^endmodule/ {
  s/3'd7: nrm_mask = 8'd255;/3'd7: nrm_mask = 8'd254;/
}
