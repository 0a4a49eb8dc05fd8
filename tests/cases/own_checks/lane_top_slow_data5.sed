# Input buffer of rd_data[5] swapped for a delay cell, so that the lane's
# data reach both capture flops late, outside the +/-0.4 ns window.
s/^\( *\)sg13g2_buf_[0-9]* \([^ ]*\) (\.A(rd_data\[5\]),/\1sg13g2_dlygate4sd3_1 \2 (.A(rd_data[5]),/
