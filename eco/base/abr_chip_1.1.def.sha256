dde6da73b90a4552352e71ddec1d33f2112f671b92be20b9e1d77f63898fb706  abr_chip_1.1.def
