# Flops are replaced ahead of the power grid, because scan_replace crashes on IHP once the grid
# is built.
set_dft_config -max_chains 2
scan_replace
