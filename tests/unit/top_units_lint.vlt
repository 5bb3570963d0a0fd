`verilator_config

// A unit uses only some of the shared constants.
lint_off -rule UNUSEDPARAM -file "*/rtl/wre_pkg.sv"
