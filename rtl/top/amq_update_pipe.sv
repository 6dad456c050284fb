// ============================================================================
// amq_update_pipe.sv  Update pipeline I1 to I4 with ring state
// ============================================================================

module amq_update_pipe
  import amq_pkg::*;
#(
  parameter int NUM_RINGS       = 32,
  parameter int RING_WORDS_LOG2 = 6
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  output logic                                          init_done,

  // I0 grants
  input  logic                                          hmap_grant,
  input  logic                                          hmap_write,
  input  logic [7:0]                                    hmap_index,
  input  logic [31:0]                                   hmap_wdata,
  output logic                                          hmap_ack,
  output logic [31:0]                                   hmap_rdata,

  input  logic                                          seal_grant,
  input  logic [5:0]                                    seal_ring,

  input  logic [NUM_PORTS-1:0]                          message_grant,
  input  logic [1:0]                                    message_port,
  input  logic [NUM_PORTS-1:0][DESC_BITS-1:0]           message_desc,
  input  logic [NUM_PORTS-1:0][MAX_WORDS*WORD_BITS-1:0] message_data,

  // I3 verdict and flags
  output logic [NUM_PORTS-1:0]                          verdict_valid,
  output logic                                          verdict_release,

  input  logic [NUM_RINGS-1:0][PTR_BITS-1:0]            head,
  input  logic [NUM_RINGS-1:0][7:0]                     count_limit,
  input  logic [NUM_RINGS-1:0][11:0]                    byte_limit,
  input  logic [NUM_RINGS-1:0]                          slot_full,
  input  logic [NUM_RINGS-1:0]                          batch_due,
  input  logic [NUM_RINGS-1:0][1:0]                     due_reason,

  output logic                                          slot_set,
  output logic                                          due_set,
  output logic [1:0]                                    due_set_reason,
  output logic                                          due_clear,
  output logic [5:0]                                    flag_ring,

  // I4 results
  output logic                                          commit_valid,
  output logic [PTR_BITS-1:0]                           commit_addr,
  output logic [2:0]                                    commit_words,
  output logic [MAX_WORDS*WORD_BITS-1:0]                commit_data,

  output logic                                          close_valid,
  output logic [5:0]                                    update_ring,
  output logic [PTR_BITS-1:0]                           close_start,
  output logic [PTR_BITS-1:0]                           close_end,
  output logic [7:0]                                    close_words,
  output logic [7:0]                                    close_messages,
  output logic [11:0]                                   close_bytes,
  output logic [3:0]                                    close_sequence,
  output logic [1:0]                                    close_reason,

  output logic                                          open_set,
  output logic                                          seal_done,
  output logic                                          drop_handler_pulse,
  output logic                                          drop_length_pulse
);

  localparam int RING_WORDS = 1 << RING_WORDS_LOG2;
  localparam int ROWS       = 32;
  localparam int RING_INDEX = $clog2(NUM_RINGS);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [7:0]                    init_index;
  logic                          init_row_write;
  logic [4:0]                    init_row;

  logic [DESC_BITS-1:0]          grant_desc;
  logic                          message_granted;
  logic                          hmap_enable_next;

  logic                          i1_message;
  logic                          i1_seal;
  logic                          i1_hmap;
  logic [1:0]                    i1_port;
  logic [2:0]                    i1_words;
  logic [6:0]                    i1_bytes;
  logic [5:0]                    i1_ring;
  logic                          hmap_enable;
  logic                          hmap_write_enable;
  logic [7:0]                    hmap_address;
  logic [31:0]                   hmap_write_data;
  logic [31:0]                   hmap_entry;
  logic                          hmap_chip_enable;
  logic                          hmap_write_strobe;
  logic                          state_read_enable;

  logic                          i2_message;
  logic                          i2_seal;
  logic                          i2_hmap;
  logic                          i2_ring_read;
  logic [1:0]                    i2_port;
  logic [2:0]                    i2_words;
  logic [6:0]                    i2_bytes;
  logic [5:0]                    i2_ring;
  logic [5:0]                    entry_ring;
  logic                          ring_exists;
  logic [NUM_PORTS-1:0]          entry_ports;
  logic                          handler_ok;
  logic                          length_ok;
  logic [5:0]                    read_ring;
  logic [7:0]                    count_limit_read;
  logic [11:0]                   byte_limit_read;

  logic                          i3_message;
  logic                          i3_seal;
  logic                          i3_store;
  logic                          i3_drop_handler;
  logic                          i3_drop_length;
  logic [1:0]                    i3_port;
  logic [2:0]                    i3_words;
  logic [6:0]                    i3_bytes;
  logic [5:0]                    i3_ring;
  logic [RING_WORDS_LOG2+1:0]    i3_head_room;
  logic                          i3_count_enabled;
  logic [7:0]                    i3_count_threshold;
  logic                          i3_byte_enabled;
  logic [11:0]                   i3_byte_threshold;

  logic [RING_STATE_BITS-1:0]    state_read [2];
  logic                          state_write [2];
  logic [4:0]                    state_write_row;
  logic [RING_STATE_BITS-1:0]    state_write_data;
  logic                          ring_write;
  logic                          bypass_valid;
  logic [RING_WORDS_LOG2-1:0]    commit_offset;
  logic [RING_STATE_BITS-1:0]    bypass_row;
  logic                          bypass_hit;
  logic [RING_STATE_BITS-1:0]    row;
  logic [RING_WORDS_LOG2+1:0]    head_read;
  logic [RING_WORDS_LOG2+1:0]    room;
  logic [RING_INDEX-1:0]         i3_index;
  logic [RING_INDEX-1:0]         read_index;

  logic                          commit;
  logic                          close;
  logic [1:0]                    reason;
  logic                          batch_open;
  logic [RING_STATE_BITS-1:0]    row_new;
  logic [PTR_BITS-1:0]           tail;
  logic [PTR_BITS-1:0]           tail_new;
  logic [PTR_BITS-1:0]           batch_start;
  logic [7:0]                    batch_messages;
  logic [11:0]                   batch_bytes;
  logic [3:0]                    batch_sequence;
  logic                          commit_clock;

  // ==========================================================================
  // Initialization walk
  // ==========================================================================

  // Zeroes all handler map entries and both ring-state macros after core
  // reset, because no reset clears a macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= 8'd0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 8'd1;
      init_done  <= init_index == 8'(HANDLERS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_write <= 1'b0;
      init_row       <= 5'd0;
    end else begin
      init_row_write <= !init_done && init_index < 8'(ROWS);
      init_row       <= init_index[4:0];
    end
  end

  // ==========================================================================
  // I0 grant into I1
  // ==========================================================================

  assign grant_desc       = message_desc[message_port];
  assign message_granted  = |message_grant;
  assign hmap_enable_next = !init_done || hmap_grant || message_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_message        <= 1'b0;
      i1_seal           <= 1'b0;
      i1_hmap           <= 1'b0;
      hmap_enable       <= 1'b0;
      hmap_write_enable <= 1'b0;
    end else begin
      i1_message        <= message_granted;
      i1_seal           <= seal_grant;
      i1_hmap           <= hmap_grant;
      hmap_enable       <= hmap_enable_next;
      hmap_write_enable <= !init_done || (hmap_grant && hmap_write);
    end
  end

  // Macro address loads only with its enable, so it is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hmap_address <= 8'd0;
    end else if (hmap_enable_next) begin
      if (!init_done) begin
        hmap_address <= init_index;
      end else if (hmap_grant) begin
        hmap_address <= hmap_index;
      end else begin
        hmap_address <= grant_desc[DESC_HANDLER_LSB +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      hmap_write_data <= 32'd0;
    end else if (hmap_grant) begin
      hmap_write_data <= hmap_wdata;
    end
  end

  always_ff @(posedge clk) begin
    i1_port  <= message_port;
    i1_words <= grant_desc[DESC_WCOUNT_LSB +: 3];
    i1_bytes <= grant_desc[DESC_BYTES_LSB +: 7];
    i1_ring  <= seal_ring;
  end

  // ==========================================================================
  // I1 handler map read
  // ==========================================================================

  // Enables are held low by the reset itself too, because the flops behind
  // them are unknown until the first clock edge of the reset.
  assign hmap_chip_enable  = rst_n && hmap_enable;
  assign hmap_write_strobe = rst_n && hmap_write_enable;

  amq_hmap_ram u_hmap (
    .clk   (clk),
    .ce    (hmap_chip_enable),
    .we    (hmap_write_strobe),
    .addr  (hmap_address),
    .wdata (hmap_write_data),
    .rdata (hmap_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_message   <= 1'b0;
      i2_seal      <= 1'b0;
      i2_hmap      <= 1'b0;
      i2_ring_read <= 1'b0;
    end else begin
      i2_message   <= i1_message;
      i2_seal      <= i1_seal;
      i2_hmap      <= i1_hmap;
      i2_ring_read <= i1_message || i1_seal;
    end
  end

  always_ff @(posedge clk) begin
    i2_port  <= i1_port;
    i2_words <= i1_words;
    i2_bytes <= i1_bytes;
    i2_ring  <= i1_ring;
  end

  // ==========================================================================
  // I2 entry check and ring state read
  // ==========================================================================

  assign entry_ring  = hmap_entry[HMAP_RING_LSB +: 6];
  assign entry_ports = hmap_entry[HMAP_PORTS_LSB +: NUM_PORTS];
  assign handler_ok  = hmap_entry[HMAP_VALID_BIT] && entry_ports[i2_port] && ring_exists;
  assign length_ok   = i2_bytes <= hmap_entry[HMAP_LIMIT_LSB +: 7];
  assign read_ring   = i2_seal ? i2_ring : entry_ring;

  // A handler naming a ring beyond NUM_RINGS counts as invalid
  if (NUM_RINGS < 64) begin : g_ring_check
    assign ring_exists = entry_ring < 6'(NUM_RINGS);
  end else begin : g_ring_all
    assign ring_exists = 1'b1;
  end

  // Limits and head are looked up here to keep I3 short. A head one cycle
  // old can only refuse a message that would just have fitted, which then
  // comes back.
  assign read_index       = read_ring[RING_INDEX-1:0];
  assign count_limit_read = count_limit[read_index];
  assign byte_limit_read  = byte_limit[read_index];
  assign head_read        = head[read_index][RING_WORDS_LOG2+1:0];
  assign room             = (RING_WORDS_LOG2+2)'(RING_WORDS) - (RING_WORDS_LOG2+2)'(i2_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hmap_ack <= 1'b0;
    end else begin
      hmap_ack <= i2_hmap;
    end
  end

  always_ff @(posedge clk) begin
    if (i2_hmap) begin
      hmap_rdata <= hmap_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_message      <= 1'b0;
      i3_seal         <= 1'b0;
      i3_store        <= 1'b0;
      i3_drop_handler <= 1'b0;
      i3_drop_length  <= 1'b0;
      i3_ring         <= 6'd0;
    end else begin
      i3_message      <= i2_message;
      i3_seal         <= i2_seal;
      i3_store        <= i2_message && handler_ok && length_ok;
      i3_drop_handler <= i2_message && !handler_ok;
      i3_drop_length  <= i2_message && handler_ok && !length_ok;
      i3_ring         <= (i2_seal || handler_ok) ? read_ring : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    i3_port            <= i2_port;
    i3_words           <= i2_words;
    i3_bytes           <= i2_bytes;
    i3_head_room       <= head_read + room;
    i3_count_enabled   <= count_limit_read != 8'd0;
    i3_count_threshold <= count_limit_read - 8'd1;
    i3_byte_enabled    <= byte_limit_read != 12'd0;
    i3_byte_threshold  <= (byte_limit_read > 12'(i2_bytes)) ? byte_limit_read - 12'(i2_bytes) : 12'd0;
  end

  // ==========================================================================
  // Ring state macros
  // ==========================================================================

  // Both macros are read for every ring op, which keeps the parity out of
  // the read enable. I3 picks the ring's macro by parity.
  assign ring_write        = i3_store || i3_seal;
  assign state_read_enable = rst_n && i2_ring_read;
  assign state_write[0]    = rst_n && (init_row_write || (ring_write && !i3_ring[0]));
  assign state_write[1]    = rst_n && (init_row_write || (ring_write && i3_ring[0]));
  assign state_write_row   = init_row_write ? init_row : i3_ring[5:1];
  assign state_write_data  = init_row_write ? '0 : row_new;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ring_state
    amq_ring_state_rf u_ring_state (
      .clk   (clk),
      .ren   (state_read_enable),
      .raddr (read_ring[5:1]),
      .rdata (state_read[bank]),
      .wen   (state_write[bank]),
      .waddr (state_write_row),
      .wdata (state_write_data)
    );
  end

  // ==========================================================================
  // I3 bypass, space check and batch update
  // ==========================================================================

  // The macro read at the end of I2 misses the write made at the same edge
  // by the previous op, so that op's row is taken from the bypass. The
  // previous op's ring is held in update_ring.
  assign bypass_hit = bypass_valid && update_ring == i3_ring;
  assign row        = bypass_hit ? bypass_row : state_read[i3_ring[0]];
  assign i3_index   = i3_ring[RING_INDEX-1:0];

  amq_ring_update #(
    .RING_WORDS_LOG2 (RING_WORDS_LOG2)
  ) u_ring_update (
    .row             (row),
    .head_room       (i3_head_room),
    .store           (i3_store),
    .seal            (i3_seal),
    .words           (i3_words),
    .bytes           (i3_bytes),
    .count_enabled   (i3_count_enabled),
    .count_threshold (i3_count_threshold),
    .byte_enabled    (i3_byte_enabled),
    .byte_threshold  (i3_byte_threshold),
    .slot_full       (slot_full[i3_index]),
    .batch_due       (batch_due[i3_index]),
    .due_reason      (due_reason[i3_index]),
    .commit          (commit),
    .close           (close),
    .close_reason    (reason),
    .due_set         (due_set),
    .due_set_reason  (due_set_reason),
    .due_clear       (due_clear),
    .batch_open      (batch_open),
    .row_new         (row_new),
    .tail            (tail),
    .tail_new        (tail_new),
    .batch_start     (batch_start),
    .batch_messages  (batch_messages),
    .batch_bytes     (batch_bytes),
    .batch_sequence  (batch_sequence)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= ring_write;
    end
  end

  always_ff @(posedge clk) begin
    bypass_row <= row_new;
  end

  // Verdict to word receive, a refused message stays in its buffer
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      verdict_valid[port] = i3_message && i3_port == 2'(port);
    end
  end

  assign verdict_release = !(i3_store && !commit);

  assign slot_set  = close;
  assign flag_ring = i3_ring;

  // ==========================================================================
  // I4 payload write, close and timer update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid       <= 1'b0;
      close_valid        <= 1'b0;
      open_set           <= 1'b0;
      seal_done          <= 1'b0;
      drop_handler_pulse <= 1'b0;
      drop_length_pulse  <= 1'b0;
    end else begin
      commit_valid       <= commit;
      close_valid        <= close;
      open_set           <= batch_open;
      seal_done          <= i3_seal;
      drop_handler_pulse <= i3_drop_handler;
      drop_length_pulse  <= i3_drop_length;
    end
  end

  always_ff @(posedge clk) begin
    commit_offset  <= tail[RING_WORDS_LOG2-1:0];
    commit_words   <= i3_words;
    update_ring    <= i3_ring;
    close_start    <= batch_start;
    close_end      <= tail_new;
    close_messages <= batch_messages;
    close_bytes    <= batch_bytes;
    close_sequence <= batch_sequence;
    close_reason   <= reason;
  end

  // The payload leaves its assembly buffer here, so the buffer can refill
  amq_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (i3_store),
    .scan_en   (scan_en),
    .gated_clk (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    commit_data <= message_data[i3_port];
  end

  assign commit_addr = PTR_BITS'({update_ring, commit_offset});
  assign close_words = 8'(close_end - close_start);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({i1_message, i1_seal, i1_hmap}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({i2_message, i2_seal, i2_hmap}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({i3_message, i3_seal}));
  assert property (@(posedge clk) disable iff (!rst_n) i1_message || i1_seal || i1_hmap |-> init_done);
  assert property (@(posedge clk) disable iff (!rst_n) !(init_row_write && ring_write));

  // Previous op wrote the same ring: its row must come from the bypass
  assert property (@(posedge clk) disable iff (!rst_n)
    ring_write && $past(ring_write) && i3_ring == $past(i3_ring) |-> bypass_hit);

  assert property (@(posedge clk) disable iff (!rst_n) close |-> batch_messages != 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) i3_store |-> int'(i3_ring) < NUM_RINGS);
  assert property (@(posedge clk) disable iff (!rst_n)
    ring_write |-> PTR_BITS'(tail - head[i3_index]) <= PTR_BITS'(RING_WORDS));
  assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> PTR_BITS'(tail_new - head[i3_index]) <= PTR_BITS'(RING_WORDS));

endmodule
