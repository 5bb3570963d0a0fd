// Result stream egress and drain

module wre_res_egress #(
  parameter int ANSWER_LATENCY = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        commit_valid,
  input  logic        commit_bank,
  input  logic [63:0] commit_header,
  output logic [1:0]  bank_pending,
  output logic [1:0][5:0] bank_next_step,
  output logic        busy,
  input  logic        drain_slot_free,
  output logic        drain_read,
  output logic [3:0]  drain_tile,
  output logic [5:0]  drain_entry,
  input  logic        drain_answer_valid,
  input  logic [63:0] drain_answer_data
);

  import wre_pkg::TILES;
  import wre_pkg::STEPS;
  import wre_pkg::VALUE_BITS;

  // Three entries beyond the answer latency keep the drain at one word a cycle.
  localparam int FIFO_DEPTH = ANSWER_LATENCY + 3;
  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [63:0] VALUE_MASK = {5'b0, {VALUE_BITS{1'b1}}, 5'b0, {VALUE_BITS{1'b1}}};
  localparam logic [4:0] LAST_STEP = 5'(STEPS - 1);
  localparam logic [3:0] LAST_TILE = 4'(TILES - 1);

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_WAIT
  } issue_state_t;

  logic [1:0]  pending;
  logic [1:0]  pending_next;
  logic        head_bank;
  logic        head_bank_next;
  logic [63:0] header [2];

  issue_state_t issue_state;
  issue_state_t issue_state_next;
  logic         issue_ok;
  logic [4:0]   issue_step;
  logic [3:0]   issue_tile;

  logic [4:0]            answer_step;
  logic [3:0]            answer_tile;
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] in_flight_next;

  logic [63:0]           fifo_word [FIFO_DEPTH];
  logic [INDEX_BITS-1:0] fifo_write_index;
  logic [INDEX_BITS-1:0] fifo_read_index;
  logic [63:0]           fifo_head;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [COUNT_BITS-1:0] fifo_count_next;
  logic                  fifo_push;
  logic [63:0]           fifo_push_word;

  logic        header_push;
  logic        answer_accept;
  logic        last_issue;
  logic        last_answer;
  logic        output_load;
  logic        res_valid_q;
  logic [63:0] res_data_q;

  // Classify the events of the cycle. A header is pushed only in ISSUE_IDLE, when no answer is
  // outstanding, and never meets an answer at the FIFO input.
  assign header_push = issue_state == ISSUE_IDLE && pending[head_bank] && fifo_count != COUNT_BITS'(FIFO_DEPTH);
  assign drain_read = issue_ok & drain_slot_free;
  assign last_issue = drain_read && issue_step == LAST_STEP && issue_tile == LAST_TILE;

  // Drop an answer when no read is outstanding, such as one issued before a reset.
  assign answer_accept = drain_answer_valid && in_flight != '0;
  assign last_answer = answer_accept && answer_step == LAST_STEP && answer_tile == LAST_TILE;

  assign output_load = fifo_count != '0 && (!res_valid_q || res_ready);

  // Queue committed windows, one per bank
  always_comb begin
    pending_next = pending;
    if (last_answer)
      pending_next[head_bank] = 1'b0;
    if (commit_valid)
      pending_next[commit_bank] = 1'b1;
  end

  always_comb begin
    head_bank_next = head_bank;
    if (!pending_next[head_bank] && pending_next[!head_bank])
      head_bank_next = !head_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      head_bank <= 1'b0;
    end else begin
      pending <= pending_next;
      head_bank <= head_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid && !commit_bank)
      header[0] <= commit_header;
    if (commit_valid && commit_bank)
      header[1] <= commit_header;
  end

  // Issue the header and the drain reads of the oldest window
  always_comb begin
    issue_state_next = issue_state;
    case (issue_state)
      ISSUE_IDLE:
        if (header_push)
          issue_state_next = ISSUE_READ;
      ISSUE_READ:
        if (last_issue)
          issue_state_next = ISSUE_WAIT;
      ISSUE_WAIT:
        if (last_answer)
          issue_state_next = ISSUE_IDLE;
      default:
        issue_state_next = ISSUE_IDLE;
    endcase
  end

  assign in_flight_next = in_flight + COUNT_BITS'(drain_read) - COUNT_BITS'(answer_accept);

  // Issue only while the FIFO has room for every answer still to come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      issue_ok <= 1'b0;
      in_flight <= '0;
    end else begin
      issue_state <= issue_state_next;
      issue_ok <= issue_state_next == ISSUE_READ && fifo_count_next + in_flight_next < COUNT_BITS'(FIFO_DEPTH);
      in_flight <= in_flight_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_step <= '0;
      issue_tile <= '0;
    end else if (drain_read) begin
      issue_step <= (issue_tile == LAST_TILE) ? issue_step + 1'b1 : issue_step;
      issue_tile <= (issue_tile == LAST_TILE) ? 4'd0 : issue_tile + 1'b1;
    end
  end

  assign drain_tile = issue_tile;
  assign drain_entry = {head_bank, issue_step};

  // Follow the answers in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_step <= '0;
      answer_tile <= '0;
    end else if (answer_accept) begin
      answer_step <= (answer_tile == LAST_TILE) ? answer_step + 1'b1 : answer_step;
      answer_tile <= (answer_tile == LAST_TILE) ? 4'd0 : answer_tile + 1'b1;
    end
  end

  // Report which entries the sequencer may overwrite. A step counts as read when its last answer
  // is back, not when the read is issued.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      if (!pending[b])
        bank_next_step[b] = 6'(STEPS);
      else if (head_bank == 1'(b))
        bank_next_step[b] = {1'b0, answer_step};
      else
        bank_next_step[b] = '0;
    end
  end

  assign bank_pending = pending;

  // Output FIFO
  assign fifo_push = header_push | answer_accept;
  assign fifo_push_word = header_push ? header[head_bank] : drain_answer_data & VALUE_MASK;
  assign fifo_count_next = fifo_count + COUNT_BITS'(fifo_push) - COUNT_BITS'(output_load);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (fifo_push && fifo_write_index == INDEX_BITS'(i))
        fifo_word[i] <= fifo_push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_index <= '0;
      fifo_read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_write_index <= (fifo_write_index == INDEX_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_write_index + 1'b1;
      if (output_load)
        fifo_read_index <= (fifo_read_index == INDEX_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_read_index + 1'b1;
      fifo_count <= fifo_count_next;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid_q <= 1'b0;
    else if (output_load)
      res_valid_q <= 1'b1;
    else if (res_ready)
      res_valid_q <= 1'b0;
  end

  // Select the head entry by compare, so that read indexes past the last entry give 0, not x
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_read_index == INDEX_BITS'(i))
        fifo_head = fifo_word[i];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load)
      res_data_q <= fifo_head;
  end

  assign res_valid = res_valid_q & rst_async_n;
  assign res_data = res_data_q;

  assign busy = pending != '0 || fifo_count != '0 || res_valid_q;

endmodule
