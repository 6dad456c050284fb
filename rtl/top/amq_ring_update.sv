// ============================================================================
// amq_ring_update.sv  I3 space check, batch counts and close decision
// ============================================================================

module amq_ring_update
  import amq_pkg::*;
#(
  parameter int RING_WORDS_LOG2 = 6
) (
  input  logic [RING_STATE_BITS-1:0]   row,
  input  logic [RING_WORDS_LOG2+1:0]   head_room,

  input  logic                         store,
  input  logic                         seal,
  input  logic [2:0]                   words,
  input  logic [6:0]                   bytes,
  input  logic                         count_enabled,
  input  logic [7:0]                   count_threshold,
  input  logic                         byte_enabled,
  input  logic [11:0]                  byte_threshold,

  input  logic                         slot_full,
  input  logic                         batch_due,
  input  logic [1:0]                   due_reason,

  output logic                         commit,
  output logic                         close,
  output logic [1:0]                   close_reason,
  output logic                         due_set,
  output logic [1:0]                   due_set_reason,
  output logic                         due_clear,
  output logic                         batch_open,

  output logic [RING_STATE_BITS-1:0]   row_new,
  output logic [PTR_BITS-1:0]          tail,
  output logic [PTR_BITS-1:0]          tail_new,
  output logic [PTR_BITS-1:0]          batch_start,
  output logic [7:0]                   batch_messages,
  output logic [11:0]                  batch_bytes,
  output logic [3:0]                   batch_sequence
);

  logic [7:0]               messages;
  logic [11:0]              byte_total;
  logic [RING_WORDS_LOG2+1:0] margin;
  logic                       fits;
  logic                     count_hit;
  logic                     byte_hit;
  logic                     limit_hit;
  logic                     has_messages;
  logic                     commit_close;
  logic                     commit_due;
  logic                     seal_close;
  logic                     seal_due;

  // ==========================================================================
  // Fields
  // ==========================================================================

  assign tail           = row[RS_TAIL_LSB +: PTR_BITS];
  assign batch_start    = row[RS_START_LSB +: PTR_BITS];
  assign messages       = row[RS_MSGS_LSB +: 8];
  assign byte_total     = row[RS_BYTES_LSB +: 12];
  assign batch_sequence = row[RS_SEQ_LSB +: 4];

  // ==========================================================================
  // Space check and limits
  // ==========================================================================

  // head_room holds head + RING_WORDS - words. The words in use never exceed
  // the ring, so two bits above the ring offset carry the sign.
  assign margin = head_room - tail[RING_WORDS_LOG2+1:0];
  assign fits   = !margin[RING_WORDS_LOG2+1];

  assign commit = store && fits && !batch_due;

  // Thresholds already hold limit - 1 and limit - message bytes
  assign count_hit = count_enabled && messages >= count_threshold;
  assign byte_hit  = byte_enabled && byte_total >= byte_threshold;
  assign limit_hit = count_hit || byte_hit;

  assign has_messages = messages != 8'd0;

  assign commit_close = commit && limit_hit && !slot_full;
  assign commit_due   = commit && limit_hit && slot_full;
  assign seal_close   = seal && has_messages && !slot_full;
  assign seal_due     = seal && has_messages && slot_full;

  assign close      = commit_close || seal_close;
  assign batch_open = commit && !has_messages && !close;

  always_comb begin
    if (seal) begin
      close_reason = batch_due ? due_reason : REASON_AGE;
    end else if (count_hit) begin
      close_reason = REASON_COUNT;
    end else begin
      close_reason = REASON_BYTES;
    end
  end

  // A due batch keeps its first reason
  assign due_set        = (commit_due || seal_due) && !batch_due;
  assign due_set_reason = seal ? REASON_AGE : (count_hit ? REASON_COUNT : REASON_BYTES);
  assign due_clear      = seal_close;

  // ==========================================================================
  // New row
  // ==========================================================================

  assign tail_new       = commit ? tail + PTR_BITS'(words) : tail;
  assign batch_messages = commit ? messages + 8'd1 : messages;
  assign batch_bytes    = commit ? byte_total + 12'(bytes) : byte_total;

  always_comb begin
    row_new = row;
    row_new[RS_TAIL_LSB +: PTR_BITS] = tail_new;
    if (close) begin
      row_new[RS_START_LSB +: PTR_BITS] = tail_new;
      row_new[RS_MSGS_LSB +: 8]         = 8'd0;
      row_new[RS_BYTES_LSB +: 12]       = 12'd0;
      row_new[RS_SEQ_LSB +: 4]          = batch_sequence + 4'd1;
    end else begin
      row_new[RS_MSGS_LSB +: 8]         = batch_messages;
      row_new[RS_BYTES_LSB +: 12]       = batch_bytes;
    end
  end

endmodule
