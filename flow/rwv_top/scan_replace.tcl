# Scan flops for the top's own registers. scan_replace crashes on IHP once
# the grid is built, so it runs here, before the power grid stage.
scan_replace
