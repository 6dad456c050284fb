// ============================================================================
// amq_packer.sv  Beat payload into FIFO bank words
// ============================================================================

module amq_packer
  import amq_pkg::*;
(
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic                 half_beat,
  input  logic                 write_odd,

  output logic [WORD_BITS-1:0] even_word,
  output logic [WORD_BITS-1:0] odd_word,
  output logic                 even_last,
  output logic                 odd_last,
  output logic                 two_words
);

  logic [WORD_BITS-1:0] low_word;
  logic [WORD_BITS-1:0] high_word;

  // The first beat carries the header in its low half
  assign low_word  = beat_data[WORD_BITS-1:0];
  assign high_word = beat_data[BEAT_BITS-1:WORD_BITS];
  assign two_words = !beat_first && !half_beat;

  // Word order follows the write pointer's bank
  assign even_word = (write_odd || beat_first) ? high_word : low_word;
  assign odd_word  = (write_odd && !beat_first) ? low_word : high_word;

  // Last-word flag, so the read side never decodes the word count
  assign even_last = beat_last && (write_odd ? two_words : !two_words);
  assign odd_last  = beat_last && (write_odd ? !two_words : two_words);

endmodule
