// ============================================================================
// amq_word_rx.sv  Word interface input and message assembly
// ============================================================================

module amq_word_rx
  import amq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           port_rst_n,
  input  logic                           init_done,

  input  logic                           word_valid,
  output logic                           word_ready,
  input  logic [WORD_BITS-1:0]           word_data,
  input  logic                           word_first,
  input  logic                           word_last,
  input  logic [DESC_BITS-1:0]           word_desc,

  output logic                           message_valid,
  output logic [DESC_BITS-1:0]           message_desc,
  output logic [MAX_WORDS*WORD_BITS-1:0] message_data,
  input  logic                           message_grant,

  input  logic                           verdict_valid,
  input  logic                           verdict_release
);

  localparam int BUFFERS = 2;

  // ==========================================================================
  // State
  // ==========================================================================

  logic                                          input_valid;
  logic [WORD_BITS-1:0]                          input_data;
  logic                                          input_first;
  logic                                          input_last;
  logic [DESC_BITS-1:0]                          input_desc;

  logic [BUFFERS-1:0][MAX_WORDS*WORD_BITS-1:0]   buffer_data;
  logic [BUFFERS-1:0][DESC_BITS-1:0]             buffer_desc;
  logic [BUFFERS-1:0]                            buffer_full;
  logic                                          fill_select;
  logic                                          head_select;
  logic                                          filling;
  logic [1:0]                                    word_index;
  logic                                          outstanding;

  logic                                          accept;
  logic                                          store;
  logic                                          write_word;
  logic [1:0]                                    write_index;
  logic                                          complete;
  logic                                          release_head;

  logic                                          input_clock;
  logic [BUFFERS-1:0][MAX_WORDS-1:0]             word_clock;

  logic                                          input_valid_next;
  logic                                          input_first_next;
  logic [BUFFERS-1:0]                            buffer_full_next;
  logic                                          fill_select_next;

  // ==========================================================================
  // Input register
  // ==========================================================================

  assign accept = word_valid && word_ready;

  // A first word waits here while its buffer still holds an older message
  assign store       = input_valid && (!input_first || !buffer_full[fill_select]);
  assign write_word  = store && (input_first || filling);
  assign write_index = input_first ? 2'd0 : word_index;
  assign complete    = write_word && input_last;

  assign input_valid_next = port_rst_n && (accept || (input_valid && !store));
  assign input_first_next = accept ? word_first : input_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_first <= 1'b0;
      input_last  <= 1'b0;
    end else if (accept) begin
      input_first <= word_first;
      input_last  <= word_last;
    end
  end

  amq_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= word_data;
    input_desc <= word_desc;
  end

  // ==========================================================================
  // Assembly buffers
  // ==========================================================================

  // One gated clock per buffer word, the descriptor rides with word 0
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic [DESC_BITS-1:0] desc;

    for (genvar word = 0; word < MAX_WORDS; word++) begin : g_word
      logic [WORD_BITS-1:0] data;

      amq_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (write_word && fill_select == 1'(buffer) && write_index == 2'(word)),
        .scan_en   (scan_en),
        .gated_clk (word_clock[buffer][word])
      );

      always_ff @(posedge word_clock[buffer][word]) begin
        data <= input_data;
      end

      assign buffer_data[buffer][word*WORD_BITS +: WORD_BITS] = data;
    end

    always_ff @(posedge word_clock[buffer][0]) begin
      desc <= input_desc;
    end

    assign buffer_desc[buffer] = desc;
  end

  // Partial message dropped on port reset or on a new first word
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      filling    <= 1'b0;
      word_index <= 2'd0;
    end else if (write_word) begin
      filling    <= !input_last;
      word_index <= write_index + 2'd1;
    end
  end

  // ==========================================================================
  // Buffer order and verdict
  // ==========================================================================

  assign release_head     = verdict_valid && verdict_release;
  assign fill_select_next = complete ? !fill_select : fill_select;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_full_next[buffer] = buffer_full[buffer];
      if (complete && fill_select == buffer[0]) begin
        buffer_full_next[buffer] = 1'b1;
      end
      if (release_head && head_select == buffer[0]) begin
        buffer_full_next[buffer] = 1'b0;
      end
    end
  end

  // Complete messages survive a port reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      fill_select <= 1'b0;
      head_select <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      fill_select <= fill_select_next;
      if (release_head) begin
        head_select <= !head_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (message_grant) begin
      outstanding <= 1'b1;
    end else if (verdict_valid) begin
      outstanding <= 1'b0;
    end
  end

  assign message_valid = buffer_full[head_select] && !outstanding;
  assign message_desc  = buffer_desc[head_select];
  assign message_data  = buffer_data[head_select];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready for the next cycle only if the word then in the input register
  // is certain to leave it, because the ready output comes from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= init_done && port_rst_n
                 && (!input_valid_next || !input_first_next || !buffer_full_next[fill_select_next]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) accept |-> !input_valid || store || !port_rst_n);
  assert property (@(posedge clk) disable iff (!rst_n) message_grant |-> message_valid);
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> outstanding);
  assert property (@(posedge clk) disable iff (!rst_n) write_word && !input_first |-> word_index != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    complete && input_first |-> input_desc[DESC_WCOUNT_LSB +: 3] == 3'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
    complete && !input_first |-> buffer_desc[fill_select][DESC_WCOUNT_LSB +: 3] == {1'b0, word_index} + 3'd1);

endmodule
