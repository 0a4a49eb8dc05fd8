[tasks]
bmc
prove
reach
moment

[options]
bmc: mode bmc
bmc: depth 12
prove: mode prove
prove: depth 6
reach: mode cover
reach: depth 10
moment: mode cover
moment: depth 10
timeout 90

[engines]
bmc: smtbmc --keep-going yices
~bmc: smtbmc yices

[script]
bmc: read_slang rwv_pkg.sv rwv_report_arbiter.sv rwv_report_bound.sv --top rwv_report_bound
prove: read_slang -D INVARIANTS rwv_pkg.sv rwv_report_arbiter.sv rwv_report_bound.sv --top rwv_report_bound
reach: read_slang rwv_pkg.sv rwv_report_arbiter.sv rwv_report_bound.sv --top rwv_report_bound
moment: read_slang -G PER_MOMENT=1 rwv_pkg.sv rwv_report_arbiter.sv rwv_report_bound.sv --top rwv_report_bound
prep -top rwv_report_bound

[files]
../../../rtl/rwv_pkg.sv
../../../rtl/rwv_report_arbiter.sv
rwv_report_bound.sv
