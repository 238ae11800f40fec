# Holds one flop of the link B chain in reset, so that it breaks the chain in shift
/u_link_b_receiver\.pending\$/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b0)/
