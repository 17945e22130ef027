# The slow timing model with rx_clav's own pin capacitance at 2.505 pF, ten times the tri-state pad's, so that its tables are read 2.25 pF off the board load
/pin("rx_clav")/,/capacitance/ s/capacitance : [0-9.]*;/capacitance : 2.5050;/
