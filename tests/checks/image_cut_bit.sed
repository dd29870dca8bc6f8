s/(img_out_data\[5\])/(img_out_data_cut)/
