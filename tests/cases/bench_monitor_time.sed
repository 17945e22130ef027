# Start a monitor conversion from 47 rather than 63, so it ends 16 cycles early
/^module pvt_monitor/,/^endmodule/ {
  s/remaining <= 6'd63;/remaining <= 6'd47;/
}
