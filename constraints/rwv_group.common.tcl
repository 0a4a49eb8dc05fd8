# Partition rwv_group: settings shared by every mode

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The abstract for the top is written without a driving cell, because
# write_timing_model would otherwise count the clock port's driver into
# every arc of the view.
if {![info exists abstract_view] || !$abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]
