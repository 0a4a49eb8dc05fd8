# SPEF cut off inside the first net's capacitances, as after a copy that ran
# out of disk space
/^\*CAP/{
n
q
}
