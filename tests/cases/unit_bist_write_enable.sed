# Invert the BIST write enable of the 512x32 macros
/^module sram_512x32/,/^endmodule/ {
  s/\.A_BIST_WEN (bist_req & bist_write)/.A_BIST_WEN (~(bist_req \& bist_write))/
}
