// ============================================================================
// amq_port_fifo.sv  Port FIFO with committed-message Gray count
// ============================================================================

module amq_port_fifo
  import amq_pkg::*;
(
  input  logic                 scan_en,

  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 core_reset_raw_n,
  input  logic                 core_active,
  input  logic                 flush,
  input  logic                 beat_write,
  input  logic                 beat_accept,
  input  logic                 message_commit,
  input  logic                 message_rollback,
  input  logic [WORD_BITS-1:0] even_word,
  input  logic [WORD_BITS-1:0] odd_word,
  input  logic                 even_last,
  input  logic                 odd_last,
  input  logic [DESC_BITS-1:0] write_descriptor,
  input  logic                 two_words,
  output logic                 write_odd,
  output logic [5:0]           fifo_used,

  input  logic                 core_clk,
  input  logic                 core_flush_n,
  input  logic [5:0]           read_pointer,
  output logic [WORD_BITS-1:0] read_word,
  output logic [DESC_BITS-1:0] read_descriptor,
  output logic                 read_last,
  output logic [5:0]           committed_messages
);

  localparam int ENTRY_BITS = WORD_BITS + DESC_BITS + 1;

  logic [ENTRY_BITS-1:0] entry [FIFO_WORDS];
  logic [FIFO_WORDS-1:0] entry_select;
  logic [FIFO_WORDS-1:0] entry_clk;
  logic [ENTRY_BITS-1:0] bank_data [2];
  logic [ENTRY_BITS-1:0] read_entry;

  logic [5:0] write_pointer;
  logic [5:0] write_next;
  logic [5:0] commit_pointer;
  logic [5:0] commit_count;
  logic [5:0] publish_count;
  logic [5:0] publish_next;
  logic [5:0] publish_gray;
  logic [5:0] read_gray_port;
  logic [5:0] read_pointer_port;

  logic [5:0] read_gray;
  logic [5:0] publish_gray_core;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  // A beat with a credit owns the two words at the write pointer, so both are
  // written and the pointer moves by the words kept.
  assign write_odd    = write_pointer[0];
  assign entry_select = ({{(FIFO_WORDS-1){1'b0}}, 1'b1} << write_pointer[4:0])
                      | ({{(FIFO_WORDS-1){1'b0}}, 1'b1} << (write_pointer[4:0] + 5'd1));

  assign bank_data[0] = {even_last, write_descriptor, even_word};
  assign bank_data[1] = {odd_last, write_descriptor, odd_word};

  for (genvar index = 0; index < FIFO_WORDS; index++) begin : g_entry
    amq_clock_gate u_entry_gate (
      .clk       (port_clk),
      .enable    (beat_write && entry_select[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= bank_data[index % 2];
    end

    assign entry[index] = stored;
  end

  // ==========================================================================
  // Write side pointers
  // ==========================================================================

  assign write_next = write_pointer + (two_words ? 6'd2 : 6'd1);

  always_ff @(posedge port_clk) begin
    if (!port_rst_n || flush) begin
      write_pointer  <= 6'd0;
      commit_pointer <= 6'd0;
      commit_count   <= 6'd0;
    end else if (message_rollback) begin
      write_pointer <= commit_pointer;
    end else if (beat_accept) begin
      write_pointer <= write_next;
      if (message_commit) begin
        commit_pointer <= write_next;
        commit_count   <= commit_count + 6'd1;
      end
    end
  end

  // Messages committed during a core reset are published after it, one a cycle
  assign publish_next = publish_count + {5'd0, core_active && (publish_count != commit_count)};

  always_ff @(posedge port_clk) begin
    if (!port_rst_n || flush) begin
      publish_count <= 6'd0;
      publish_gray  <= 6'd0;
    end else begin
      publish_count <= publish_next;
      publish_gray  <= publish_next ^ (publish_next >> 1);
    end
  end

  amq_sync #(
    .WIDTH (6)
  ) u_read_sync (
    .clk      (port_clk),
    .rst_n    (port_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_port)
  );

  assign read_pointer_port = gray_to_binary(read_gray_port);
  assign fifo_used         = write_pointer - read_pointer_port;

  // ==========================================================================
  // Read side
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_flush_n) begin
      read_gray <= 6'd0;
    end else begin
      read_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  amq_sync #(
    .WIDTH (6)
  ) u_publish_sync (
    .clk      (core_clk),
    .rst_n    (core_flush_n),
    .data_in  (publish_gray),
    .data_out (publish_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_flush_n) begin
      committed_messages <= 6'd0;
    end else begin
      committed_messages <= gray_to_binary(publish_gray_core);
    end
  end

  assign read_entry = entry[read_pointer[4:0]];

  assign {read_last, read_descriptor, read_word} = read_entry;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  property gray_single_step(logic [5:0] value);
    $countones(value ^ $past(value)) <= 1;
  endproperty

  assert property (@(posedge core_clk) disable iff (!core_flush_n) gray_single_step(publish_gray_core))
    else $error("committed count moved by more than one Gray step");

  // The read pointer is sampled by the slower clock and may move several
  // steps between samples, so its single step is checked at the source.
  assert property (@(posedge core_clk) disable iff (!core_flush_n) gray_single_step(read_gray))
    else $error("read pointer moved by more than one Gray step");

  assert property (@(posedge port_clk) disable iff (!port_rst_n || !core_reset_raw_n) fifo_used <= 6'(FIFO_WORDS))
    else $error("port FIFO over-full");

endmodule
