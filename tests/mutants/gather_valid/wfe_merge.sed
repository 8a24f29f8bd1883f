s/^      gather_valid  <= 1'b0;$/      gather_valid  <= 1'b1;/
