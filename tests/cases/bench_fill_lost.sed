# Grant the fill beside a queue-count message in the same bank, which loses the fill's parameter write
/^module state_access/,/^endmodule/ {
  s/&& !(qc_grant && qc_bank == fill_bank);/\&\& !(qc_grant \&\& 1'b0);/
}
