# Bad input of check-stretch: the stretch gate's input A held at 0, so dec_clk is
# the delayed copy alone (the mutant that zero-delay runs cannot catch)
/sg13g2_or2_2/,/);/ s/\.A (inverted)/.A (1'b0)/
