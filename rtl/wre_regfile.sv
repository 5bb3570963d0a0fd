// Register file

module wre_regfile
  import wre_pkg::*;
#(
  // The module's own LANES hides the package default on purpose
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = wre_pkg::LANES,
  /* verilator lint_on VARHIDDEN */
  parameter logic [2:0][RF_ENTRIES-1:0] WRITE_MASK = '1
) (
  input  logic                               clk,
  input  logic                               scan_en,
  // A port with no entry in WRITE_MASK is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                         write_valid,
  input  logic [2:0][4:0]                    write_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][VALUE_BITS-1:0]         write_data,
  input  logic [LANES-1:0][TERMS-1:0]        read_term,
  input  logic                               read_bank,
  output logic [LANES-1:0][VALUE_BITS-1:0]   read_data,
  input  logic [3:0]                         export_select,
  output logic [2*VALUE_BITS-1:0]            export_data,
  output logic [2*VALUE_BITS-1:0]            output_values
);

  // Entry of term j in a bank: states, then s0, s1, v0, v1
  function automatic int operand_entry(int bank, int j);
    if (j < STATES) begin
      return (bank == 0 ? RF_STATE0 : RF_STATE1) + j;
    end
    return (bank == 0 ? RF_INPUT0 : RF_INPUT1) + j - STATES;
  endfunction

  function automatic int first_writer(logic [2:0] writers);
    for (int p = 2; p >= 0; p--) begin
      if (writers[p]) begin
        first_writer = p;
      end
    end
  endfunction

  logic [VALUE_BITS-1:0] entry_value [RF_ENTRIES];
  logic [VALUE_BITS-1:0] entry_next [RF_ENTRIES];

  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    localparam int FIRST = first_writer({WRITE_MASK[2][e], WRITE_MASK[1][e], WRITE_MASK[0][e]});

    logic [2:0]            port_hit;
    logic                  write_entry;
    logic [VALUE_BITS-1:0] write_value;
    logic                  entry_clk;
    logic [VALUE_BITS-1:0] value;

    for (genvar p = 0; p < 3; p++) begin : g_port
      if (WRITE_MASK[p][e]) begin : g_decode
        assign port_hit[p] = write_valid[p] && write_address[p] == 5'(e);
      end else begin : g_none
        assign port_hit[p] = 1'b0;
      end
    end

    assign write_entry = |port_hit;

    // The highest port wins; the lowest needs no select because the gate qualifies it
    always_comb begin
      write_value = write_data[FIRST];
      for (int p = FIRST + 1; p < 3; p++) begin
        if (port_hit[p]) begin
          write_value = write_data[p];
        end
      end
    end

    wre_clock_gate u_gate (
      .clk(clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value;
    end

    assign entry_value[e] = value;
    assign entry_next[e] = write_entry ? write_value : value;
  end

  // Lane ports read through the write bypass
  for (genvar l = 0; l < LANES; l++) begin : g_read
    always_comb begin
      read_data[l] = '0;
      for (int j = 0; j < TERMS; j++) begin
        if (read_term[l][j]) begin
          read_data[l] = read_data[l] | (read_bank ? entry_next[operand_entry(1, j)] : entry_next[operand_entry(0, j)]);
        end
      end
    end
  end

  // Export port reads a pair: state words of bank 0, then the held values
  always_comb begin
    export_data = '0;
    for (int i = 0; i < STATES / 2; i++) begin
      if (export_select[i]) begin
        export_data = export_data | {entry_next[RF_STATE0+2*i+1], entry_next[RF_STATE0+2*i]};
      end
    end
    if (export_select[3]) begin
      export_data = export_data | {entry_next[RF_HELD+1], entry_next[RF_HELD]};
    end
  end

  assign output_values = {entry_value[RF_OUTPUT+1], entry_value[RF_OUTPUT]};

endmodule
