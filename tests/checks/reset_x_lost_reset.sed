s/^\( *\)res_valid <= 1'b0;$/\1res_valid <= 1'bx;/
