# Flow-only transition limit

# Liberty allows 2.5 ns, and run 2 left nets at 1.3 to 1.85 ns on its worst
# paths, where 12% more capacitance at sign-off cost 0.5 ns. Repair works to
# this limit instead. It is set in the flow's sessions only, never in the
# committed SDC, so sign-off still judges the Liberty limits.
set_max_transition 0.75 [current_design]
