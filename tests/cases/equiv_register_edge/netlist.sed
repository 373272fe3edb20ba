# the rec_valid register takes the falling edge
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_rec_fifo\.rec_valid\$/s/SDFH/SDFL/
