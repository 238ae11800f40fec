# Ties the spi_miso output pad's input low, so the first register read answers zero
/u_pad_spi_miso\.u_cell /,/);/s/\.c2p([^)]*)/.c2p(1'b0)/
