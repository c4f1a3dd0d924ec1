# expect: pin apb_clk is missing
/^  PIN apb_clk$/,/^  END apb_clk$/d
