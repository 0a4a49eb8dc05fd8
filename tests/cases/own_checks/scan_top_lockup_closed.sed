# Lockup latch of top chain 5 held closed, so that nothing passes from
# the partition into the top's segment.
/sg13g2_dllrq_1 scan_lockup_5 /,/;/s/\.GATE_N([^)]*)/.GATE_N(1'b1)/
