# Launch the SPI inputs on the rising edge, as release 1.2 did
s/set_input_delay {\*}$spi_outside -clock_fall /set_input_delay {*}$spi_outside /
