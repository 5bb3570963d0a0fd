`verilator_config

// The package also carries constants that the top does not use
lint_off -rule UNUSEDPARAM -file "*/wre_pkg.sv"
