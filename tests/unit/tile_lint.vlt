`verilator_config

// The package also carries the top's constants, which the tile does not use
lint_off -rule UNUSEDPARAM -file "*/wre_pkg.sv"

// The bench passes pin fields as int and longint and counts edges with a
// blocking assignment in its monitor
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/tile_tb.sv"
lint_off -rule WIDTHEXPAND -file "*/tests/unit/tile_tb.sv"
lint_off -rule BLKSEQ -file "*/tests/unit/tile_tb.sv"
lint_off -rule PROCASSINIT -file "*/tests/unit/tile_tb.sv"
