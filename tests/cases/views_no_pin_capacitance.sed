# The slow timing model with the own capacitance of rx_clav's pin set to 0, as a model that leaves out the tri-state pad's pin capacitance
/pin("rx_clav")/,/capacitance/ s/capacitance : [0-9.]*;/capacitance : 0.0000;/
