// ============================================================================
// amq_payload_store.sv  Payload banks, commit crossbar and read arbitration
// ============================================================================

module amq_payload_store
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           commit_valid,
  input  logic [PTR_BITS-1:0]            commit_addr,
  input  logic [2:0]                     commit_words,
  input  logic [MAX_WORDS*WORD_BITS-1:0] commit_data,

  input  logic                           read_valid,
  input  logic [BEAT_ADDR_BITS-1:0]      read_beat,
  output logic                           read_grant,
  output logic [BEAT_BITS-1:0]           read_data
);

  localparam int RING_WORDS_LOG2 = $clog2(PAYLOAD_WORDS / NUM_RINGS + 1) - 1;
  localparam int RING_ROW_BITS   = RING_WORDS_LOG2 - 3;
  localparam int ROW_BITS        = $clog2(BANK_ROWS);
  localparam int PAIRS           = NUM_BANKS / 2;

  logic [2:0]           first_bank;
  logic [ROW_BITS-1:0]  first_row;
  logic [ROW_BITS-1:0]  next_row;
  logic [NUM_BANKS-1:0] wrapped_bank;
  logic [NUM_BANKS-1:0] write_hit;
  logic [NUM_BANKS-1:0] read_hit;
  logic [PAIRS-1:0]     pair_written;
  logic [1:0]           read_pair;
  logic [1:0]           read_pair_q;
  logic [WORD_BITS-1:0] bank_rdata [NUM_BANKS];

  // ==========================================================================
  // Commit rows
  // ==========================================================================

  assign first_bank = commit_addr[2:0];
  assign first_row  = commit_addr[PTR_BITS-1:3];

  // A message that runs past the end of its ring continues at the ring's first
  // row, so the row carry stays inside the ring's row field.
  assign next_row = {first_row[ROW_BITS-1:RING_ROW_BITS], first_row[RING_ROW_BITS-1:0] + 1'b1};

  // Banks below the first one take the words after the row boundary
  assign wrapped_bank = (NUM_BANKS'(1) << first_bank) - NUM_BANKS'(1);

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  assign read_pair = read_beat[1:0];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_written[pair] = write_hit[2*pair] | write_hit[2*pair+1];
    end
  end

  // The commit always wins, the read retries next cycle
  assign read_grant = read_valid && !pair_written[read_pair];

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_pair_q <= read_pair;
    end
  end

  // ==========================================================================
  // Banks and write crossbar
  // ==========================================================================

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    localparam logic [2:0] BANK = 3'(bank);

    logic [2:0]           word_index;
    logic [ROW_BITS-1:0]  write_row;
    logic                 ce;
    logic [ROW_BITS-1:0]  addr;
    logic [WORD_BITS-1:0] wdata;

    assign word_index       = BANK - first_bank;
    assign write_hit[bank]  = commit_valid && (word_index < commit_words);
    assign write_row        = wrapped_bank[bank] ? next_row : first_row;
    assign read_hit[bank]   = read_grant && (read_pair == 2'(bank / 2));

    // Enables are held off by the reset itself, since the flops behind them
    // are still unknown at the first clock edge of a synchronous reset.
    assign ce    = rst_n && (write_hit[bank] || read_hit[bank]);
    assign addr  = write_hit[bank] ? write_row : read_beat[BEAT_ADDR_BITS-1:2];
    assign wdata = commit_data[word_index[1:0]*WORD_BITS +: WORD_BITS];

    amq_payload_bank u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (write_hit[bank]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  assign read_data = {bank_rdata[2*read_pair_q+1], bank_rdata[2*read_pair_q]};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !(write_hit[bank] && read_hit[bank]))
      else $error("payload bank %0d has two writers", bank);
  end

  assert property (@(posedge clk) disable iff (!rst_n) commit_valid |-> (commit_words >= 3'd1) && (commit_words <= 3'(MAX_WORDS)))
    else $error("commit word count %0d out of range", commit_words);

endmodule
