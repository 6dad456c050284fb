// ============================================================================
// amq_top_regs.sv  Top register map on the core clock
// ============================================================================

module amq_top_regs
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_err,

  input  logic                          init_done,
  input  logic                          drop_handler_pulse,
  input  logic                          drop_length_pulse,
  input  logic                          cons_err_pulse,
  input  logic                          axi_err_pulse,
  input  logic [NUM_RINGS*PTR_BITS-1:0] head,

  output logic [15:0]                   age_tick_period,
  output logic [NUM_RINGS*8-1:0]        count_limit,
  output logic [NUM_RINGS*12-1:0]       byte_limit,
  output logic [NUM_RINGS*16-1:0]       age_limit,

  output logic                          hmap_req,
  output logic                          hmap_write,
  output logic [7:0]                    hmap_index,
  output logic [31:0]                   hmap_wdata,
  input  logic                          hmap_ack,
  input  logic [31:0]                   hmap_rdata
);

  localparam int RING_INDEX_BITS = $clog2(NUM_RINGS);

  localparam logic [3:0] FIELD_LIMITS = 4'h0;
  localparam logic [3:0] FIELD_AGE    = 4'h4;
  localparam logic [3:0] FIELD_HEAD   = 4'h8;

  logic                       start;
  logic                       start_write;
  logic                       refused;
  logic                       hmap_access;
  logic [11:0]                ring_offset;
  logic                       ring_access;
  logic [RING_INDEX_BITS-1:0] ring_index;
  logic [3:0]                 ring_field;
  logic                       mapped;
  logic                       writable;
  logic [31:0]                read_value;

  logic [15:0]                drop_handler_count;
  logic [15:0]                drop_length_count;
  logic [15:0]                cons_err_count;
  logic [15:0]                axi_err_count;

  logic [7:0]                 ring_count_limit [NUM_RINGS];
  logic [11:0]                ring_byte_limit  [NUM_RINGS];
  logic [15:0]                ring_age_limit   [NUM_RINGS];

  // ==========================================================================
  // Access decode
  // ==========================================================================

  // The bridge holds reg_req until it sees reg_ack, so an access starts only
  // while neither the answer nor a handler map access is outstanding.
  assign start       = reg_req && !reg_ack && !hmap_req;
  assign refused     = !mapped || (reg_write && !writable);
  assign start_write = start && reg_write && !refused;

  assign ring_offset = reg_addr[15:4] - REG_RING_BASE[15:4];
  assign ring_access = ring_offset < 12'(NUM_RINGS);
  assign ring_index  = ring_offset[RING_INDEX_BITS-1:0];
  assign ring_field  = reg_addr[3:0];
  assign hmap_access = reg_addr == REG_HMAP_DAT;

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b0;
    read_value = 32'd0;
    case (reg_addr)
      REG_CONTROL: begin
        read_value = {16'd0, age_tick_period};
        writable   = 1'b1;
      end
      REG_STATUS:   read_value = {31'd0, init_done};
      REG_HMAP_IDX: begin
        read_value = {24'd0, hmap_index};
        writable   = 1'b1;
      end
      REG_HMAP_DAT: writable   = 1'b1;
      REG_DROP_HND: read_value = {16'd0, drop_handler_count};
      REG_DROP_LEN: read_value = {16'd0, drop_length_count};
      REG_CONS_ERR: read_value = {16'd0, cons_err_count};
      REG_AXI_ERR:  read_value = {16'd0, axi_err_count};
      default: begin
        if (ring_access && (ring_field == FIELD_LIMITS)) begin
          read_value = {12'd0, ring_byte_limit[ring_index], ring_count_limit[ring_index]};
          writable   = 1'b1;
        end else if (ring_access && (ring_field == FIELD_AGE)) begin
          read_value = {16'd0, ring_age_limit[ring_index]};
          writable   = 1'b1;
        end else if (ring_access && (ring_field == FIELD_HEAD)) begin
          read_value = {21'd0, head[ring_index*PTR_BITS +: PTR_BITS]};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Answer to the bridge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (start && !hmap_access) || (hmap_req && hmap_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_rdata <= read_value;
      reg_err   <= refused;
    end else if (hmap_req && hmap_ack && !hmap_write) begin
      reg_rdata <= hmap_rdata;
    end
  end

  // ==========================================================================
  // Handler map access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hmap_req   <= 1'b0;
      hmap_write <= 1'b0;
    end else if (start && hmap_access) begin
      hmap_req   <= 1'b1;
      hmap_write <= reg_write;
    end else if (hmap_ack) begin
      hmap_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_write && hmap_access) begin
      hmap_wdata <= reg_wdata;
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_tick_period <= AGE_TICK_RESET;
      hmap_index      <= 8'd0;
    end else if (start_write && (reg_addr == REG_CONTROL)) begin
      age_tick_period <= reg_wdata[15:0];
    end else if (start_write && (reg_addr == REG_HMAP_IDX)) begin
      hmap_index <= reg_wdata[7:0];
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_handler_count <= 16'd0;
      drop_length_count  <= 16'd0;
      cons_err_count     <= 16'd0;
      axi_err_count      <= 16'd0;
    end else begin
      if (drop_handler_pulse && (drop_handler_count != 16'hFFFF)) begin
        drop_handler_count <= drop_handler_count + 16'd1;
      end
      if (drop_length_pulse && (drop_length_count != 16'hFFFF)) begin
        drop_length_count <= drop_length_count + 16'd1;
      end
      if (cons_err_pulse && (cons_err_count != 16'hFFFF)) begin
        cons_err_count <= cons_err_count + 16'd1;
      end
      if (axi_err_pulse && (axi_err_count != 16'hFFFF)) begin
        axi_err_count <= axi_err_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Per-ring limits
  // ==========================================================================

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : gen_ring
    logic selected;

    assign selected = start_write && ring_access && (ring_index == RING_INDEX_BITS'(ring));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_count_limit[ring] <= 8'd0;
        ring_byte_limit[ring]  <= 12'd0;
      end else if (selected && (ring_field == FIELD_LIMITS)) begin
        ring_count_limit[ring] <= reg_wdata[7:0];
        ring_byte_limit[ring]  <= reg_wdata[19:8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_age_limit[ring] <= 16'd0;
      end else if (selected && (ring_field == FIELD_AGE)) begin
        ring_age_limit[ring] <= reg_wdata[15:0];
      end
    end

    assign count_limit[ring*8 +: 8]   = ring_count_limit[ring];
    assign byte_limit[ring*12 +: 12]  = ring_byte_limit[ring];
    assign age_limit[ring*16 +: 16]   = ring_age_limit[ring];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) hmap_ack |-> hmap_req)
    else $error("handler map answer without a request");

  assert property (@(posedge clk) disable iff (!rst_n) hmap_req && !hmap_ack |=> hmap_req && $stable(hmap_write) && $stable(hmap_index) && $stable(hmap_wdata))
    else $error("handler map request changed before its answer");

endmodule
