// ============================================================================
// amq_tb_pkg.sv  Testbench messages, shared state and scoreboard
// ============================================================================

`timescale 1ns / 1ps

package amq_tb_pkg;

  import amq_ref_pkg::*;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint core_cycle = 0;
  int     errors = 0;
  int     checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at core cycle %0d (%0t): %s", core_cycle, $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws from its own generator, so that every simulator and every
  // start state gives the same stimulus for the same seed.
  class amq_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h5DEE_CE66_D1CE_4E5B;
    endfunction

    function logic [63:0] next64();
      logic [63:0] value;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] word();
      return {next64(), next64()};
    endfunction
  endclass

  amq_random rng = new(64'd1);

  // ==========================================================================
  // Messages
  // ==========================================================================

  typedef enum int {
    EXPECT_COMMIT,
    EXPECT_DROP_HANDLER,
    EXPECT_DROP_LENGTH,
    EXPECT_HEADER_ERROR,
    EXPECT_CRC_ERROR,
    EXPECT_CREDIT_ERROR,
    EXPECT_NOTHING
  } expect_t;

  class amq_message;
    int          id;
    int          port;
    int          handler;
    int          words;
    int          bytes;
    header_t     header;
    logic [127:0] payload [4];
    amq_frame    frame;
    expect_t     expected;
    int          ring;
    int          other_ring;
    bit          may_vanish;
    bit          resolved;
    bit          ignore_credit;
    bit          overrun;
    bit          in_reset;
    bit          edge_of_reset;
    int          gap_before;
    int          window_beats;
    realtime     last_beat_time;
    realtime     first_beat_time;

    function new();
      frame = new();
      ring = -1;
      other_ring = -1;
      expected = EXPECT_NOTHING;
      may_vanish = 0;
      resolved = 0;
      ignore_credit = 0;
      overrun = 0;
      in_reset = 0;
      edge_of_reset = 0;
      gap_before = 0;
      window_beats = 0;
      first_beat_time = 0.0;
      last_beat_time = 0.0;
      for (int i = 0; i < 4; i++)
        payload[i] = '0;
    endfunction

    function string text();
      return $sformatf("message %0d (port %0d handler %0d, %0d words, %0d bytes)", id, port, handler, words,
                       bytes);
    endfunction

    // Beats from header and payload, with tkeep and tlast as the stream rules give
    function void build_frame();
      logic [255:0] beat;
      int beats;
      frame = new();
      beats = beats_for_words(words);
      for (int index = 0; index < beats; index++) begin
        logic [31:0] keep;
        keep = 32'hFFFF_FFFF;
        if (index == 0) begin
          beat = {payload[0], 128'(header)};
        end else begin
          beat[127:0] = payload[2 * index - 1];
          beat[255:128] = (2 * index < words) ? payload[2 * index] : rng.word();
          if (2 * index >= words)
            keep = 32'h0000_FFFF;
        end
        frame.add_beat(beat, keep, index == beats - 1);
      end
    endfunction
  endclass

  int next_message_id = 0;

  // A well-formed message with random payload and a correct CRC
  function automatic amq_message new_message(int port, int handler, int words, int bytes);
    amq_message message;
    message = new();
    message.id = next_message_id++;
    message.port = port;
    message.handler = handler;
    message.words = words;
    message.bytes = bytes;
    for (int i = 0; i < words; i++)
      message.payload[i] = rng.word();
    message.header = make_header(handler, words, bytes, {8'(port), 24'(message.id)});
    message.header.crc = message_crc(message.header, message.payload, words);
    message.build_frame();
    return message;
  endfunction

  function automatic amq_message random_message(int port, int handler, int min_words, int max_words);
    int words;
    words = rng.range(min_words, max_words);
    return new_message(port, handler, words, rng.range(16 * (words - 1) + 1, 16 * words));
  endfunction

  // ==========================================================================
  // Shared state of the bench's agents
  // ==========================================================================

  amq_message send_queue [NUM_PORTS][$];
  int         mac_gap_percent [NUM_PORTS];
  int         mac_credits [NUM_PORTS];
  bit         mac_busy [NUM_PORTS];
  bit         force_overrun [NUM_PORTS];
  int         overrun_beats [NUM_PORTS];
  bit         line_window = 0;

  // Clock edges, reset drives and observed readiness, for the run steps
  event       core_tick;
  event       ring_tick;
  event       port_tick [NUM_PORTS];
  bit         core_reset_drive = 1;
  bit         ring_reset_drive = 1;
  bit [3:0]   port_reset_drive = 4'b1111;
  bit         test_mode_drive = 0;
  bit         core_ready = 0;
  int         core_period_ps = 1111;
  int         ring_period_ps = 10000;
  int         port_period_ps [NUM_PORTS];

  // Falling edges of each clock, for steps that must land between two edges
  longint     core_falls = 0;
  longint     ring_falls = 0;
  longint     port_falls [NUM_PORTS] = '{default: 0};

  // Edges counted from each reset's release by the agents, edge 1 being the
  // first rising edge after it
  int         credit_edges [NUM_PORTS][$];
  int         cons_ready_edge = 0;
  int         arready_edge = 0;

  int         db_ready_percent = 100;
  bit         db_hold = 0;
  int         rready_percent = 100;
  int         rready_period = 0;
  int         rready_stall = 0;
  bit         axi_rate_check = 0;
  bit         hold_head [NUM_RINGS];
  int         read_one_in [NUM_RINGS];
  bit         core_in_reset = 1;
  bit         ring_reset_window = 0;
  realtime    host_frame_start = 0.0;
  longint     doorbells_seen = 0;
  longint     doorbell_bytes = 0;

  // Latest rising edge of each clock, set by its generator ahead of the edge
  realtime    core_rise_time = 0.0;
  realtime    ring_rise_time = 0.0;
  realtime    port_rise_time [NUM_PORTS] = '{default: 0.0};

  // ==========================================================================
  // Register ring requests
  // ==========================================================================

  // The host serves one request at a time, so that its frame handling exists
  // once however many steps ask for an access.
  class amq_reg_request;
    logic [7:0]  command;
    int          address;
    logic [31:0] data;
    int          timeout_cycles;
    int          frame_bytes;
    realtime     start_time;
    logic [7:0]  reply_command;
    logic [15:0] reply_address;
    logic [31:0] reply_data;
    bit          timed_out;
    bit          done;

    // A second frame sent right behind this one, against the host's
    // one-frame rule, to check what a busy node does with it
    amq_reg_request follow;
    int          follow_gap;

    function new(logic [7:0] request_command, int request_address, logic [31:0] request_data, int timeout);
      command = request_command;
      address = request_address;
      data = request_data;
      timeout_cycles = timeout;
      frame_bytes = 7;
      start_time = 0.0;
      follow = null;
      follow_gap = 0;
      reply_command = '0;
      reply_address = '0;
      reply_data = '0;
      timed_out = 0;
      done = 0;
    endfunction

    // Response frame: response bit set, request bits and address as sent, node 0
    function void check_reply(bit expect_error);
      string where;
      where = $sformatf("node %0d address %04h", command[3:0], address);
      checks++;
      if (timed_out) begin
        fail($sformatf("%s: no response", where));
        return;
      end
      if (reply_command[5] != 1'b1 || reply_command[3:0] != 4'd0 || reply_command[7:6] != command[7:6])
        fail($sformatf("%s: response command %02h to request %02h", where, reply_command, command));
      if (reply_command[4] != expect_error)
        fail($sformatf("%s: error bit %0b, expected %0b", where, reply_command[4], expect_error));
      if (reply_address != 16'(address))
        fail($sformatf("%s: response address %04h", where, reply_address));
      if (command[7] && !expect_error && reply_data != data)
        fail($sformatf("%s: write response data %08h, written %08h", where, reply_data, data));
      if (command[7:6] == 2'b01 && expect_error && reply_data != 0)
        fail($sformatf("%s: error read returned %08h", where, reply_data));
    endfunction

    function void check_value(logic [31:0] expected, logic [31:0] mask, string name);
      checks++;
      if ((reply_data & mask) != (expected & mask))
        fail($sformatf("node %0d %s reads %08h, expected %08h", command[3:0], name, reply_data & mask,
                       expected & mask));
    endfunction
  endclass

  amq_reg_request reg_requests [$];

  // ==========================================================================
  // Handler map enable
  // ==========================================================================

  // The handler map's model logs every enabled edge of its clock. Each must be
  // a write of the initialization walk, the one macro access of an HMAP_DATA
  // register access, or a read owed to a message that has reached the top. A
  // message that passed the partition's checks owes one read. Reads beyond that
  // are taken only for a handler that has a message not yet seen in a batch,
  // because a refused message is read again at each grant and the bench cannot
  // see refusals.
  class amq_hmap_check;
    bit          in_reset;
    longint      reset_edge;
    longint      release_edge;
    bit          walk_active;
    int          walk_writes;
    int          walk_offset;
    bit [255:0]  walk_seen;
    int          walks_done;

    int          owed [HANDLERS];
    int          possible [HANDLERS];
    int          open_commits [HANDLERS];
    longint      owed_added [HANDLERS];
    longint      owed_settled [HANDLERS];
    longint      checkpoint_edge;
    longint      checkpoint_owed [HANDLERS];

    logic [7:0]  index;
    bit          index_known;
    bit          access_pending;
    bit          access_write;
    logic [7:0]  access_index;
    logic [31:0] access_data;
    int          access_seen;

    longint      message_reads;
    longint      retry_reads;
    longint      access_count;

    function new();
      in_reset = 1;
      reset_edge = 0;
      release_edge = 0;
      walk_active = 0;
      walk_writes = 0;
      walk_offset = 4;
      walk_seen = '0;
      walks_done = 0;
      for (int h = 0; h < HANDLERS; h++) begin
        owed[h] = 0;
        possible[h] = 0;
        open_commits[h] = 0;
        owed_added[h] = 0;
        owed_settled[h] = 0;
        checkpoint_owed[h] = 0;
      end
      checkpoint_edge = 0;
      index = '0;
      index_known = 1;
      access_pending = 0;
      access_write = 0;
      access_index = '0;
      access_data = '0;
      access_seen = 0;
      message_reads = 0;
      retry_reads = 0;
      access_count = 0;
    endfunction

    function string edge_text(longint clock_edge);
      return $sformatf("handler map enabled at edge %0d after the core reset's release", clock_edge - release_edge);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Reads owed so far may no longer come, and the walk follows the release
    function void core_reset_asserted();
      in_reset = 1;
      reset_edge = fakeram7_256x32_log_pkg::clock_edges;
      walk_active = 0;
      for (int h = 0; h < HANDLERS; h++) begin
        possible[h] += owed[h];
        owed_settled[h] += owed[h];
        owed[h] = 0;
        open_commits[h] = 0;
      end
      index = '0;
      index_known = 1;
    endfunction

    // In test mode the reset passes raw, so the walk starts two edges earlier
    function void core_reset_released(bit test_mode);
      in_reset = 0;
      release_edge = fakeram7_256x32_log_pkg::clock_edges;
      walk_active = 1;
      walk_writes = 0;
      walk_seen = '0;
      walk_offset = test_mode ? 2 : 4;
    endfunction

    // ------------------------------------------------------------------------
    // Messages and register accesses
    // ------------------------------------------------------------------------

    function void message_arrives(int handler, bit certain, bit commit);
      if (certain) begin
        owed[handler]++;
        owed_added[handler]++;
      end else begin
        possible[handler]++;
      end
      if (commit)
        open_commits[handler]++;
    endfunction

    function void message_taken(int handler);
      if (open_commits[handler] > 0)
        open_commits[handler]--;
    endfunction

    function void message_may_vanish(int handler);
      if (owed[handler] > 0) begin
        owed[handler]--;
        owed_settled[handler]++;
        possible[handler]++;
      end
    endfunction

    function void request_started(logic [7:0] command, int address, logic [31:0] data, int frame_bytes);
      if (command[3:0] != 4'd0 || command[5] || address != REG_HMAP_DATA || command[7] == command[6] ||
          frame_bytes != 7)
        return;
      access_pending = 1;
      access_write = command[7];
      access_index = index;
      access_data = data;
      access_seen = 0;
    endfunction

    // A timed-out access was cut by a ring reset and may have been made
    function void request_done(logic [7:0] command, int address, logic [31:0] data, bit timed_out,
                               logic [7:0] reply_command);
      bit answered;
      answered = !timed_out && !reply_command[4];
      if (access_pending) begin
        access_pending = 0;
        access_count++;
        if (answered && access_seen == 0)
          fail($sformatf("HMAP_DATA %s at handler %0d was answered without a handler map access",
                         kind_text(access_write), access_index));
        if (!timed_out && reply_command[4] && access_seen != 0) begin
          if (access_write)
            fail($sformatf("HMAP_DATA write at handler %0d answered with the error bit wrote the handler map",
                           access_index));
          else
            settle_read(access_index);
        end
      end
      if (command[3:0] == 4'd0 && !command[5] && command[7] && !command[6] && address == REG_HMAP_INDEX) begin
        if (answered) begin
          index = data[7:0];
          index_known = 1;
        end else if (timed_out) begin
          index_known = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Enabled edges
    // ------------------------------------------------------------------------

    function string kind_text(logic write);
      if (write)
        return "write";
      return "read";
    endfunction

    function bit settle_read(int handler);
      if (owed[handler] > 0) begin
        owed[handler]--;
        owed_settled[handler]++;
        return 1;
      end
      if (possible[handler] > 0) begin
        possible[handler]--;
        return 1;
      end
      retry_reads++;
      return open_commits[handler] > 0;
    endfunction

    function void judge(fakeram7_256x32_log_pkg::access_t access);
      longint expected_edge;
      if (access.clock_edge > reset_edge && (in_reset || access.clock_edge <= release_edge)) begin
        fail($sformatf("handler map enabled during core reset, %0d edges after its assertion (%s at %02h)",
                       access.clock_edge - reset_edge, kind_text(access.write), access.address));
        return;
      end

      if (walk_active) begin
        expected_edge = release_edge + walk_offset + walk_writes;
        if (access.clock_edge != expected_edge || access.write !== 1'b1 || access.data !== 32'd0 ||
            walk_seen[access.address]) begin
          fail($sformatf("%s: %s at %02h of %08h, expected walk write %0d of zero at edge %0d",
                         edge_text(access.clock_edge), kind_text(access.write), access.address, access.data,
                         walk_writes + 1, expected_edge - release_edge));
          walk_active = 0;
          return;
        end
        walk_seen[access.address] = 1;
        walk_writes++;
        if (walk_writes == HANDLERS) begin
          walk_active = 0;
          walks_done++;
        end
        return;
      end

      if (access.write) begin
        if (access_pending && access_write && access_seen == 0 && access.data === access_data &&
            (!index_known || access.address == access_index)) begin
          access_seen = 1;
          return;
        end
        fail($sformatf("%s: write of %08h at %02h that no HMAP_DATA write asked for",
                       edge_text(access.clock_edge), access.data, access.address));
        return;
      end

      if (access_pending && !access_write && access_seen == 0 && (!index_known || access.address == access_index)) begin
        access_seen = 1;
        return;
      end
      message_reads++;
      if (!settle_read(int'(access.address)))
        fail($sformatf("%s: read at handler %0d, which no message or HMAP_DATA read is waiting for",
                       edge_text(access.clock_edge), access.address));
    endfunction

    // Called once per core cycle, after the rising edge whose accesses it judges
    function void process();
      while (fakeram7_256x32_log_pkg::accesses.size() != 0)
        judge(fakeram7_256x32_log_pkg::accesses.pop_front());

      if (walk_active && !in_reset &&
          fakeram7_256x32_log_pkg::clock_edges >= release_edge + walk_offset + walk_writes) begin
        fail($sformatf("handler map not written at edge %0d after the core reset's release, walk write %0d",
                       walk_offset + walk_writes, walk_writes + 1));
        walk_active = 0;
      end

      if (checkpoint_edge != 0 && fakeram7_256x32_log_pkg::clock_edges >= checkpoint_edge) begin
        checkpoint_edge = 0;
        for (int h = 0; h < HANDLERS; h++)
          if (owed_settled[h] < checkpoint_owed[h])
            fail($sformatf("%0d messages for handler %0d reached the top without a handler map read",
                           checkpoint_owed[h] - owed_settled[h], h));
      end
    endfunction

    // Messages sent so far have left their FIFOs, so their reads are due
    // within a few cycles
    function void checkpoint();
      checkpoint_edge = fakeram7_256x32_log_pkg::clock_edges + 24;
      for (int h = 0; h < HANDLERS; h++)
        checkpoint_owed[h] = owed_added[h];
    endfunction
  endclass

  amq_hmap_check hmap_check = new();

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Counters are held as a range, because messages that meet a reset may or
  // may not have been counted.
  class amq_counter;
    string name;
    int    low;
    int    high;

    function new(string counter_name);
      name = counter_name;
      low = 0;
      high = 0;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction

    function void add(int amount, bit certain);
      if (certain)
        low = (low + amount > COUNTER_MAX) ? COUNTER_MAX : low + amount;
      high = (high + amount > COUNTER_MAX) ? COUNTER_MAX : high + amount;
    endfunction

    // A certain count that a reset may have cleared or cut short
    function void make_uncertain(int amount);
      low = (low > amount) ? low - amount : 0;
    endfunction

    function void compare(int value, string where);
      check(value >= low && value <= high,
            $sformatf("%s %s reads %0d, expected %0d%s", where, name, value, low,
                      (high != low) ? $sformatf(" to %0d", high) : ""));
    endfunction
  endclass

  class amq_batch;
    doorbell_t    doorbell;
    logic [127:0] words [$];
    bit           blind;
    bit           read_done;

    function new();
      blind = 0;
      read_done = 0;
    endfunction
  endclass

  class amq_scoreboard;
    amq_handler_map map;
    amq_ring_model  ring [NUM_RINGS];

    // The ring dimension of this array of queues is MAX_RINGS, a power of
    // two, because Verilator 5.046 runs push_back, pop_front and delete on an
    // element of an array of any other size against an empty copy.
    amq_message     pending [NUM_PORTS][MAX_RINGS][$];
    amq_message     all_messages [$];
    int             source_ports [NUM_RINGS];

    amq_counter     msg_count [NUM_PORTS];
    amq_counter     crc_err [NUM_PORTS];
    amq_counter     hdr_err [NUM_PORTS];
    amq_counter     credit_err [NUM_PORTS];
    amq_counter     words_out [NUM_PORTS];
    amq_counter     drop_handler;
    amq_counter     drop_length;
    amq_counter     cons_err;
    amq_counter     axi_err;

    logic [10:0]    releasable_head [NUM_RINGS];
    logic [127:0]   shadow [PAYLOAD_WORDS];
    bit             shadow_known [PAYLOAD_WORDS];
    realtime        vanish_before [NUM_PORTS];
    bit             entry_changing;
    int             changing_handler;
    logic [31:0]    changing_old;
    logic [31:0]    changing_new;
    longint         committed_messages;
    longint         committed_bytes;
    longint         batches_checked;
    longint         blind_batches;

    function new();
      map = new();
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring[r] = new(r);
        source_ports[r] = 0;
        releasable_head[r] = '0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        msg_count[p] = new($sformatf("port %0d MSG_COUNT", p));
        crc_err[p] = new($sformatf("port %0d CRC_ERR", p));
        hdr_err[p] = new($sformatf("port %0d HDR_ERR", p));
        credit_err[p] = new($sformatf("port %0d CREDIT_ERR", p));
        words_out[p] = new($sformatf("port %0d WORDS_OUT", p));
      end
      for (int w = 0; w < PAYLOAD_WORDS; w++) begin
        shadow[w] = '0;
        shadow_known[w] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++)
        vanish_before[p] = 0.0;
      entry_changing = 0;
      changing_handler = -1;
      changing_old = '0;
      changing_new = '0;
      drop_handler = new("DROP_HANDLER");
      drop_length = new("DROP_LENGTH");
      cons_err = new("CONS_ERR");
      axi_err = new("AXI_ERR");
      committed_messages = 0;
      committed_bytes = 0;
      batches_checked = 0;
      blind_batches = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Message leaves the MAC
    // ------------------------------------------------------------------------

    // Called when a message's last beat has been sent. The partition's verdict
    // and the handler map give its fate.
    function void message_sent(amq_message message);
      verdict_t verdict;
      bit certain;
      if (message.first_beat_time < vanish_before[message.port])
        message.may_vanish = 1;
      certain = !message.may_vanish;
      all_messages.push_back(message);
      if (message.edge_of_reset) begin
        message.expected = EXPECT_NOTHING;
        credit_err[message.port].add(1, 0);
        return;
      end
      if (message.in_reset) begin
        message.expected = EXPECT_NOTHING;
        return;
      end
      if (message.overrun) begin
        message.expected = EXPECT_CREDIT_ERROR;
        credit_err[message.port].add(1, certain);
        return;
      end
      verdict = message.frame.verdict();
      if (verdict == VERDICT_HEADER) begin
        message.expected = EXPECT_HEADER_ERROR;
        hdr_err[message.port].add(1, certain);
        return;
      end
      if (verdict == VERDICT_CRC) begin
        message.expected = EXPECT_CRC_ERROR;
        crc_err[message.port].add(1, certain);
        return;
      end
      msg_count[message.port].add(1, certain);
      words_out[message.port].add(message.words, certain);
      if (entry_changing && message.handler == changing_handler)
        route_either(message, changing_old, changing_new);
      else
        route(message, certain);
      if (message.expected == EXPECT_COMMIT || message.expected == EXPECT_DROP_HANDLER ||
          message.expected == EXPECT_DROP_LENGTH)
        hmap_check.message_arrives(message.handler & 8'hFF, certain, message.expected == EXPECT_COMMIT);
    endfunction

    // Messages sent from here until the end of the change may take either entry
    function void begin_entry_change(int handler, logic [31:0] old_entry, logic [31:0] new_entry);
      entry_changing = 1;
      changing_handler = handler;
      changing_old = old_entry;
      changing_new = new_entry;
    endfunction

    function void end_entry_change();
      map.entry[changing_handler] = changing_new;
      entry_changing = 0;
    endfunction

    function void route(amq_message message, bit certain);
      fate_t fate;
      int target;
      fate = map.route(message.handler, message.port, message.bytes, target);
      case (fate)
        FATE_DROP_HANDLER: begin
          message.expected = EXPECT_DROP_HANDLER;
          drop_handler.add(1, certain);
        end
        FATE_DROP_LENGTH: begin
          message.expected = EXPECT_DROP_LENGTH;
          drop_length.add(1, certain);
        end
        default: begin
          if (target >= NUM_RINGS) begin
            fail($sformatf("%s routed to ring %0d, which does not exist", message.text(), target));
            return;
          end
          message.expected = EXPECT_COMMIT;
          message.ring = target;
          pending[message.port][target].push_back(message);
        end
      endcase
    endfunction

    // A handler's entry changes while its messages are in flight: the message
    // may take either entry, so it is queued on both rings.
    function void route_either(amq_message message, logic [31:0] old_entry, logic [31:0] new_entry);
      logic [31:0] current;
      int ring_old;
      int ring_new;
      fate_t fate_old;
      fate_t fate_new;
      current = map.entry[message.handler];
      map.entry[message.handler] = old_entry;
      fate_old = map.route(message.handler, message.port, message.bytes, ring_old);
      map.entry[message.handler] = new_entry;
      fate_new = map.route(message.handler, message.port, message.bytes, ring_new);
      map.entry[message.handler] = current;
      if (fate_old != FATE_COMMIT || fate_new != FATE_COMMIT) begin
        fail("route_either is only used between two committing entries");
        return;
      end
      message.expected = EXPECT_COMMIT;
      message.ring = ring_old;
      pending[message.port][ring_old].push_back(message);
      if (ring_new != ring_old) begin
        message.other_ring = ring_new;
        pending[message.port][ring_new].push_back(message);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Doorbells and batches
    // ------------------------------------------------------------------------

    function bit doorbell_received(amq_batch batch);
      string problem;
      doorbell_t doorbell;
      doorbell = batch.doorbell;
      if (doorbell.ring >= NUM_RINGS) begin
        fail($sformatf("doorbell for missing ring: %s", doorbell_text(doorbell)));
        return 0;
      end
      problem = ring[doorbell.ring].check_doorbell(doorbell);
      if (problem != "")
        fail($sformatf("doorbell %s: %s", doorbell_text(doorbell), problem));
      ring[doorbell.ring].accept_doorbell(doorbell);
      return problem == "";
    endfunction

    function bit words_match(amq_message message, amq_batch batch, int position);
      if (position + message.words > batch.words.size())
        return 0;
      for (int i = 0; i < message.words; i++)
        if (batch.words[position + i] !== message.payload[i])
          return 0;
      return 1;
    endfunction

    // Index in a port's queue of the first message that matches at the
    // position, passing only messages that may be missing from this ring
    function int find_match(int port, int ring_index, amq_batch batch, int position);
      for (int i = 0; i < pending[port][ring_index].size(); i++) begin
        amq_message message;
        message = pending[port][ring_index][i];
        if (message.resolved)
          continue;
        if (words_match(message, batch, position))
          return i;
        if (!message.may_vanish && message.other_ring < 0)
          return -1;
      end
      return -1;
    endfunction

    function void take(amq_message message, int ring_index);
      if (message.resolved)
        fail($sformatf("%s delivered twice", message.text()));
      message.resolved = 1;
      hmap_check.message_taken(message.handler & 8'hFF);
      committed_messages++;
      committed_bytes += message.bytes;
    endfunction

    // Batch payload read back: split it into messages, in order per port
    function void batch_read(amq_batch batch);
      doorbell_t doorbell;
      int position;
      int messages;
      int bytes;
      int last_bytes;
      int r;
      string problem;
      doorbell = batch.doorbell;
      r = doorbell.ring;
      position = 0;
      messages = 0;
      bytes = 0;
      last_bytes = 0;
      while (position < doorbell.words) begin
        int found_port;
        int found_index;
        found_port = -1;
        found_index = -1;
        for (int p = 0; p < NUM_PORTS; p++) begin
          int index;
          index = find_match(p, r, batch, position);
          if (index >= 0) begin
            found_port = p;
            found_index = index;
          end
        end
        if (found_port < 0) begin
          fail($sformatf("%s: word %0d (%032h) is not the next message of any port for this ring",
                         doorbell_text(doorbell), position, batch.words[position]));
          return;
        end
        for (int i = 0; i < found_index; i++)
          pending[found_port][r].delete(0);
        begin
          amq_message message;
          message = pending[found_port][r].pop_front();
          for (int i = 0; i < message.words; i++) begin
            int address;
            address = ring_word_address(r, int'(doorbell.start) + position + i);
            shadow[address] = message.payload[i];
            shadow_known[address] = 1;
          end
          take(message, r);
          position += message.words;
          messages++;
          bytes += message.bytes;
          last_bytes = message.bytes;
        end
      end
      batches_checked++;
      check(position == doorbell.words, $sformatf("%s: messages end at word %0d", doorbell_text(doorbell),
                                                  position));
      check(messages == doorbell.messages, $sformatf("%s: payload holds %0d messages",
                                                     doorbell_text(doorbell), messages));
      check(bytes == doorbell.bytes, $sformatf("%s: messages hold %0d bytes", doorbell_text(doorbell), bytes));
      problem = ring[r].check_last_message(doorbell, last_bytes);
      check(problem == "", $sformatf("%s: %s", doorbell_text(doorbell), problem));
    endfunction

    // Batch not read back, on a ring that only one port feeds
    function void batch_blind(amq_batch batch);
      doorbell_t doorbell;
      int words;
      int bytes;
      int last_bytes;
      int port;
      doorbell = batch.doorbell;
      port = source_ports[doorbell.ring];
      words = 0;
      bytes = 0;
      last_bytes = 0;
      blind_batches++;
      for (int i = 0; i < doorbell.messages; i++) begin
        amq_message message;
        if (pending[port][doorbell.ring].size() == 0) begin
          fail($sformatf("%s: port %0d has sent only %0d messages for it", doorbell_text(doorbell), port, i));
          return;
        end
        message = pending[port][doorbell.ring].pop_front();
        take(message, doorbell.ring);
        words += message.words;
        bytes += message.bytes;
        last_bytes = message.bytes;
      end
      check(words == doorbell.words, $sformatf("%s: its messages hold %0d words", doorbell_text(doorbell), words));
      check(bytes == doorbell.bytes, $sformatf("%s: its messages hold %0d bytes", doorbell_text(doorbell), bytes));
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Messages that passed the partition's checks shortly before a reset may
    // be lost or may still be delivered; what they added to the counters
    // becomes uncertain.
    function void recent_may_vanish(int port, realtime since, bit port_counters);
      foreach (all_messages[i]) begin
        amq_message message;
        message = all_messages[i];
        if (port >= 0 && message.port != port)
          continue;
        if (message.resolved || message.may_vanish || message.last_beat_time < since)
          continue;
        if (message.expected == EXPECT_COMMIT || message.expected == EXPECT_DROP_HANDLER ||
            message.expected == EXPECT_DROP_LENGTH) begin
          message.may_vanish = 1;
          hmap_check.message_may_vanish(message.handler & 8'hFF);
          words_out[message.port].make_uncertain(message.words);
          if (message.expected == EXPECT_DROP_HANDLER)
            drop_handler.make_uncertain(1);
          if (message.expected == EXPECT_DROP_LENGTH)
            drop_length.make_uncertain(1);
        end
      end
    endfunction

    // Core reset: rings, heads, limits and the handler map start again from
    // zero, unread batches are gone, and messages still in a port FIFO are
    // either flushed or delivered to the zeroed handler map.
    function void core_reset(realtime now, realtime window);
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring[r].core_reset();
        ring[r].count_limit = 0;
        ring[r].byte_limit = 0;
        ring[r].age_limit = 0;
        releasable_head[r] = '0;
        for (int p = 0; p < NUM_PORTS; p++)
          for (int i = 0; i < pending[p][r].size(); i++)
            pending[p][r][i].may_vanish = 1;
      end
      map.clear();
      for (int p = 0; p < NUM_PORTS; p++)
        words_out[p].clear();
      drop_handler.clear();
      drop_length.clear();
      cons_err.clear();
      axi_err.clear();
      foreach (all_messages[i]) begin
        amq_message message;
        message = all_messages[i];
        if (!message.resolved && message.last_beat_time >= now - window &&
            (message.expected == EXPECT_COMMIT || message.expected == EXPECT_DROP_HANDLER ||
             message.expected == EXPECT_DROP_LENGTH)) begin
          message.may_vanish = 1;
          words_out[message.port].add(message.words, 0);
          drop_handler.add(1, 0);
        end
      end
      for (int w = 0; w < PAYLOAD_WORDS; w++)
        shadow_known[w] = 0;
    endfunction

    // Port reset: its counters clear and its recent messages may be lost
    function void port_reset(int port, realtime now, realtime window);
      msg_count[port].clear();
      crc_err[port].clear();
      hdr_err[port].clear();
      credit_err[port].clear();
      recent_may_vanish(port, now - window, 1);
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function int unresolved();
      int count;
      count = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int r = 0; r < NUM_RINGS; r++)
          for (int i = 0; i < pending[p][r].size(); i++)
            if (!pending[p][r][i].resolved && !pending[p][r][i].may_vanish)
              count++;
      return count;
    endfunction

    function void final_check();
      int lost;
      lost = 0;
      foreach (all_messages[i]) begin
        amq_message message;
        message = all_messages[i];
        if (message.expected == EXPECT_COMMIT && !message.resolved && !message.may_vanish) begin
          lost++;
          if (lost <= 10)
            fail($sformatf("%s for ring %0d never reached a doorbell", message.text(), message.ring));
        end
      end
      check(lost == 0, $sformatf("%0d messages lost", lost));
    endfunction
  endclass

  amq_scoreboard scoreboard = new();

  // ==========================================================================
  // Handler cores
  // ==========================================================================

  class amq_burst;
    logic [3:0]   id;
    logic [14:0]  address;
    int           length;
    int           size;
    int           burst;
    bit           expect_error;
    amq_batch     batch;
    int           skip;
    int           take;
    bit           last_piece;
    logic [255:0] expected [$];
    logic [1:0]   known [$];
    logic [255:0] beats [$];
    string        name;

    function new();
      id = '0;
      address = '0;
      length = 0;
      size = 5;
      burst = 1;
      expect_error = 0;
      batch = null;
      skip = 0;
      take = 0;
      last_piece = 0;
      name = "batch";
    endfunction
  endclass

  // State of the cores' side: batches waiting for their reads, bursts, and
  // head returns
  class amq_core_agent;
    amq_burst     read_queue [$];
    amq_burst     in_flight [$];
    amq_burst     address_phase;
    // Ring dimension MAX_RINGS, as for the scoreboard's queues
    amq_batch     ring_batches [MAX_RINGS][$];
    int           batch_counter [NUM_RINGS];
    logic [10:0]  returned_head [NUM_RINGS];
    logic [31:0]  cons_queue [$];
    bit           cons_forced;
    bit           cons_busy;
    int           cons_ring;
    int           split_percent;
    longint       bursts_done;
    doorbell_t    doorbell_log [$];

    function new();
      cons_forced = 0;
      cons_busy = 0;
      cons_ring = 0;
      split_percent = 0;
      bursts_done = 0;
      reset();
    endfunction

    function void reset();
      read_queue.delete();
      in_flight.delete();
      address_phase = null;
      cons_queue.delete();
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring_batches[r].delete();
        batch_counter[r] = 0;
        returned_head[r] = '0;
      end
    endfunction

    function bit reads_idle();
      return read_queue.size() == 0 && in_flight.size() == 0 && address_phase == null;
    endfunction

    function bit heads_returned();
      for (int r = 0; r < NUM_RINGS; r++) begin
        if (ring_batches[r].size() != 0)
          return 0;
        if (!hold_head[r] && scoreboard.releasable_head[r] != returned_head[r])
          return 0;
      end
      return reads_idle() && cons_queue.size() == 0;
    endfunction

    // A batch's words are read as bank pairs, split at the ring's end and
    // sometimes into shorter bursts
    function void queue_batch_read(amq_batch batch);
      int pointer;
      int remaining;
      pointer = int'(batch.doorbell.start);
      remaining = batch.doorbell.words;
      while (remaining > 0) begin
        int offset;
        int piece;
        int physical;
        int first_pair;
        int last_pair;
        amq_burst burst;
        offset = pointer % RING_WORDS;
        piece = (remaining < RING_WORDS - offset) ? remaining : RING_WORDS - offset;
        if (split_percent > 0 && piece > 2 && rng.chance(split_percent))
          piece = rng.range(1, piece - 1);
        physical = ring_word_address(batch.doorbell.ring, offset);
        first_pair = physical / 2;
        last_pair = (physical + piece - 1) / 2;
        burst = new();
        burst.id = 4'(rng.next64());
        burst.address = 15'(first_pair * 32);
        burst.length = last_pair - first_pair;
        burst.burst = (burst.length == 0 && rng.chance(30)) ? 0 : 1;
        burst.batch = batch;
        burst.skip = physical % 2;
        burst.take = piece;
        pointer += piece;
        remaining -= piece;
        burst.last_piece = (remaining == 0);
        read_queue.push_back(burst);
      end
    endfunction

    // Expected beats from the model's copy of the payload space; words it
    // does not know are not compared
    function void queue_directed(string name, logic [14:0] address, int length, int size, int burst_kind,
                                 bit expect_error);
      amq_burst burst;
      int pair;
      burst = new();
      burst.name = name;
      burst.id = 4'(rng.next64());
      burst.address = address;
      burst.length = length;
      burst.size = size;
      burst.burst = burst_kind;
      burst.expect_error = expect_error;
      pair = int'(address) / 32;
      for (int beat = 0; beat <= length; beat++) begin
        logic [255:0] data;
        logic [1:0] known;
        for (int half = 0; half < 2; half++) begin
          data[128 * half +: 128] = scoreboard.shadow[2 * pair + half];
          known[half] = scoreboard.shadow_known[2 * pair + half];
        end
        burst.expected.push_back(expect_error ? '0 : data);
        burst.known.push_back(expect_error ? 2'b00 : known);
        if (burst_kind == 1)
          pair = (pair + 1) % (PAYLOAD_WORDS / 2);
      end
      read_queue.push_back(burst);
    endfunction

    function void finish_burst(amq_burst burst);
      bursts_done++;
      if (burst.expect_error)
        scoreboard.axi_err.add(1, 1);
      if (burst.batch != null) begin
        for (int i = 0; i < burst.take; i++) begin
          int word_index;
          word_index = burst.skip + i;
          burst.batch.words.push_back(burst.beats[word_index / 2][128 * (word_index % 2) +: 128]);
        end
        if (burst.last_piece)
          burst.batch.read_done = 1;
        return;
      end
      foreach (burst.expected[i])
        for (int half = 0; half < 2; half++)
          if (burst.known[i][half]) begin
            checks++;
            if (burst.beats[i][128 * half +: 128] !== burst.expected[i][128 * half +: 128])
              fail($sformatf("read %s beat %0d word %0d: %032h, expected %032h", burst.name, i, half,
                             burst.beats[i][128 * half +: 128], burst.expected[i][128 * half +: 128]));
          end
    endfunction

    // One R beat taken by the cores
    function void beat_taken(logic [3:0] rid, logic [255:0] rdata, logic [1:0] rresp, logic rlast);
      amq_burst burst;
      int last;
      if (in_flight.size() == 0) begin
        fail("R beat without a read burst");
        return;
      end
      burst = in_flight[0];
      checks++;
      if (rid !== burst.id)
        fail($sformatf("read %s: rid %0h, expected %0h", burst.name, rid, burst.id));
      if (burst.expect_error) begin
        if (rresp !== 2'b10)
          fail($sformatf("read %s: rresp %0d, expected SLVERR", burst.name, rresp));
        if (rdata !== '0)
          fail($sformatf("read %s: SLVERR beat carries data", burst.name));
      end else if (rresp !== 2'b00) begin
        fail($sformatf("read %s at %04h: rresp %0d, expected OKAY", burst.name, burst.address, rresp));
      end
      burst.beats.push_back(rdata);
      last = (burst.beats.size() == burst.length + 1);
      if (rlast !== 1'(last))
        fail($sformatf("read %s at %04h: rlast %0b on beat %0d of %0d", burst.name, burst.address, rlast,
                       burst.beats.size() - 1, burst.length + 1));
      if (last) begin
        void'(in_flight.pop_front());
        finish_burst(burst);
      end
    endfunction

    // Batches are resolved in doorbell order per ring
    function void resolve_batches();
      for (int r = 0; r < NUM_RINGS; r++) begin
        while (ring_batches[r].size() > 0) begin
          amq_batch batch;
          batch = ring_batches[r][0];
          if (!batch.blind && !batch.read_done)
            break;
          ring_batches[r].delete(0);
          if (batch.blind)
            scoreboard.batch_blind(batch);
          else
            scoreboard.batch_read(batch);
          scoreboard.releasable_head[r] = 11'(batch.doorbell.start + batch.doorbell.words);
        end
      end
    endfunction

    function void doorbell_taken(logic [63:0] data);
      amq_batch batch;
      int r;
      batch = new();
      batch.doorbell = decode_doorbell(data);
      doorbell_log.push_back(batch.doorbell);
      doorbells_seen++;
      doorbell_bytes += batch.doorbell.bytes;
      if (!scoreboard.doorbell_received(batch))
        return;
      r = batch.doorbell.ring;
      batch_counter[r]++;
      if (read_one_in[r] > 1 && (batch_counter[r] % read_one_in[r]) != 0)
        batch.blind = 1;
      else
        queue_batch_read(batch);
      ring_batches[r].push_back(batch);
    endfunction

    // Next head return: a queued one first, else the next ring round robin
    // whose consumed end has moved
    function bit choose_head_return(output logic [31:0] data);
      if (cons_queue.size() > 0) begin
        data = cons_queue.pop_front();
        cons_forced = 1;
        return 1;
      end
      for (int i = 0; i < NUM_RINGS; i++) begin
        int r;
        r = (cons_ring + 1 + i) % NUM_RINGS;
        if (!hold_head[r] && scoreboard.releasable_head[r] != returned_head[r]) begin
          cons_ring = r;
          data = {13'd0, scoreboard.releasable_head[r], 8'(r)};
          cons_forced = 0;
          return 1;
        end
      end
      data = '0;
      return 0;
    endfunction

    function void head_taken(logic [31:0] data);
      int r;
      logic [10:0] new_head;
      r = int'(data[7:0]);
      new_head = data[18:8];
      if (r < NUM_RINGS && scoreboard.ring[r].head_acceptable(new_head)) begin
        scoreboard.ring[r].head = new_head;
        if (!cons_forced)
          returned_head[r] = new_head;
      end else begin
        scoreboard.cons_err.add(1, 1);
        if (!cons_forced)
          fail($sformatf("bench head return ring %0d head %0d is outside the ring's closed part", r, new_head));
      end
    endfunction
  endclass

  amq_core_agent core_agent = new();

endpackage
