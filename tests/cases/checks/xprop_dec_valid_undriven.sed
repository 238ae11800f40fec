# Leaves the data input of the dec_valid output register unconnected
/u_decision_port\.dec_valid\$/,/);/s/\.D([^)]*)/.D()/
