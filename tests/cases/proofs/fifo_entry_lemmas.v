// ============================================================================
// fifo_entry_lemmas.v  Invariants that make the entry gate proof inductive
// ============================================================================

// Each lemma is asserted and proved, in the group that the GROUP parameter
// selects (see Checks at the end). The module assumes nothing about the
// environment. Pairs hold the original in the low half and the mutant in the
// high half.

module fifo_entry_lemmas #(
  parameter GROUP = 0
) (
  input  [4:0]  entry_index,
  input         port_clk,
  input         core_clk,
  input         port_rst_n,
  input         core_rst_n,
  input         port_rst_sync_n,
  input         core_flush_n,
  input         port_released,
  input         core_released,
  input  [3:0]  port_reset_port_edges,
  input  [3:0]  port_reset_core_edges,
  input  [3:0]  core_reset_port_edges,
  input  [3:0]  core_reset_core_edges,
  input  [5:0]  reset_stages,

  input         core_active_first,
  input         core_active,
  input         core_active_seen,
  input         beat_valid,
  input         dropping,
  input  [1:0]  beat_position,
  input  [1:0]  final_position,
  input  [4:0]  credits,
  input         beat_write,
  input  [31:0] entry_select,
  input  [2:0]  bank_bits,

  input  [11:0] write_pointer,
  input  [11:0] commit_pointer,
  input  [11:0] commit_count,
  input  [11:0] publish_count,
  input  [11:0] publish_gray,
  input  [11:0] read_sync_first,
  input  [11:0] read_sync_second,
  input  [191:0] entry_bits,
  input  [63:0] entry_latch,
  input  [31:0] entry_clk,

  input  [11:0] read_gray,
  input  [11:0] publish_sync_first,
  input  [11:0] publish_sync_second,
  input  [11:0] committed_messages,
  input  [11:0] read_pointer,
  input  [11:0] started_messages,
  input  [1:0]  message_start,
  input  [1:0]  word_valid,
  input  [1:0]  skid_valid,
  input  [1:0]  word_first,
  input  [1:0]  word_last,
  input  [3:0]  word_bits,
  input  [7:0]  skid_bits,
  input  [1:0]  output_latch,
  input  [1:0]  skid_latch
);

  // Entry bits per entry are {last, descriptor bit 0, word bit 0}
  localparam LAST = 2;

  localparam COUNT_RESET   = 17;
  localparam COUNT_COPIES  = 10;
  localparam COUNT_PENDING = 2;
  localparam COUNT_FRAME   = 27;
  localparam COUNT         = 56;

  reg [COUNT_RESET-1:0]   holds_reset;
  reg [COUNT_COPIES-1:0]  holds_copies;
  reg [COUNT_PENDING-1:0] holds_pending;
  reg [COUNT_FRAME-1:0]   holds_frame;

  function [5:0] binary;
    input [5:0] gray;
    integer i;
    begin
      binary[5] = gray[5];
      for (i = 4; i >= 0; i = i - 1) binary[i] = binary[i+1] ^ gray[i];
    end
  endfunction

  function [5:0] distance;
    input [5:0] from;
    input [5:0] to;
    distance = to - from;
  endfunction

  function in_window;
    input [4:0] index;
    input [5:0] from;
    input [5:0] to;
    reg   [4:0] offset;
    begin
      offset = index - from[4:0];
      in_window = {1'b0, offset} < distance(from, to);
    end
  endfunction

  // ==========================================================================
  // Copies
  // ==========================================================================

  // Original copy, short names
  wire [5:0] wp  = write_pointer[5:0];
  wire [5:0] cp  = commit_pointer[5:0];
  wire [5:0] cc  = commit_count[5:0];
  wire [5:0] pc  = publish_count[5:0];
  wire [5:0] pg  = publish_gray[5:0];
  wire [5:0] rs1 = read_sync_first[5:0];
  wire [5:0] rs2 = read_sync_second[5:0];
  wire [5:0] rg  = read_gray[5:0];
  wire [5:0] ps1 = publish_sync_first[5:0];
  wire [5:0] ps2 = publish_sync_second[5:0];
  wire [5:0] cm  = committed_messages[5:0];
  wire [5:0] rp  = read_pointer[5:0];
  wire [5:0] sm  = started_messages[5:0];
  wire       ms  = message_start[0];

  wire port_copies_equal = write_pointer[5:0] == write_pointer[11:6]
                        && commit_pointer[5:0] == commit_pointer[11:6]
                        && commit_count[5:0] == commit_count[11:6]
                        && publish_count[5:0] == publish_count[11:6]
                        && publish_gray[5:0] == publish_gray[11:6]
                        && read_sync_first[5:0] == read_sync_first[11:6]
                        && read_sync_second[5:0] == read_sync_second[11:6];

  wire core_copies_equal = read_gray[5:0] == read_gray[11:6]
                        && publish_sync_first[5:0] == publish_sync_first[11:6]
                        && publish_sync_second[5:0] == publish_sync_second[11:6]
                        && committed_messages[5:0] == committed_messages[11:6]
                        && read_pointer[5:0] == read_pointer[11:6]
                        && started_messages[5:0] == started_messages[11:6]
                        && message_start[0] == message_start[1]
                        && word_valid[0] == word_valid[1]
                        && skid_valid[0] == skid_valid[1]
                        && word_first[0] == word_first[1]
                        && word_last[0] == word_last[1];

  wire core_latches_equal = output_latch[0] == output_latch[1]
                         && skid_latch[0] == skid_latch[1];

  wire port_zero = write_pointer == 12'd0
                && commit_pointer == 12'd0
                && commit_count == 12'd0
                && publish_count == 12'd0
                && publish_gray == 12'd0
                && read_sync_first == 12'd0
                && read_sync_second == 12'd0
                && credits == 5'd0
                && !beat_valid
                && !dropping
                && beat_position == 2'd0
                && final_position == 2'd0
                && !core_active_first
                && !core_active
                && !core_active_seen;

  wire core_zero = read_gray == 12'd0
                && publish_sync_first == 12'd0
                && publish_sync_second == 12'd0
                && committed_messages == 12'd0
                && read_pointer == 12'd0
                && started_messages == 12'd0
                && message_start == 2'b11
                && word_valid == 2'b00
                && skid_valid == 2'b00
                && word_first == 2'b00
                && word_last == 2'b00;

  // ==========================================================================
  // Reset phases
  // ==========================================================================

  // Edge counts come from the reset length model. The first counted edge may
  // fall in the step of the reset's own fall, so one more is required.
  always @(*) begin
    holds_reset = {COUNT_RESET{1'b1}};
    // Synchronizer stages fill from the first
    holds_reset[0] = reset_stages[1:0] != 2'b10;
    holds_reset[1] = reset_stages[3:2] != 2'b10;
    holds_reset[2] = reset_stages[5:4] != 2'b10;
    if (!port_released) holds_reset[3] = !reset_stages[1] && !reset_stages[5];
    if (!core_released) holds_reset[4] = !reset_stages[3];

    // Gates open in the low phase after the pointers are cleared
    if (!port_rst_n && port_reset_port_edges >= 4'd2) holds_reset[5] = port_zero && !entry_latch[32+entry_index];
    if (!port_rst_n && port_reset_port_edges >= 4'd3) holds_reset[6] = entry_latch == 64'd0;
    if (port_rst_n && !port_rst_sync_n) holds_reset[7] = port_zero && entry_latch == 64'd0;

    if (!core_rst_n && core_reset_core_edges >= 4'd2) holds_reset[8] = core_zero;
    if (!core_rst_n && core_reset_core_edges >= 4'd3) holds_reset[9] = core_latches_equal;
    if (!port_rst_n && port_reset_core_edges >= 4'd2) holds_reset[10] = core_zero;
    if (!port_rst_n && port_reset_core_edges >= 4'd3) holds_reset[11] = core_latches_equal;
    if (core_rst_n && !reset_stages[3]) holds_reset[12] = core_zero && core_latches_equal;
    if (port_rst_n && !reset_stages[5]) holds_reset[13] = core_zero && core_latches_equal;

    // The port side sees a core reset through two flops, then flushes
    if (!core_rst_n && core_reset_port_edges >= 4'd2) holds_reset[14] = !core_active_first;
    if (!core_rst_n && core_reset_port_edges >= 4'd3) holds_reset[15] = !core_active_first && !core_active;
    if (!core_rst_n && core_reset_port_edges >= 4'd4) holds_reset[16] = !core_active_first && !core_active && !core_active_seen;
  end

  // ==========================================================================
  // Original and mutant alike
  // ==========================================================================

  always @(*) begin : b_copies
    integer j;
    j = 0;
    holds_copies = {COUNT_COPIES{1'b1}};
    if (port_released) holds_copies[0] = port_copies_equal && credits <= 5'd16;

    // A message holds at most three words before its last beat
    if (port_released) begin
      if (beat_position == 2'd0) holds_copies[1] = wp == cp;
      if (beat_position == 2'd1) holds_copies[2] = distance(cp, wp) == 6'd1 && final_position != 2'd0;
      if (beat_position == 2'd2) holds_copies[3] = distance(cp, wp) == 6'd3 && final_position == 2'd2;
      if (dropping) holds_copies[4] = beat_position == 2'd0;
      holds_copies[5] = beat_position != 2'd3 && final_position != 2'd3;
    end
    if (port_released || core_released) holds_copies[6] = core_copies_equal && core_latches_equal;
    if (port_released || core_released) begin
      if (word_valid[0]) holds_copies[7] = word_bits[1:0] == word_bits[3:2];
      if (skid_valid[0]) holds_copies[8] = skid_bits[3:0] == skid_bits[7:4];
    end

    // Gates of the unchanged entries
    if (port_released) begin
      for (j = 0; j < 32; j = j + 1) begin
        if (j != entry_index) holds_copies[9] = holds_copies[9] && (entry_latch[j] == entry_latch[32+j]);
      end
    end
  end

  // ==========================================================================
  // Pending write of the changed entry
  // ==========================================================================

  // The mutant's gate opens while port_clk is high, so it holds the enable
  // that the original's gate takes in the low phase that follows. Port side
  // state changes only at rising edges, so enable and data are the same.
  wire entry_enable = beat_write && entry_select[entry_index];
  wire pending      = !port_clk && entry_latch[32+entry_index];

  wire [2:0] original_entry = entry_bits[3*entry_index +: 3];
  wire [2:0] mutant_entry   = entry_bits[96+3*entry_index +: 3];

  always @(*) begin
    holds_pending = {COUNT_PENDING{1'b1}};
    if (port_released) holds_pending[0] = entry_latch[32+entry_index] == entry_enable;
    if (port_released && pending) holds_pending[1] = mutant_entry == bank_bits;
  end

  // ==========================================================================
  // One frame on both sides of the FIFO
  // ==========================================================================

  // After the port side has flushed for a core reset, or once the core reset
  // has ended, the port side's pointers and counts and the core side's start
  // from the same empty FIFO. The core side's values count as zero while it
  // is held in reset, because it leaves the reset with them.
  wire frame = port_released && port_rst_n
            && (core_rst_n || !(core_active_first || core_active || core_active_seen));

  wire [5:0] rp_frame = core_flush_n ? rp : 6'd0;
  wire [5:0] sm_frame = core_flush_n ? sm : 6'd0;
  wire       ms_frame = core_flush_n ? ms : 1'b1;
  wire [5:0] cm_frame = core_flush_n ? cm : 6'd0;
  wire [5:0] rg_frame = core_flush_n ? rg : 6'd0;
  wire [5:0] p1_frame = core_flush_n ? ps1 : 6'd0;
  wire [5:0] p2_frame = core_flush_n ? ps2 : 6'd0;

  wire [5:0] rpp = binary(rs2);

  wire read_enable = (!ms || (cm != sm)) && !skid_valid[0];

  // Words held from the read pointer to the write pointer
  wire [6:0] held_words = {1'b0, distance(rp_frame, wp)} + {1'b0, credits, 1'b0};
  wire [6:0] used_words = {1'b0, distance(rpp, wp)} + {1'b0, credits, 1'b0};

  // Message number of each stored word, written with the original's entry
  // from the commit count, which counts the message being received
  reg [5:0] message_number [0:31];

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_number
      always @(posedge entry_clk[g]) begin
        message_number[g] <= cc;
      end
    end
  endgenerate

  // Message of the next word to read
  wire [5:0] read_message = ms_frame ? sm_frame : sm_frame - 6'd1;
  wire [4:0] read_entry   = rp_frame[4:0];
  wire [4:0] final_entry  = cp[4:0] - 5'd1;

  reg       entries_equal;
  reg       numbers_follow;
  reg       uncommitted_open;
  reg [5:0] read_number;
  reg [5:0] final_number;
  reg       final_last;

  // Pairs of neighbours stop at the final committed word, which matters when
  // the committed words fill the FIFO
  always @(*) begin : b_entries
    integer j;
    entries_equal    = 1'b1;
    numbers_follow   = 1'b1;
    uncommitted_open = 1'b1;
    read_number      = 6'd0;
    final_number     = 6'd0;
    final_last       = 1'b0;
    for (j = 0; j < 32; j = j + 1) begin
      if (j != entry_index && in_window(j, rp_frame, wp) && entry_bits[3*j +: 3] != entry_bits[96+3*j +: 3]) entries_equal = 1'b0;
      if (rp_frame != cp && in_window(j, rp_frame, cp - 6'd1)
          && message_number[(j + 1) % 32] != message_number[j] + {5'd0, entry_bits[3*j+LAST]}) numbers_follow = 1'b0;
      if (in_window(j, cp, wp) && (entry_bits[3*j+LAST] || message_number[j] != cc)) uncommitted_open = 1'b0;
      if (j == read_entry) read_number = message_number[j];
      if (j == final_entry) begin
        final_number = message_number[j];
        final_last   = entry_bits[3*j+LAST];
      end
    end
  end

  always @(*) begin
    holds_frame = {COUNT_FRAME{1'b1}};
    if (frame) begin
      // Counts and pointers
      holds_frame[0] = pg == (pc ^ (pc >> 1));
      holds_frame[1] = distance(rp_frame, cp) <= distance(rp_frame, wp);
      holds_frame[2] = held_words <= 7'd32;

      // Read pointer back to port_clk, oldest first
      if (core_active) begin
        holds_frame[3] = used_words <= 7'd32;
        holds_frame[4] = distance(binary(rs1), wp) <= distance(rpp, wp);
        holds_frame[5] = distance(binary(rg), wp) <= distance(binary(rs1), wp);
        holds_frame[6] = distance(rp_frame, wp) <= distance(binary(rg), wp);
      end

      // Core side idle until the port side sees it run
      if (!core_active) begin
        holds_frame[7] = rp_frame == 6'd0 && sm_frame == 6'd0 && ms_frame && cm_frame == 6'd0;
        holds_frame[8] = rg_frame == 6'd0 && p1_frame == 6'd0 && p2_frame == 6'd0;
        holds_frame[9] = pc == 6'd0 && !core_active_seen;
        if (core_rst_n) holds_frame[10] = rg == 6'd0;
        if (core_active_first) holds_frame[11] = rs1 == 6'd0;
      end
      if (core_rst_n && core_active_seen) holds_frame[12] = core_active;
      if (core_rst_n && core_active) holds_frame[13] = core_active_first;

      // Message count to core_clk, oldest first
      holds_frame[14] = distance(cm_frame, cc) <= distance(sm_frame, cc);
      holds_frame[15] = distance(binary(p2_frame), cc) <= distance(cm_frame, cc);
      holds_frame[16] = distance(binary(p1_frame), cc) <= distance(binary(p2_frame), cc);
      holds_frame[17] = distance(pc, cc) <= distance(binary(p1_frame), cc);

      // Committed words run from the read message to the last commit, and a
      // word's message number steps at each last-word flag
      if (rp_frame == cp) holds_frame[18] = ms_frame && sm_frame == cc;
      if (rp_frame != cp) holds_frame[19] = read_number == read_message;
      if (rp_frame != cp) holds_frame[20] = final_last && final_number == cc - 6'd1;
      holds_frame[21] = numbers_follow;
      holds_frame[22] = uncommitted_open;

      // Words that can still be read are the same in both copies, and the
      // changed entry is outside them while its write is pending
      holds_frame[23] = entries_equal;
      if (in_window(entry_index, rp_frame, wp)) holds_frame[24] = !pending && original_entry == mutant_entry;

      // Reads stay inside committed words
      if (core_flush_n && read_enable) holds_frame[25] = rp != cp;
      if (pending) holds_frame[26] = !(core_flush_n && read_enable && rp[4:0] == entry_index);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // GROUP 0 asserts every lemma in one run. Groups 1 to 6 each assert their
  // own lemmas and assume the rest only in the step before, so the runs
  // together prove every lemma by induction over time: at the first step at
  // which any lemma failed, the run of its group would have failed.
  wire [COUNT-1:0] holds = {holds_frame, holds_pending, holds_copies, holds_reset};

  localparam [COUNT-1:0] RESET_LEMMAS   = {{(COUNT-17){1'b0}}, {17{1'b1}}};
  localparam [COUNT-1:0] COPY_LEMMAS    = {{(COUNT-29){1'b0}}, {12{1'b1}}, {17{1'b0}}};
  localparam [COUNT-1:0] COUNT_LEMMAS   = {{(COUNT-47){1'b0}}, {18{1'b1}}, {29{1'b0}}};
  localparam [COUNT-1:0] MESSAGE_LEMMAS = {{(COUNT-52){1'b0}}, 5'b10111, {47{1'b0}}};
  localparam [COUNT-1:0] FOLLOW_LEMMAS  = {{(COUNT-52){1'b0}}, 5'b01000, {47{1'b0}}};
  localparam [COUNT-1:0] ENTRY_LEMMAS   = {{4{1'b1}}, {52{1'b0}}};

  localparam [COUNT-1:0] PROVED = (GROUP == 1) ? RESET_LEMMAS
                                : (GROUP == 2) ? COPY_LEMMAS
                                : (GROUP == 3) ? COUNT_LEMMAS
                                : (GROUP == 4) ? MESSAGE_LEMMAS
                                : (GROUP == 5) ? FOLLOW_LEMMAS
                                : (GROUP == 6) ? ENTRY_LEMMAS
                                : {COUNT{1'b1}};

  reg [COUNT-1:0] held_before;

  initial held_before = {COUNT{1'b1}};

  always @($global_clock) begin
    held_before <= holds;
  end

  always @(*) begin : b_check
    integer b;
    for (b = 0; b < COUNT; b = b + 1) begin
      if (PROVED[b]) assert (holds[b]);
      else assume (held_before[b]);
    end
  end

endmodule
