// Tile link registers on the top side

module wre_tile_link
#(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Command bus from the sequencer
  input  logic        cmd_run,
  input  logic        cmd_step,
  input  logic [4:0]  cmd_step_index,
  input  logic        cmd_bank,
  input  logic        cmd_commit,
  input  logic        cmd_iter_start,
  input  logic        cmd_read_all,
  input  logic        cmd_read_one,
  input  logic [3:0]  cmd_read_tile,
  input  logic [1:0]  cmd_read_kind,
  input  logic [5:0]  cmd_read_entry,
  input  logic        load_valid,
  input  logic [3:0]  load_tile,
  input  logic [2:0]  load_kind,
  input  logic [6:0]  load_index,
  input  logic [63:0] load_data,
  input  logic        input_bank,

  // Drain reads from the egress
  input  logic        drain_read,
  input  logic [3:0]  drain_tile,
  input  logic [5:0]  drain_entry,

  // Source samples and interface inputs
  input  logic        sample_valid,
  input  logic [1:0]  sample_group,
  input  logic [63:0] sample_word,
  input  logic        iface_valid,
  input  logic [63:0] iface_word,

  // Tile pins
  output logic        ld_valid,
  output logic [2:0]  ld_kind,
  output logic [6:0]  ld_index,
  output logic [63:0] ld_data,
  output logic        seq_step,
  output logic [4:0]  seq_step_index,
  output logic        seq_bank,
  output logic        seq_read,
  output logic [1:0]  seq_read_kind,
  output logic [5:0]  seq_read_entry,
  output logic        seq_commit,
  output logic        seq_iter_start,
  output logic        seq_run,
  input  logic        ex_valid,
  input  logic [2:0]  ex_kind,
  input  logic [63:0] ex_data,
  input  logic        tile_sat,

  // Captured export
  output logic [63:0] ex_word,
  output logic        answer_drain,
  output logic        answer_save,
  output logic [63:0] answer_word,
  output logic        sat
);

  import wre_pkg::LD_SAMPLE;
  import wre_pkg::LD_IFACE;
  import wre_pkg::RD_DRAIN;
  import wre_pkg::EX_DRAIN;
  import wre_pkg::EX_STATE;
  import wre_pkg::EX_HELD;

  localparam logic [3:0] TILE_ID = 4'(TILE);
  localparam logic [1:0] GROUP = 2'(TILE / 3);

  logic load_hit;
  logic sample_hit;
  logic own_read;
  logic drain_hit;
  logic ex_valid_q;
  logic [2:0] ex_kind_q;

  assign load_hit = load_valid && (load_tile == TILE_ID);
  assign sample_hit = sample_valid && (sample_group == GROUP);
  assign own_read = cmd_read_all || (cmd_read_one && cmd_read_tile == TILE_ID);
  assign drain_hit = drain_read && (drain_tile == TILE_ID);

  // Select the load word. The schedule keeps the three sources apart in time.
  logic [26:0] ex_low;
  logic [26:0] ex_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_kind <= '0;
      ld_index <= '0;
    end else begin
      ld_valid <= load_hit || sample_hit || iface_valid;
      if (load_hit) begin
        ld_kind <= load_kind;
        ld_index <= load_index;
      end else if (sample_hit) begin
        ld_kind <= LD_SAMPLE;
        ld_index <= {6'b0, input_bank};
      end else if (iface_valid) begin
        ld_kind <= LD_IFACE;
        ld_index <= {6'b0, input_bank};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_hit) begin
      ld_data <= load_data;
    end else if (sample_hit) begin
      ld_data <= sample_word;
    end else if (iface_valid) begin
      ld_data <= iface_word;
    end
  end

  // Register the sequence and read commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_step <= 1'b0;
      seq_step_index <= '0;
      seq_bank <= 1'b0;
      seq_read <= 1'b0;
      seq_read_kind <= '0;
      seq_read_entry <= '0;
      seq_commit <= 1'b0;
      seq_iter_start <= 1'b0;
      seq_run <= 1'b0;
    end else begin
      seq_step <= cmd_step;
      seq_step_index <= cmd_step_index;
      seq_bank <= cmd_bank;
      seq_read <= own_read || drain_hit;
      if (own_read) begin
        seq_read_kind <= cmd_read_kind;
        seq_read_entry <= cmd_read_entry;
      end else if (drain_hit) begin
        seq_read_kind <= RD_DRAIN;
        seq_read_entry <= drain_entry;
      end
      seq_commit <= cmd_commit;
      seq_iter_start <= cmd_iter_start;
      seq_run <= cmd_run;
    end
  end

  // Capture the export word and saturation flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid_q <= 1'b0;
      ex_kind_q <= '0;
      sat <= 1'b0;
    end else begin
      ex_valid_q <= ex_valid;
      ex_kind_q <= ex_kind;
      sat <= tile_sat;
    end
  end

  // Register only the two value fields, because the tile drives the other bits low
  always_ff @(posedge clk) begin
    ex_low <= ex_data[26:0];
    ex_high <= ex_data[58:32];
  end

  assign ex_word = {5'd0, ex_high, 5'd0, ex_low};

  // Mask drain and save answers for the merge
  assign answer_drain = ex_valid_q && (ex_kind_q == EX_DRAIN);
  assign answer_save = ex_valid_q && (ex_kind_q == EX_STATE || ex_kind_q == EX_HELD);
  assign answer_word = (answer_drain || answer_save) ? ex_word : 64'd0;

endmodule
