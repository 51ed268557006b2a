`timescale 1ns/1ps

// Self-checking top-level testbench of yreka_adf
module yreka_adf_tb;

  import adf_model_pkg::*;

  localparam int LATENCY = 9;
  localparam int RING = 16;
  localparam int HISTORY = 512;
  localparam int SCAN_CHAINS = 40;
  localparam int HV_BITS = 1280;
  localparam int TEST_CYCLES = 30000;

  // design ports
  logic                   core_clk;
  logic                   cfg_clk;
  logic                   core_rst_n;
  logic                   cfg_rst_n;
  logic                   mr_valid;
  logic [3:0]             mr_hit;
  logic [79:0]            mr_ptr;
  logic [15:0]            mr_table;
  logic [HV_BITS-1:0]     hv_in;
  logic [HV_BITS-1:0]     hv_out;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [15:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [15:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   op_valid;
  logic [511:0]           op_data;
  logic [63:0]            op_byte_valid;
  logic                   op_error;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  yreka_adf dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .mr_valid      (mr_valid),
    .mr_hit        (mr_hit),
    .mr_ptr        (mr_ptr),
    .mr_table      (mr_table),
    .hv_in         (hv_in),
    .hv_out        (hv_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_byte_valid (op_byte_valid),
    .op_error      (op_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string       run_name;
  string       test_name;
  real         period_ns;
  real         high_ns;
  int unsigned seed;
  int          cycle_limit;

  // Both clocks come from this one process, so a cfg_clk edge and the core_clk edge it rides on
  // fall in the same time step.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // bench state
  int          cycle;
  int          failures;
  logic        finished;
  logic [31:0] random_state;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 25) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [127:0] random_row();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  //--------------------------------------------------------------------------------------------
  // Reference model and in-flight copy

  adf_model model;
  adf_model pending;
  int       pending_start;
  int       pending_commit;
  logic     pending_commit_set;

  function automatic void commit_pending();
    if (pending != null && pending_commit_set && cycle >= pending_commit) begin
      model = pending;
      pending = null;
      pending_commit_set = 1'b0;
    end
  endfunction

  //--------------------------------------------------------------------------------------------
  // Resets

  logic core_reset_want;
  logic cfg_reset_want;
  logic core_reset_seen;
  logic core_reset_active;
  int   core_reset_start;
  int   core_reset_end;
  logic cfg_reset_seen;
  logic cfg_reset_active;
  int   cfg_reset_start;
  int   cfg_reset_end;
  logic power_up_done;

  //--------------------------------------------------------------------------------------------
  // Operand scoreboard

  typedef enum logic [1:0] {
    EXPECT_NONE,
    EXPECT_QUIET,
    EXPECT_PACKET
  } expect_kind_t;

  expect_kind_t expect_kind [RING];
  packet_t      expect_first [RING];
  packet_t      expect_second [RING];
  logic         expect_either [RING];
  int           expect_presented [RING];

  int           in_flight [$];
  int           max_latency;
  logic [4:0]   status_history [HISTORY];
  logic [31:0]  count_history [HISTORY];
  logic         error_shown [HISTORY];
  logic [HV_BITS-1:0] hv_history [4];
  int           hv_judge_from;

  // run totals
  int           packets_seen;
  int           error_packets_seen;
  int           rows_seen;
  int           slots_seen;
  int           accesses_seen;
  int           old_value_packets;
  int           new_value_packets;

  // workload figures
  int           measure_from;
  int           measure_to;
  int           measured_sets;
  int           measured_rows;

  function automatic logic packet_matches(packet_t packet);
    return op_valid === packet.valid && op_error === packet.error
           && op_byte_valid === packet.byte_valid && op_data === packet.data;
  endfunction

  function automatic void report_packet(packet_t packet, int presented);
    int shown;
    shown = 0;
    fail($sformatf("packet of cycle %0d: op_valid %b op_error %b, expected %b %b (causes %b)",
                   presented, op_valid, op_error, packet.valid, packet.error, packet.causes));
    for (int s = 0; s < SLOTS && shown < 4; s++) begin
      if (op_byte_valid[s] !== packet.byte_valid[s]
          || op_data[8*s +: 8] !== packet.data[8*s +: 8]) begin
        shown = shown + 1;
        $display("      slot %0d: valid %b data %h, expected %b %h", s, op_byte_valid[s],
                 op_data[8*s +: 8], packet.byte_valid[s], packet.data[8*s +: 8]);
      end
    end
  endfunction

  function automatic void check_operands();
    int      slot;
    logic    in_reset;
    logic    reset_started;
    packet_t packet;
    logic    matched;

    slot = cycle % RING;
    reset_started = core_reset_seen && cycle > core_reset_start
                    && (core_reset_active || cycle <= core_reset_end);
    in_reset = core_reset_seen && cycle >= core_reset_start + 2
               && (core_reset_active || cycle <= core_reset_end);
    packet = '0;
    matched = 1'b0;

    if (in_reset) begin
      if (op_valid !== 1'b0 || op_error !== 1'b0) begin
        fail($sformatf("op_valid %b op_error %b in core reset", op_valid, op_error));
      end
    end else begin
      case (expect_kind[slot])
        EXPECT_QUIET: begin
          if (op_valid !== 1'b0 || op_error !== 1'b0 || op_data !== '0
              || op_byte_valid !== '0) begin
            fail($sformatf("idle slot of cycle %0d shows op_valid %b op_error %b, %0d byte valids",
                           expect_presented[slot], op_valid, op_error, $countones(op_byte_valid)));
          end
        end
        EXPECT_PACKET: begin
          if (packet_matches(expect_first[slot])) begin
            packet = expect_first[slot];
            matched = 1'b1;
            old_value_packets = old_value_packets + int'(expect_either[slot]);
          end else if (expect_either[slot] && packet_matches(expect_second[slot])) begin
            packet = expect_second[slot];
            matched = 1'b1;
            new_value_packets = new_value_packets + 1;
          end else begin
            report_packet(expect_first[slot], expect_presented[slot]);
            packet = expect_first[slot];
          end
          if (!reset_started) begin
            model.account(packet);
            if (pending != null) begin
              pending.account(packet);
            end
          end
          packets_seen = packets_seen + 1;
          error_packets_seen = error_packets_seen + int'(packet.error);
          rows_seen = rows_seen + int'(packet.rows_read);
          slots_seen = slots_seen + $countones(packet.byte_valid);
          if (matched && cycle >= measure_from && cycle < measure_to) begin
            measured_sets = measured_sets + 1;
            measured_rows = measured_rows + int'(packet.rows_read);
          end
        end
        default: begin
        end
      endcase

      // latency, in packet order
      if (op_valid === 1'b1 && power_up_done) begin
        if (in_flight.size() == 0) begin
          fail("op_valid with no packet in flight");
        end else begin
          int latency;
          latency = cycle - in_flight.pop_front();
          if (latency > max_latency) begin
            max_latency = latency;
          end
        end
      end
    end
    expect_kind[slot] = EXPECT_NONE;

    error_shown[cycle % HISTORY] = op_valid === 1'b1 && op_error === 1'b1;
    status_history[(cycle + 1) % HISTORY] = model.status;
    count_history[(cycle + 1) % HISTORY] = model.error_count;
  endfunction

  function automatic void check_header();
    if (power_up_done && cycle >= hv_judge_from && hv_out !== hv_history[(cycle - 2) % 4]) begin
      fail("hv_out differs from hv_in of two cycles before");
    end
  endfunction

  //--------------------------------------------------------------------------------------------
  // Lookup traffic

  typedef enum logic [1:0] {
    TRAFFIC_IDLE,
    TRAFFIC_SCRIPT,
    TRAFFIC_GENERATED,
    TRAFFIC_RANDOM
  } traffic_mode_t;

  traffic_mode_t traffic_mode;
  lookup_t       script [$];

  // one generated set that leaves a bank idle
  int            quiet_cycle;
  int            quiet_bank;

  // generator settings per result
  int generator_valid_percent;
  int generator_hit_percent [RESULTS];
  int generator_table [RESULTS];
  int generator_ptr_base [RESULTS];
  int generator_ptr_span [RESULTS];
  int generator_error_percent [RESULTS];

  // pointers that each random table takes
  int random_ptr_base [TABLES];
  int random_ptr_span [TABLES];

  function automatic lookup_t idle_set();
    lookup_t     set;
    logic [31:0] noise;
    noise = random_word();
    set.valid = 1'b0;
    set.hit = noise[3:0];
    set.table_id = noise[31:16];
    noise = random_word();
    set.ptr = {noise[15:0], random_word(), random_word()};
    return set;
  endfunction

  // one hit, with the other results missing and carrying noise
  function automatic lookup_t single(int result, int table_index, int ptr);
    lookup_t set;
    set = idle_set();
    set.valid = 1'b1;
    set.hit = '0;
    set.hit[result] = 1'b1;
    set.ptr[20*result +: 20] = 20'(ptr);
    set.table_id[4*result +: 4] = 4'(table_index);
    return set;
  endfunction

  function automatic lookup_t add_hit(lookup_t set, int result, int table_index, int ptr);
    set.hit[result] = 1'b1;
    set.ptr[20*result +: 20] = 20'(ptr);
    set.table_id[4*result +: 4] = 4'(table_index);
    return set;
  endfunction

  function automatic lookup_t generated_set();
    lookup_t set;
    set = idle_set();
    set.valid = random_below(100) < generator_valid_percent;
    set.hit = '0;
    for (int j = 0; j < RESULTS; j++) begin
      if (random_below(100) < generator_hit_percent[j]) begin
        int ptr;
        ptr = generator_ptr_base[j] + random_below(generator_ptr_span[j]);
        if (random_below(100) < generator_error_percent[j]) begin
          ptr = generator_ptr_base[j] + generator_ptr_span[j];
        end
        set = add_hit(set, j, generator_table[j], ptr);
      end
    end
    return set;
  endfunction

  // drops every hit whose entry has a row in the bank
  function automatic lookup_t spare_bank(lookup_t set, int bank);
    for (int j = 0; j < RESULTS; j++) begin
      logic [31:0] word;
      word = model.overhead[set.table_id[4*j +: 4]];
      for (int k = 0; k < (1 << word[3:2]); k++) begin
        if ((int'(word[11:9]) + k) % NUM_BANKS == bank) begin
          set.hit[j] = 1'b0;
        end
      end
    end
    return set;
  endfunction

  function automatic lookup_t random_set();
    lookup_t set;
    set = idle_set();
    set.valid = random_below(100) < 90;
    set.hit = '0;
    for (int j = 0; j < RESULTS; j++) begin
      if (random_below(100) < 30) begin
        int table_index;
        int ptr;
        int choice;
        table_index = random_below(TABLES);
        choice = random_below(100);
        if (random_ptr_span[table_index] == 0 || choice >= 94) begin
          ptr = random_below(1 << 20);
        end else if (choice < 80) begin
          ptr = random_ptr_base[table_index] + random_below(random_ptr_span[table_index]);
        end else if (choice < 88) begin
          ptr = random_ptr_base[table_index] + random_ptr_span[table_index];
        end else begin
          ptr = random_ptr_base[table_index] - 1;
        end
        set = add_hit(set, j, table_index, ptr);
      end
    end
    return set;
  endfunction

  function automatic void present_lookup();
    lookup_t set;
    int      slot;

    case (traffic_mode)
      TRAFFIC_SCRIPT: set = script.size() > 0 ? script.pop_front() : idle_set();
      TRAFFIC_GENERATED: set = cycle == quiet_cycle ? spare_bank(generated_set(), quiet_bank)
                                                    : generated_set();
      TRAFFIC_RANDOM: set = random_set();
      default: set = idle_set();
    endcase
    mr_valid = set.valid;
    mr_hit = set.hit;
    mr_ptr = set.ptr;
    mr_table = set.table_id;

    slot = (cycle + LATENCY) % RING;
    expect_presented[slot] = cycle;
    expect_either[slot] = 1'b0;
    if (core_rst_n !== 1'b1 || (core_reset_seen && cycle == core_reset_end) || !set.valid) begin
      expect_kind[slot] = EXPECT_QUIET;
      return;
    end
    expect_kind[slot] = EXPECT_PACKET;
    expect_first[slot] = model.lookup(set);
    if (pending != null && cycle >= pending_start) begin
      expect_second[slot] = pending.lookup(set);
      expect_either[slot] = 1'b1;
    end
    if (expect_first[slot].unknown_row
        || (expect_either[slot] && expect_second[slot].unknown_row)) begin
      fail($sformatf("the bench looks up a row it never wrote (hits %b, tables %h, pointers %h)",
                     set.hit, set.table_id, set.ptr));
    end
    in_flight.push_back(cycle);
  endfunction

  function automatic void drive_header();
    logic [31:0] noise;
    for (int w = 0; w < HV_BITS / 32; w++) begin
      hv_in[32*w +: 32] = random_word();
    end
    hv_history[cycle % 4] = hv_in;
    noise = random_word();
    scan_in = {noise[SCAN_CHAINS-33:0], random_word()};
  endfunction

  //--------------------------------------------------------------------------------------------
  // AXI4-Lite master

  class axi_access;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          address_delay;
    int          data_delay;
    int          ready_delay;
    logic        with_previous;
    logic        expect_timeout;
    logic        check;
    logic        window_read;
    logic        accepted;
    logic        responded;
    logic        done;
    logic        aborted;
    logic        core_reset_hit;
    int          start_cycle;
    int          accept_cycle;
    int          response_cycle;
    int          hold;
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic [1:0]  expected_resp;
    logic [31:0] expected_data;

    function new();
      write = 1'b0;
      addr = '0;
      data = '0;
      strb = '0;
      address_delay = 0;
      data_delay = 0;
      ready_delay = 0;
      with_previous = 1'b0;
      expect_timeout = 1'b0;
      check = 1'b1;
      window_read = 1'b0;
      accepted = 1'b0;
      responded = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      core_reset_hit = 1'b0;
      start_cycle = 0;
      accept_cycle = 0;
      response_cycle = 0;
      hold = 0;
      resp = '0;
      rdata = '0;
      expected_resp = '0;
      expected_data = '0;
    endfunction
  endclass

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_OFFER,
    CHANNEL_WAIT
  } channel_state_t;

  axi_access          axi_queue [$];
  axi_access          write_access;
  axi_access          read_access;
  channel_state_t write_state;
  channel_state_t read_state;
  logic           outstanding_before;
  logic           judge_axi;
  int             judge_axi_from;

  function automatic logic is_row_write(axi_access access);
    reg_decode_t target;
    target = decode(access.addr);
    return access.write && target.kind == REG_ROW_CMD && access.strb != '0 && access.data[16];
  endfunction

  function automatic logic is_row_command(axi_access access);
    reg_decode_t target;
    target = decode(access.addr);
    return access.write && target.kind == REG_ROW_CMD && access.strb != '0;
  endfunction

  function automatic void start_op(axi_access access);
    access.start_cycle = cycle;
    if (access.write) begin
      write_access = access;
      write_state = CHANNEL_OFFER;
    end else begin
      read_access = access;
      read_state = CHANNEL_OFFER;
    end
  endfunction

  function automatic void accept_write(axi_access access);
    logic timed_out;
    access.accepted = 1'b1;
    access.accept_cycle = cycle + 2;
    access.hold = access.ready_delay;
    commit_now();
    timed_out = access.expect_timeout && is_row_command(access);
    pending = model.copy();
    pending_start = cycle + 2;
    pending_commit_set = 1'b0;
    access.expected_resp = pending.write(access.addr, access.data, access.strb, timed_out);
  endfunction

  function automatic void accept_read(axi_access access);
    reg_decode_t target;
    access.accepted = 1'b1;
    access.accept_cycle = cycle + 2;
    access.hold = access.ready_delay;
    commit_now();
    access.expected_resp = model.read(access.addr, access.expected_data);
    target = decode(access.addr);
    access.window_read = target.kind == REG_STATUS || target.kind == REG_ERROR_COUNT;
  endfunction

  // The slave takes one access at a time, so the previous write is settled by now.
  function automatic void commit_now();
    if (pending != null) begin
      model = pending;
      pending = null;
      pending_commit_set = 1'b0;
    end
  endfunction

  function automatic void check_response(axi_access access, logic [1:0] resp, logic [31:0] data);
    logic        found;
    reg_decode_t target;
    access.resp = resp;
    access.rdata = data;
    accesses_seen = accesses_seen + 1;
    // A response at the first cfg_clk edge after the core reset is presented was decided
    // before the core saw the reset, so it may still be the ordinary one.
    if (access.core_reset_hit
        && !(cycle <= core_reset_start + 1 && resp === access.expected_resp)) begin
      if (resp !== RESP_SLVERR) begin
        fail($sformatf("access to %h cut by a core reset answers %b, expected SLVERR", access.addr,
                       resp));
      end
      if (cycle > core_reset_start + 17) begin
        fail($sformatf("SLVERR for %h came %0d cycles after the core reset started", access.addr,
                       cycle - core_reset_start));
      end
      return;
    end
    if (access.expect_timeout) begin
      if (cycle - access.accept_cycle < ROW_TIMEOUT_CYCLES
          || cycle - access.accept_cycle > ROW_TIMEOUT_CYCLES + 64) begin
        fail($sformatf("row command timed out after %0d cycles", cycle - access.accept_cycle));
      end
    end
    if (!access.check) begin
      return;
    end
    if (resp !== access.expected_resp) begin
      fail($sformatf("%s %h answers %b, expected %b", access.write ? "write" : "read",
                     access.addr, resp, access.expected_resp));
    end
    if (access.write) begin
      return;
    end
    if (access.window_read) begin
      found = 1'b0;
      target = decode(access.addr);
      for (int c = access.accept_cycle - 2; c <= cycle + 1; c++) begin
        logic [31:0] value;
        value = target.kind == REG_STATUS ? {27'd0, status_history[c % HISTORY]}
                                                   : count_history[c % HISTORY];
        if (data === value) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("read %h returns %h, expected %h or a value of the access window",
                       access.addr, data, access.expected_data));
      end
    end else if (data !== access.expected_data) begin
      fail($sformatf("read %h returns %h, expected %h", access.addr, data, access.expected_data));
    end
  endfunction

  // An accepted write still completes in the core domain at a time that is not defined, so its
  // new state stays pending, and packets may see either, until the next access is accepted.
  function automatic void axi_reset_abort();
    if (write_access != null) begin
      write_access.aborted = 1'b1;
      write_access.done = 1'b1;
      pending_commit_set = 1'b0;
    end
    if (read_access != null) begin
      read_access.aborted = 1'b1;
      read_access.done = 1'b1;
      if (read_access.accepted) begin
        commit_now();
      end
    end
    write_access = null;
    read_access = null;
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic void check_axi_protocol(logic awready, logic wready, logic arready,
                                             logic bvalid, logic rvalid);
    logic write_waiting;
    write_waiting = s_axi_awvalid && s_axi_wvalid;

    if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
      fail("unknown AXI handshake output");
      return;
    end

    // reset windows
    if (cfg_reset_seen && cycle > cfg_reset_start
        && (cfg_reset_active || cycle < cfg_reset_end)) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        fail("AXI READY or VALID high in cfg reset");
      end
      return;
    end
    if (core_reset_seen && cycle >= core_reset_start + 4
        && (core_reset_active || cycle <= core_reset_end)) begin
      if (awready || wready || arready) begin
        fail("AXI READY high in core reset");
      end
    end

    // handshake rules
    if (awready !== wready) begin
      fail("AWREADY and WREADY differ");
    end
    if (awready) begin
      if (!(write_state == CHANNEL_OFFER && write_waiting)) begin
        fail("AWREADY without AWVALID and WVALID waiting");
      end
      if (outstanding_before) begin
        fail("AWREADY while another access is outstanding");
      end
    end
    if (arready) begin
      if (!(read_state == CHANNEL_OFFER && s_axi_arvalid)) begin
        fail("ARREADY without ARVALID waiting");
      end
      if (outstanding_before) begin
        fail("ARREADY while another access is outstanding");
      end
      if (write_waiting) begin
        fail("ARREADY while a write is waiting");
      end
    end
    if (bvalid && write_state != CHANNEL_WAIT) begin
      fail("BVALID with no write outstanding");
    end
    if (rvalid && read_state != CHANNEL_WAIT) begin
      fail("RVALID with no read outstanding");
    end
  endfunction

  function automatic void axi_step();
    logic        awready;
    logic        wready;
    logic        arready;
    logic        bvalid;
    logic        rvalid;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;

    awready = s_axi_awready;
    wready = s_axi_wready;
    arready = s_axi_arready;
    bvalid = s_axi_bvalid;
    rvalid = s_axi_rvalid;
    bresp = s_axi_bresp;
    rresp = s_axi_rresp;
    rdata = s_axi_rdata;
    if (judge_axi) begin
      check_axi_protocol(awready, wready, arready, bvalid, rvalid);
    end else if (power_up_done && cycle >= judge_axi_from) begin
      judge_axi = 1'b1;
    end

    if (cfg_rst_n !== 1'b1) begin
      outstanding_before = 1'b0;
      return;
    end

    // next access or pair
    if (write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE && axi_queue.size() > 0) begin
      axi_access access;
      access = axi_queue.pop_front();
      start_op(access);
      if (axi_queue.size() > 0) begin
        if (axi_queue[0].with_previous && axi_queue[0].write != access.write) begin
          access = axi_queue.pop_front();
          start_op(access);
        end
      end
    end

    // write channel
    case (write_state)
      CHANNEL_OFFER: begin
        int waited;
        waited = (cycle - write_access.start_cycle) / 2;
        s_axi_awaddr = write_access.addr;
        s_axi_wdata = write_access.data;
        s_axi_wstrb = write_access.strb;
        if (waited >= write_access.address_delay) begin
          s_axi_awvalid = 1'b1;
        end
        if (waited >= write_access.data_delay) begin
          s_axi_wvalid = 1'b1;
        end
        s_axi_bready = write_access.ready_delay == 0;
        if (awready && wready && s_axi_awvalid && s_axi_wvalid
            && cycle > write_access.start_cycle) begin
          accept_write(write_access);
          write_state = CHANNEL_WAIT;
        end
      end
      CHANNEL_WAIT: begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (bvalid) begin
          if (!write_access.responded) begin
            write_access.responded = 1'b1;
            write_access.response_cycle = cycle;
            check_response(write_access, bresp, '0);
            if (pending != null) begin
              pending_commit = cycle + 2;
              pending_commit_set = 1'b1;
            end
          end else if (bresp !== write_access.resp) begin
            fail("BRESP changed while BVALID waited for BREADY");
          end
          if (write_access.hold > 0) begin
            write_access.hold = write_access.hold - 1;
            s_axi_bready = 1'b0;
          end else begin
            s_axi_bready = 1'b1;
            write_access.done = 1'b1;
            write_access = null;
            write_state = CHANNEL_IDLE;
          end
        end else begin
          if (write_access.responded) begin
            fail("BVALID fell before BREADY");
          end
          s_axi_bready = write_access.ready_delay == 0;
          if (write_access.core_reset_hit && cycle > core_reset_start + 17
              && !write_access.responded) begin
            fail("no response within 8 cfg_clk cycles of the core reset");
            write_access.core_reset_hit = 1'b0;
          end
        end
      end
      default: begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
      end
    endcase

    // read channel
    case (read_state)
      CHANNEL_OFFER: begin
        int waited;
        waited = (cycle - read_access.start_cycle) / 2;
        s_axi_araddr = read_access.addr;
        if (waited >= read_access.address_delay) begin
          s_axi_arvalid = 1'b1;
        end
        s_axi_rready = read_access.ready_delay == 0;
        if (arready && s_axi_arvalid && cycle > read_access.start_cycle) begin
          accept_read(read_access);
          read_state = CHANNEL_WAIT;
        end
      end
      CHANNEL_WAIT: begin
        s_axi_arvalid = 1'b0;
        if (rvalid) begin
          if (!read_access.responded) begin
            read_access.responded = 1'b1;
            read_access.response_cycle = cycle;
            check_response(read_access, rresp, rdata);
          end else if (rresp !== read_access.resp || rdata !== read_access.rdata) begin
            fail("RDATA or RRESP changed while RVALID waited for RREADY");
          end
          if (read_access.hold > 0) begin
            read_access.hold = read_access.hold - 1;
            s_axi_rready = 1'b0;
          end else begin
            s_axi_rready = 1'b1;
            read_access.done = 1'b1;
            read_access = null;
            read_state = CHANNEL_IDLE;
          end
        end else begin
          if (read_access.responded) begin
            fail("RVALID fell before RREADY");
          end
          s_axi_rready = read_access.ready_delay == 0;
          if (read_access.core_reset_hit && cycle > core_reset_start + 17
              && !read_access.responded) begin
            fail("no response within 8 cfg_clk cycles of the core reset");
            read_access.core_reset_hit = 1'b0;
          end
        end
      end
      default: begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
      end
    endcase

    outstanding_before = write_state == CHANNEL_WAIT || read_state == CHANNEL_WAIT;

    // access watchdog, past the row timeout
    if (write_access != null) begin
      if (cycle - write_access.start_cycle > ROW_TIMEOUT_CYCLES + 400) begin
        fail($sformatf("no answer to the write of %h", write_access.addr));
        end_run();
      end
    end
    if (read_access != null) begin
      if (cycle - read_access.start_cycle > ROW_TIMEOUT_CYCLES + 400) begin
        fail($sformatf("no answer to the read of %h", read_access.addr));
        end_run();
      end
    end
  endfunction

  //--------------------------------------------------------------------------------------------
  // Cycle step

  function automatic void apply_core_reset();
    if (core_reset_want && core_rst_n === 1'b1) begin
      core_rst_n = 1'b0;
      core_reset_seen = 1'b1;
      core_reset_active = 1'b1;
      core_reset_start = cycle;

      // packets of the last seven cycles are dropped
      while (in_flight.size() > 0 && in_flight[in_flight.size() - 1] > cycle - 8) begin
        void'(in_flight.pop_back());
      end

      // an accepted access ends with SLVERR and an undefined effect
      if (write_state == CHANNEL_WAIT) begin
        if (!write_access.responded) begin
          reg_decode_t target;
          target = decode(write_access.addr);
          write_access.core_reset_hit = 1'b1;
          if (is_row_write(write_access)) begin
            model.forget_row(int'(target.bank), int'(write_access.data[9:0]));
          end
        end
      end
      if (read_state == CHANNEL_WAIT) begin
        if (!read_access.responded) begin
          read_access.core_reset_hit = 1'b1;
        end
      end
      pending = null;
      pending_commit_set = 1'b0;
      model.core_reset();
    end else if (!core_reset_want && core_rst_n !== 1'b1) begin
      core_rst_n = 1'b1;
      core_reset_active = 1'b0;
      core_reset_end = cycle;
    end
  endfunction

  function automatic void apply_cfg_reset();
    if (cfg_reset_want && cfg_rst_n === 1'b1) begin
      cfg_rst_n = 1'b0;
      cfg_reset_seen = 1'b1;
      cfg_reset_active = 1'b1;
      cfg_reset_start = cycle;
      axi_reset_abort();
    end else if (!cfg_reset_want && cfg_rst_n !== 1'b1) begin
      cfg_rst_n = 1'b1;
      cfg_reset_active = 1'b0;
      cfg_reset_end = cycle;
    end
  endfunction

  // The checks and drives of a cycle run once per falling edge in this block, and the run's
  // sequence waits on its event. Keeping them out of tick() stops them being copied into every
  // call site. The falling edge at time zero, which a random start of core_clk can give, is
  // skipped.
  logic bench_ready = 1'b0;
  event stepped;

  always @(negedge core_clk) begin
    if ($realtime > 0.0 && bench_ready === 1'b1 && !finished) begin
      cycle = cycle + 1;
      check_operands();
      check_header();
      apply_core_reset();
      commit_pending();
      if (cfg_clk) begin
        axi_step();
        apply_cfg_reset();
      end
      present_lookup();
      drive_header();
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        end_run();
      end
      -> stepped;
    end
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Access helpers

  function automatic axi_access new_write(logic [15:0] addr, logic [31:0] data,
                                      logic [3:0] strb = 4'hF);
    axi_access access;
    access = new();
    access.write = 1'b1;
    access.addr = addr;
    access.data = data;
    access.strb = strb;
    return access;
  endfunction

  function automatic axi_access new_read(logic [15:0] addr);
    axi_access access;
    access = new();
    access.addr = addr;
    return access;
  endfunction

  task automatic axi_wait(axi_access access);
    while (!access.done) begin
      tick();
    end
  endtask

  // until the last access is answered and packets presented from now on see its effect
  task automatic settle();
    while (axi_queue.size() > 0 || write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE
           || (pending != null && pending_commit_set)) begin
      tick();
    end
  endtask

  // Accesses below are queued, and the master offers them one after another while the run goes
  // on. The model is updated when the slave accepts each one.
  function automatic void cfg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_queue.push_back(new_write(addr, data, strb));
  endfunction

  function automatic void cfg_read(logic [15:0] addr);
    axi_queue.push_back(new_read(addr));
  endfunction

  task automatic cfg_read_value(logic [15:0] addr, output logic [31:0] value);
    axi_access access;
    access = new_read(addr);
    access.check = 1'b0;
    axi_queue.push_back(access);
    axi_wait(access);
    value = access.rdata;
  endtask

  function automatic void write_table(int table_index, logic [31:0] word);
    if (model.overhead[table_index] !== word) begin
      cfg_write(overhead_addr(table_index), word);
    end
  endfunction

  function automatic void write_format(int bank, int format, logic [319:0] value);
    for (int w = 0; w < FORMAT_WORDS; w++) begin
      if (model.formats[bank][format][32*w +: 32] !== value[32*w +: 32]) begin
        cfg_write(format_addr(bank, format, w), value[32*w +: 32]);
      end
    end
  endfunction

  // STAGE words that already hold the value are not written again
  function automatic void write_row(int bank, int row, logic [127:0] value);
    for (int w = 0; w < 4; w++) begin
      if (model.stage[bank][32*w +: 32] !== value[32*w +: 32]) begin
        cfg_write(stage_addr(bank, w), value[32*w +: 32]);
      end
    end
    cfg_write(row_cmd_addr(bank), row_cmd_word(1'b1, 10'(row)));
  endfunction

  function automatic void check_row(int bank, int row);
    cfg_write(row_cmd_addr(bank), row_cmd_word(1'b0, 10'(row)));
    for (int w = 0; w < 4; w++) begin
      cfg_read(readback_addr(bank, w));
    end
  endfunction

  task automatic read_row_value(int bank, int row, output logic [127:0] value);
    axi_access access;
    axi_access words [4];
    access = new_write(row_cmd_addr(bank), row_cmd_word(1'b0, 10'(row)));
    access.check = 1'b0;
    axi_queue.push_back(access);
    for (int w = 0; w < 4; w++) begin
      words[w] = new_read(readback_addr(bank, w));
      words[w].check = 1'b0;
      axi_queue.push_back(words[w]);
    end
    axi_wait(words[3]);
    for (int w = 0; w < 4; w++) begin
      value[32*w +: 32] = words[w].rdata;
    end
  endtask

  function automatic void check_registers();
    cfg_read(ADDR_STATUS);
    cfg_read(ADDR_ERROR_COUNT);
  endfunction

  // Format f of bank b fills slot group (b + f) mod 4 with an odd-step permutation of the row's
  // bytes, so any stripe of up to four banks reading one format never collides.
  function automatic logic [319:0] standard_format(int bank, int format);
    logic [319:0] value;
    int           group;
    int           step;
    value = '0;
    group = (bank + format) % 4;
    step = 2 * format + 1 + 4 * (bank % 2);
    for (int i = 0; i < 16; i++) begin
      value[5*(16*group + i) +: 5] = {1'b1, 4'((i * step + bank + 3 * format) % 16)};
    end
    return value;
  endfunction

  // Random sources, with every slot valid in the group that standard_format uses and a few
  // others. A stripe then seldom drives one slot from two banks, which would hide one bank's bits
  // behind the other's.
  function automatic logic [319:0] random_format(int bank, int format);
    logic [319:0] value;
    for (int s = 0; s < SLOTS; s++) begin
      logic in_group;
      in_group = s / 16 == (bank + format) % 4;
      value[5*s +: 5] = {in_group || random_below(100) < 4, 4'(random_below(16))};
    end
    return value;
  endfunction

  function automatic logic [319:0] rotated_format(int rotation);
    logic [319:0] value;
    for (int s = 0; s < SLOTS; s++) begin
      value[5*s +: 5] = {1'b1, 4'((s + rotation) % 16)};
    end
    return value;
  endfunction

  function automatic int workload_format_number(int bank);
    return bank < 4 ? 0 : bank < 6 ? 1 : bank == 6 ? 2 : 3;
  endfunction

  // eight slots per bank, so the eight banks fill the bus
  function automatic logic [319:0] workload_format(int bank);
    logic [319:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value[5*(8*bank + i) +: 5] = {1'b1, 4'((5 * i + bank) % 16)};
    end
    return value;
  endfunction

  function automatic void push_lookup(lookup_t set);
    script.push_back(set);
  endfunction

  // queued lookups, once the accesses before them are done
  task automatic drain();
    settle();
    traffic_mode = TRAFFIC_SCRIPT;
    while (script.size() > 0) begin
      tick();
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 3);
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_want = 1'b1;
    wait_cycles(length);
    core_reset_want = 1'b0;
    tick();
  endtask

  task automatic cfg_reset_pulse(int cfg_cycles);
    cfg_reset_want = 1'b1;
    tick();
    while (cfg_rst_n !== 1'b0) begin
      tick();
    end
    wait_cycles(2 * cfg_cycles);
    cfg_reset_want = 1'b0;
    while (cfg_rst_n !== 1'b1) begin
      tick();
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Workload tables: result 0 on a 4-row table over banks 0-3, result 1 on a 2-row table over
  // banks 4-5, results 2 and 3 on 1-row tables in banks 6 and 7

  localparam logic [9:0] WORKLOAD_ROW [RESULTS] = '{10'h040, 10'h150, 10'h260, 10'h370};

  function automatic void setup_workload(int entries, logic with_formats);
    int span;
    span = entries;
    write_table(0, overhead_word(1'b1, 1'b0, 2'd2, 3'd0, 2'd0, 3'd0, WORKLOAD_ROW[0],
                                 WORKLOAD_ROW[0] + 10'(entries - 1)));
    write_table(1, overhead_word(1'b1, 1'b0, 2'd1, 3'd0, 2'd1, 3'd4, WORKLOAD_ROW[1],
                                 WORKLOAD_ROW[1] + 10'(entries - 1)));
    write_table(2, overhead_word(1'b1, 1'b0, 2'd0, 3'd1, 2'd2, 3'd6, WORKLOAD_ROW[2],
                                 WORKLOAD_ROW[2] + 10'(entries - 1)));
    write_table(3, overhead_word(1'b1, 1'b1, 2'd0, 3'd0, 2'd3, 3'd7, WORKLOAD_ROW[3],
                                 WORKLOAD_ROW[3] + 10'(entries - 1)));
    if (with_formats) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        write_format(bank, workload_format_number(bank), workload_format(bank));
      end
    end
    for (int e = 0; e < entries; e++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        write_row(bank, int'(WORKLOAD_ROW[workload_format_number(bank)]) + e, random_row());
      end
    end

    // Every result hits every cycle, except those of banks 6 and 7 when there are fewer banks.
    generator_valid_percent = 100;
    for (int j = 0; j < RESULTS; j++) begin
      generator_hit_percent[j] = j < 2 || 4 + j < NUM_BANKS ? 100 : 0;
      generator_error_percent[j] = 0;
      generator_table[j] = j;
    end
    generator_ptr_base[0] = 0;
    generator_ptr_span[0] = span;
    generator_ptr_base[1] = 0;
    generator_ptr_span[1] = span;
    generator_ptr_base[2] = 0;
    generator_ptr_span[2] = 2 * span;
    generator_ptr_base[3] = int'(WORKLOAD_ROW[3]);
    generator_ptr_span[3] = span;
  endfunction

  // Every slot of every bank takes every source byte over four rounds, one in each of the shapes,
  // axi, errors and random runs. In round r, format f of each bank maps slot s to byte
  // (s + 4r + f) mod 16 with every slot valid. Each bank is read alone from a row and from its
  // complement, so every bit of every crossbar path is seen at 0 and at 1.
  task automatic sweep_sources(int round);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [127:0] value;
      value = random_row();
      write_row(bank, 'h3E0, value);
      write_row(bank, 'h3E1, ~value);
      for (int f = 0; f < FORMATS; f++) begin
        write_format(bank, f, rotated_format(4 * round + f));
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < TABLES; t++) begin
        write_table(t, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'(2 * pass + t / 8), 3'(t % 8),
                                     10'h3E0, 10'h3E1));
        push_lookup(single(t % RESULTS, t, 0));
        push_lookup(single((t + 1) % RESULTS, t, 1));
      end
      drain();
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int start;
    setup_workload(2, 1'b1);
    check_registers();
    settle();

    traffic_mode = TRAFFIC_GENERATED;
    tick();
    start = cycle;
    measure_from = start + LATENCY;
    measure_to = start + LATENCY + 2000;
    wait_cycles(2000);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 3);

    $display("FIGURE lookup_sets_per_cycle %0.4f",
             real'(measured_sets) / real'(measure_to - measure_from));
    $display("FIGURE bits_read_per_cycle %0.1f",
             128.0 * real'(measured_rows) / real'(measure_to - measure_from));
    if (measured_sets != measure_to - measure_from
        || measured_rows != NUM_BANKS * measured_sets) begin
      fail($sformatf("workload window of %0d cycles gave %0d sets and %0d rows",
                     measure_to - measure_from, measured_sets, measured_rows));
    end
    check_registers();
  endtask

  task automatic run_shapes();
    // table, indirect, size, shift, format, base bank, base row, limit
    int         shape [16][8];
    logic       format_used [NUM_BANKS][FORMATS];
    logic [9:0] base_row;
    logic [9:0] limit;

    shape[0]  = '{0,  0, 0, 0, 0, 0, 'h010, 'h011};
    shape[1]  = '{1,  0, 0, 1, 1, 1, 'h120, 'h120};
    shape[2]  = '{2,  0, 0, 2, 2, 2, 'h230, 'h230};
    shape[3]  = '{3,  0, 0, 3, 3, 3, 'h340, 'h340};
    shape[4]  = '{4,  0, 0, 4, 0, 4, 'h050, 'h051};
    shape[5]  = '{5,  1, 0, 2, 1, 5, 'h160, 'h160};
    shape[6]  = '{6,  1, 0, 0, 2, 6, 'h270, 'h270};
    shape[7]  = '{7,  0, 1, 0, 3, 7, 'h380, 'h381};
    shape[8]  = '{8,  0, 2, 0, 0, 5, 'h090, 'h090};
    shape[9]  = '{9,  1, 2, 0, 1, 2, 'h1A0, 'h1A0};
    shape[10] = '{10, 1, 1, 0, 2, 3, 'h2B0, 'h2B0};
    shape[11] = '{11, 0, 2, 0, 3, 6, 'h3C0, 'h3C0};
    shape[12] = '{12, 0, 1, 0, 0, 0, 'h0D0, 'h0D0};
    shape[13] = '{13, 1, 0, 4, 1, 7, 'h1E0, 'h1E0};
    shape[14] = '{14, 0, 0, 0, 2, 1, 'h300, 'h2FF};
    shape[15] = '{15, 1, 0, 1, 3, 4, 'h0E0, 'h0E0};

    // formats of every stripe
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int f = 0; f < FORMATS; f++) begin
        format_used[bank][f] = 1'b0;
      end
    end
    for (int t = 0; t < TABLES; t++) begin
      for (int k = 0; k < (1 << shape[t][2]); k++) begin
        format_used[(shape[t][5] + k) % NUM_BANKS][shape[t][4]] = 1'b1;
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int f = 0; f < FORMATS; f++) begin
        if (format_used[bank][f]) begin
          write_format(bank, f, standard_format(bank, f));
        end
      end
    end
    for (int t = 0; t < TABLES; t++) begin
      write_table(t, overhead_word(1'b1, 1'(shape[t][1]), 2'(shape[t][2]), 3'(shape[t][3]),
                                   2'(shape[t][4]), 3'(shape[t][5]), 10'(shape[t][6]),
                                   10'(shape[t][7])));
    end

    // rows read by in-range entries
    for (int t = 0; t < TABLES; t++) begin
      for (int row = shape[t][6]; row <= shape[t][7]; row++) begin
        for (int k = 0; k < (1 << shape[t][2]); k++) begin
          int bank;
          bank = (shape[t][5] + k) % NUM_BANKS;
          if (!model.row_known[bank][row]) begin
            write_row(bank, row, random_row());
          end
        end
      end
    end

    // every position and range edge
    for (int t = 0; t < TABLES; t++) begin
      int shift;
      int first;
      int last;
      shift = shape[t][3];
      base_row = 10'(shape[t][6]);
      limit = 10'(shape[t][7]);
      if (shape[t][1] != 0) begin
        first = int'(base_row) - 1;
        last = int'(limit) + 1;
      end else begin
        first = 0;
        last = int'(limit) - int'(base_row) + 1;
        if (last < 0) begin
          last = 1;
        end
      end
      for (int index = first; index <= last; index++) begin
        for (int position = 0; position < (1 << shift); position++) begin
          push_lookup(single((index + position + t) % RESULTS, t, (index << shift) | position));
        end
      end
    end

    // a direct index past 1,023 is never in range
    push_lookup(single(2, 0, 20'hFFFFF));
    push_lookup(single(1, 0, 20'h003F0));

    // several results in one packet
    push_lookup(add_hit(single(0, 11, 0), 3, 4, 17));
    push_lookup(add_hit(single(1, 12, 0), 2, 10, 'h2B0));
    push_lookup(add_hit(add_hit(single(3, 7, 1), 0, 3, 5), 2, 5, ('h160 << 2) | 3));
    drain();
    check_registers();

    sweep_sources(0);
    check_registers();
  endtask

  task automatic run_axi();
    axi_access       sent_write;
    axi_access       sent_read;
    logic [15:0] unmapped [16];

    // reset values
    cfg_read(ADDR_INFO);
    cfg_read(ADDR_STATUS);
    cfg_read(ADDR_ERROR_COUNT);
    for (int t = 0; t < TABLES; t++) begin
      cfg_read(overhead_addr(t));
    end

    // full and partial strobes
    cfg_write(overhead_addr(5), 32'hFFFF_FFFF);
    cfg_write(overhead_addr(5), 32'h1234_5678, 4'b0101);
    cfg_read(overhead_addr(5));
    cfg_write(overhead_addr(15) | 16'h0003, 32'hA5A5_0F0F, 4'b1010);
    cfg_read(overhead_addr(15));
    cfg_read(overhead_addr(15) | 16'h0002);
    cfg_write(ADDR_ERROR_COUNT, 32'hDEAD_BEEF);
    cfg_write(ADDR_ERROR_COUNT, 32'h0000_0000, 4'b0110);
    cfg_read(ADDR_ERROR_COUNT);
    cfg_write(ADDR_INFO, 32'hFFFF_FFFF);
    cfg_read(ADDR_INFO);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_read(ADDR_STATUS);
    cfg_write(ADDR_ERROR_COUNT, 32'h5A0F_3C96);
    cfg_read(ADDR_ERROR_COUNT);
    cfg_write(ADDR_ERROR_COUNT, 32'hA5F0_C369);
    cfg_read(ADDR_ERROR_COUNT);

    // every overhead bit at both values
    for (int t = 0; t < TABLES; t++) begin
      logic [31:0] value;
      value = random_word();
      cfg_write(overhead_addr(t), value);
      cfg_read(overhead_addr(t));
      cfg_write(overhead_addr(t), ~value);
      cfg_read(overhead_addr(t));
    end
    // Every byte enable of every format word of bank 5. Each byte is skipped by one write and
    // written by the next, with data that differs from what it holds.
    settle();
    for (int f = 0; f < FORMATS; f++) begin
      for (int w = 0; w < FORMAT_WORDS; w++) begin
        logic [31:0] value;
        value = model.formats[5][f][32*w +: 32];
        cfg_write(format_addr(5, f, w), ~value, 4'b0101);
        cfg_read(format_addr(5, f, w));
        value = merge_strobes(value, ~value, 4'b0101);
        cfg_write(format_addr(5, f, w), ~value, 4'b1010);
        cfg_read(format_addr(5, f, w));
      end
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cfg_write(format_addr(bank, bank % 4, 9), random_word());
      cfg_write(format_addr(bank, (bank + 1) % 4, 0), random_word(), 4'(1 << (bank % 4)));
      cfg_read(format_addr(bank, bank % 4, 9));
      cfg_read(format_addr(bank, (bank + 1) % 4, 0));
      cfg_write(stage_addr(bank, bank % 4), random_word(), 4'b1100);
      cfg_read(stage_addr(bank, bank % 4));
    end

    // every STAGE bit of every bank read back at 1 and at 0
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int w = 0; w < 4; w++) begin
        logic [31:0] value;
        value = random_word();
        cfg_write(stage_addr(bank, w), value);
        cfg_read(stage_addr(bank, w));
        cfg_write(stage_addr(bank, w), ~value);
        cfg_read(stage_addr(bank, w));
      end
    end

    // rows in every SRAM position
    for (int sram = 0; sram < 4; sram++) begin
      write_row(sram * 2, 256 * sram + 17 * sram + 5, random_row());
      write_row(sram * 2 + 1, 256 * sram + 255 - sram, random_row());
    end
    for (int sram = 0; sram < 4; sram++) begin
      check_row(sram * 2, 256 * sram + 17 * sram + 5);
      check_row(sram * 2 + 1, 256 * sram + 255 - sram);
    end

    // read-only and write-only registers
    cfg_write(readback_addr(6, 1), 32'h0);
    cfg_read(readback_addr(6, 1));
    cfg_read(row_cmd_addr(6));

    // ROW_CMD strobes
    write_row(0, 5, random_row());
    cfg_write(stage_addr(0, 0), 32'h0BAD_F00D);
    cfg_write(row_cmd_addr(0), row_cmd_word(1'b1, 10'd5), 4'b0000);
    check_row(0, 5);
    cfg_write(row_cmd_addr(0), row_cmd_word(1'b1, 10'h301), 4'b0001);
    cfg_write(row_cmd_addr(0), row_cmd_word(1'b0, 10'h301), 4'b1000);
    for (int w = 0; w < 4; w++) begin
      cfg_read(readback_addr(0, w));
    end
    cfg_write(row_cmd_addr(0), row_cmd_word(1'b0, 10'd5), 4'b0000);
    cfg_read(readback_addr(0, 0));

    // Unmapped addresses. Several of them alias a register if the decoder drops address bits.
    unmapped = '{16'h004C, 16'h0080, 16'h0440, 16'h1040, 16'h4000, 16'h7FFC, 16'h8028, 16'h803C,
                 16'h8110, 16'h8204, 16'h8310, 16'h8400, 16'h8500, 16'h8600, 16'h8700, 16'hFFFC};
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_read(unmapped[i]);
    end
    cfg_read(overhead_addr(0));
    cfg_read(overhead_addr(1));
    cfg_read(format_addr(0, 0, 0));
    cfg_read(stage_addr(0, 0));
    cfg_read(format_addr(7, 3, 9));
    cfg_read(ADDR_STATUS);
    check_row(0, 5);

    // write and read offered together
    sent_write = new_write(overhead_addr(9), 32'h0C0F_FEE5);
    sent_read = new_read(overhead_addr(9));
    sent_read.with_previous = 1'b1;
    axi_queue.push_back(sent_write);
    axi_queue.push_back(sent_read);
    axi_wait(sent_read);
    if (sent_read.rdata !== 32'h0C0F_FEE5) begin
      fail("the read offered with a write of the same address missed the new value");
    end
    sent_read = new_read(stage_addr(4, 2));
    sent_write = new_write(stage_addr(4, 2), 32'h7777_1111, 4'b0011);
    sent_write.with_previous = 1'b1;
    axi_queue.push_back(sent_read);
    axi_queue.push_back(sent_write);
    axi_wait(sent_read);

    // split AW and W, slow BREADY and RREADY
    sent_write = new_write(overhead_addr(10), 32'h1111_2222);
    sent_write.data_delay = 3;
    axi_queue.push_back(sent_write);
    sent_write = new_write(overhead_addr(11), 32'h3333_4444);
    sent_write.address_delay = 2;
    axi_queue.push_back(sent_write);
    sent_write = new_write(overhead_addr(12), 32'h5555_6666);
    sent_write.ready_delay = 5;
    axi_queue.push_back(sent_write);
    sent_read = new_read(overhead_addr(12));
    sent_read.ready_delay = 6;
    axi_queue.push_back(sent_read);
    sent_read = new_read(overhead_addr(10));
    sent_read.address_delay = 1;
    axi_queue.push_back(sent_read);
    for (int i = 0; i < 6; i++) begin
      axi_queue.push_back(new_read(overhead_addr(11)));
      axi_queue.push_back(new_write(stage_addr(i, 3), random_word()));
    end
    sent_read = new_read(stage_addr(5, 3));
    axi_queue.push_back(sent_read);
    axi_wait(sent_read);

    // lookups of a written table
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_format(bank, 1, standard_format(bank, 1));
    end
    write_row(2, 'h044, random_row());
    write_table(9, overhead_word(1'b1, 1'b0, 2'd0, 3'd2, 2'd1, 3'd2, 10'h044, 10'h044));
    for (int position = 0; position < 5; position++) begin
      push_lookup(single(position % RESULTS, 9, position));
    end
    drain();
    sweep_sources(1);
    check_registers();
  endtask

  task automatic run_errors();
    logic [31:0] count;
    axi_access       sent_write;
    int          from_accept;
    int          from_response;

    // usable tables
    write_table(0, overhead_word(1'b1, 1'b0, 2'd2, 3'd0, 2'd0, 3'd0, 10'h020, 10'h021));
    write_table(1, overhead_word(1'b1, 1'b0, 2'd1, 3'd0, 2'd1, 3'd2, 10'h120, 10'h120));
    write_table(2, overhead_word(1'b1, 1'b0, 2'd1, 3'd0, 2'd2, 3'd3, 10'h220, 10'h220));
    write_table(3, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'd4, 10'h320, 10'h320));
    write_table(4, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd3, 3'd5, 10'h030, 10'h030));
    write_table(13, overhead_word(1'b1, 1'b0, 2'd0, 3'd2, 2'd2, 3'd1, 10'h130, 10'h130));

    // tables that are not usable
    write_table(5, overhead_word(1'b0, 1'b0, 2'd0, 3'd0, 2'd0, 3'd6, 10'h000, 10'h3FF));
    write_table(6, overhead_word(1'b1, 1'b0, 2'd3, 3'd0, 2'd0, 3'd6, 10'h000, 10'h3FF));
    write_table(7, overhead_word(1'b1, 1'b0, 2'd0, 3'd5, 2'd0, 3'd6, 10'h000, 10'h3FF));
    write_table(8, overhead_word(1'b1, 1'b1, 2'd0, 3'd7, 2'd0, 3'd6, 10'h000, 10'h3FF));
    write_table(9, overhead_word(1'b1, 1'b0, 2'd1, 3'd1, 2'd0, 3'd6, 10'h000, 10'h3FF));
    write_table(10, overhead_word(1'b1, 1'b0, 2'd2, 3'd4, 2'd0, 3'd6, 10'h000, 10'h3FF));

    // range edges
    write_table(11, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd1, 3'd6, 10'h001, 10'h3FF));
    write_table(12, overhead_word(1'b1, 1'b1, 2'd0, 3'd2, 2'd2, 3'd7, 10'h100, 10'h101));

    // their formats
    write_format(0, 0, standard_format(0, 0));
    write_format(1, 0, standard_format(1, 0));
    write_format(1, 2, standard_format(1, 2));
    write_format(2, 0, standard_format(2, 0));
    write_format(2, 1, standard_format(2, 1));
    write_format(3, 0, standard_format(3, 0));
    write_format(3, 1, standard_format(3, 1));
    write_format(3, 2, standard_format(3, 2));
    write_format(4, 0, standard_format(4, 0));
    write_format(4, 2, standard_format(4, 2));
    write_format(5, 3, standard_format(5, 3));
    write_format(6, 1, standard_format(6, 1));
    write_format(7, 2, standard_format(7, 2));
    for (int bank = 0; bank < 4; bank++) begin
      write_row(bank, 'h020, random_row());
      write_row(bank, 'h021, random_row());
    end
    write_row(2, 'h120, random_row());
    write_row(3, 'h120, random_row());
    write_row(3, 'h220, random_row());
    write_row(4, 'h220, random_row());
    write_row(4, 'h320, random_row());
    write_row(5, 'h030, random_row());
    write_row(1, 'h130, random_row());
    write_row(6, 'h3FF, random_row());
    write_row(7, 'h100, random_row());
    write_row(7, 'h101, random_row());

    // table errors alone
    for (int t = 5; t <= 10; t++) begin
      push_lookup(single(t % RESULTS, t, 0));
    end
    begin
      lookup_t set;
      set = single(0, 5, 0);
      set.valid = 1'b0;
      push_lookup(set);
      set = add_hit(single(1, 3, 0), 2, 6, 0);
      set.valid = 1'b0;
      push_lookup(set);
    end
    drain();
    check_registers();

    // range errors alone
    push_lookup(single(0, 11, 'h3FE));
    push_lookup(single(1, 11, 'h3FF));
    push_lookup(single(2, 11, 'hFFFFF));
    push_lookup(single(3, 12, ('h0FF << 2) | 3));
    push_lookup(single(0, 12, ('h100 << 2) | 1));
    push_lookup(single(1, 12, ('h101 << 2) | 2));
    push_lookup(single(2, 12, 'h102 << 2));
    push_lookup(single(3, 0, 2));
    drain();
    check_registers();
    cfg_write(ADDR_STATUS, 32'h0000_0003);
    check_registers();

    // bank conflicts
    push_lookup(add_hit(single(0, 0, 0), 1, 1, 0));
    push_lookup(add_hit(single(0, 1, 0), 1, 2, 0));
    push_lookup(add_hit(single(0, 2, 0), 2, 0, 1));
    push_lookup(add_hit(single(1, 2, 0), 3, 3, 0));
    push_lookup(add_hit(add_hit(single(3, 0, 1), 2, 2, 0), 1, 1, 0));
    push_lookup(add_hit(single(0, 0, 5), 1, 1, 0));
    push_lookup(add_hit(single(0, 7, 0), 1, 3, 0));
    drain();
    check_registers();
    cfg_write(ADDR_STATUS, 32'h0000_0004, 4'b1110);
    cfg_read(ADDR_STATUS);
    cfg_write(ADDR_STATUS, 32'h0000_0004, 4'b0001);
    check_registers();

    // byte collisions in slots 0 to 15
    push_lookup(add_hit(single(0, 3, 0), 1, 4, 0));
    push_lookup(add_hit(single(2, 4, 0), 3, 13, 3));
    push_lookup(add_hit(add_hit(add_hit(single(0, 0, 1), 1, 3, 0), 2, 4, 0), 3, 13, 1));
    drain();
    check_registers();

    // several causes in one packet
    push_lookup(add_hit(add_hit(add_hit(single(0, 2, 0), 1, 4, 0), 2, 6, 0), 3, 11, 'h3FF));
    push_lookup(add_hit(add_hit(add_hit(single(0, 3, 0), 1, 2, 0), 2, 4, 0), 3, 12, 0));
    drain();
    check_registers();
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0001);
    check_registers();

    // ERROR_COUNT saturates
    cfg_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFE);
    for (int i = 0; i < 3; i++) begin
      push_lookup(single(i, 5, 0));
    end
    drain();
    check_registers();
    cfg_write(ADDR_ERROR_COUNT, 32'h0000_0000, 4'b1000);
    check_registers();

    // A write of ERROR_COUNT under a stream of error packets: the write lands at some edge
    // between its handshake and its response, and only increments after that edge count.
    cfg_write(ADDR_ERROR_COUNT, 32'h8000_0000);
    settle();
    generator_valid_percent = 100;
    for (int j = 0; j < RESULTS; j++) begin
      generator_hit_percent[j] = j == 0 ? 100 : 0;
      generator_table[j] = 5;
      generator_ptr_base[j] = 0;
      generator_ptr_span[j] = 1;
      generator_error_percent[j] = 0;
    end
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(20);
    sent_write = new_write(ADDR_ERROR_COUNT, 32'h0000_0100);
    axi_queue.push_back(sent_write);
    axi_wait(sent_write);
    wait_cycles(6);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 3);
    from_accept = 0;
    from_response = 0;
    for (int c = sent_write.accept_cycle - 2; c <= cycle; c++) begin
      if (error_shown[c % HISTORY]) begin
        from_accept = from_accept + 1;
        if (c >= sent_write.response_cycle) begin
          from_response = from_response + 1;
        end
      end
    end
    cfg_read_value(ADDR_ERROR_COUNT, count);
    if (count < 32'h100 + 32'(from_response) || count > 32'h100 + 32'(from_accept)) begin
      fail($sformatf("ERROR_COUNT written under errors reads %h, expected 0x100 plus %0d to %0d",
                     count, from_response, from_accept));
    end
    model.error_count = count;

    // STATUS cleared under errors
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(12);
    cfg_write(ADDR_STATUS, 32'h0000_0001);
    settle();
    wait_cycles(4);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 3);
    check_registers();

    // conflicts on every bank between every pair of results
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_row(bank, 'h3D0, random_row());
      write_format(bank, 0, standard_format(bank, 0));
      write_table(bank, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'(bank), 10'h3D0, 10'h3D0));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int i = 0; i < RESULTS; i++) begin
        for (int k = i + 1; k < RESULTS; k++) begin
          push_lookup(add_hit(single(i, bank, 0), k, bank, 0));
        end
      end
      push_lookup(add_hit(single(bank % RESULTS, bank, 0), (bank + 1) % RESULTS,
                          (bank + 1) % NUM_BANKS, 0));
    end
    drain();

    // conflicts at the last bank of 2-row and 4-row stripes from every base bank
    for (int size = 1; size <= 2; size++) begin
      for (int base = 0; base < NUM_BANKS; base++) begin
        write_table(8 + base, overhead_word(1'b1, 1'b0, 2'(size), 3'd0, 2'd0, 3'(base), 10'h3D0,
                                            10'h3D0));
      end
      for (int base = 0; base < NUM_BANKS; base++) begin
        push_lookup(add_hit(single(base % 3, 8 + base, 0), 3,
                            (base + (1 << size) - 1) % NUM_BANKS, 0));
        if (size == 1) begin
          push_lookup(add_hit(single(base % 3, 8 + base, 0), 3, (base + 2) % NUM_BANKS, 0));
        end
      end
      drain();
    end
    check_registers();
    sweep_sources(2);
  endtask

  // The packet of a conflict case worked out by hand, apart from the model's own claim loop:
  // owner[b] is the result that keeps bank b (-1 for none) and causes holds the stage 2
  // errors. The entries have shift 0. A class method is kept as one function by Verilator,
  // where a module function would be copied into every call site.
  class hand_check;
    static function packet_t packet(adf_model state, lookup_t set, int owner [NUM_BANKS],
                                    logic [3:0] causes);
      packet_t result;
      result = '0;
      result.valid = 1'b1;
      result.causes = causes;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic [31:0]  word;
        logic [9:0]   row;
        logic [127:0] value;
        logic [319:0] format;
        if (owner[bank] < 0) begin
          continue;
        end
        word = state.overhead[set.table_id[4*owner[bank] +: 4]];
        row = 10'(set.ptr[20*owner[bank] +: 20]);
        if (!word[1]) begin
          row = row + word[21:12];
        end
        value = state.rows[bank][row];
        format = state.formats[bank][word[8:7]];
        result.rows_read = result.rows_read + 4'd1;
        for (int s = 0; s < SLOTS; s++) begin
          if (format[5*s + 4]) begin
            result.causes[CAUSE_COLLISION] = result.causes[CAUSE_COLLISION] | result.byte_valid[s];
            result.byte_valid[s] = 1'b1;
            result.data[8*s +: 8] = result.data[8*s +: 8] | value[8*int'(format[5*s +: 4]) +: 8];
          end
        end
      end
      result.error = |result.causes;
      return result;
    endfunction
  endclass

  function automatic void conflict_case(lookup_t set, int owner [NUM_BANKS], logic [3:0] causes);
    packet_t by_hand;
    packet_t modelled;
    by_hand = hand_check::packet(model, set, owner, causes);
    modelled = model.lookup(set);
    if (modelled.causes !== by_hand.causes || modelled.rows_read !== by_hand.rows_read
        || modelled.byte_valid !== by_hand.byte_valid || modelled.data !== by_hand.data) begin
      fail($sformatf("hits %b on tables %h: the model gives %b and %0d rows, by hand %b and %0d",
                     set.hit, set.table_id, modelled.causes, modelled.rows_read, by_hand.causes,
                     by_hand.rows_read));
    end
    push_lookup(set);
  endfunction

  // owners of banks 0 to 3, with the other banks unread
  typedef int bank_owner_t [NUM_BANKS];

  function automatic bank_owner_t first_owners(int first [4]);
    bank_owner_t owner;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      owner[bank] = bank < 4 ? first[bank] : -1;
    end
    return owner;
  endfunction

  // Bank claims settled bank by bank, and results rejected in stage 2, which claim nothing
  task automatic run_conflicts();
    // one row in bank 3, four rows in banks 0-3, one row in bank 1, two rows in banks 2-3
    write_table(0, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'd3, 10'h2D0, 10'h2D1));
    write_table(1, overhead_word(1'b1, 1'b0, 2'd2, 3'd0, 2'd0, 3'd0, 10'h2D0, 10'h2D1));
    write_table(2, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd2, 3'd1, 10'h2D0, 10'h2D1));
    write_table(3, overhead_word(1'b1, 1'b1, 2'd1, 3'd0, 2'd1, 3'd2, 10'h2D0, 10'h2D1));

    // rejected, with fields that would claim banks 3, 1, 0 and 3
    write_table(5, overhead_word(1'b0, 1'b0, 2'd0, 3'd0, 2'd0, 3'd3, 10'h2D0, 10'h2D1));
    write_table(6, overhead_word(1'b1, 1'b0, 2'd3, 3'd0, 2'd0, 3'd1, 10'h2D0, 10'h2D1));
    write_table(7, overhead_word(1'b1, 1'b0, 2'd2, 3'd2, 2'd0, 3'd0, 10'h2D0, 10'h2D1));
    write_table(4, overhead_word(1'b1, 1'b1, 2'd0, 3'd0, 2'd0, 3'd3, 10'h2D1, 10'h2D1));

    for (int bank = 0; bank < 4; bank++) begin
      write_format(bank, 0, standard_format(bank, 0));
      write_row(bank, 'h2D0, random_row());
      write_row(bank, 'h2D1, random_row());
    end
    write_format(1, 2, standard_format(1, 2));
    write_format(2, 1, standard_format(2, 1));
    write_format(3, 1, standard_format(3, 1));
    settle();

    // The first five cases are conflicts, the first of them result 0 keeping bank 3, result 1
    // banks 0 to 2 and result 2 nothing. In the others, results rejected in stage 2 leave
    // their banks to higher ones.
    for (int c = 0; c < 11; c++) begin
      lookup_t    set;
      int         owner [NUM_BANKS];
      logic [3:0] causes;
      owner = first_owners('{-1, -1, -1, -1});
      causes = '0;
      case (c)
        0: begin
          set = add_hit(add_hit(single(0, 0, 1), 1, 1, 0), 2, 2, 0);
          owner = first_owners('{1, 1, 1, 0});
          causes = 4'b0100;
        end
        1: begin
          set = add_hit(add_hit(single(0, 1, 0), 1, 0, 1), 2, 2, 0);
          owner = first_owners('{0, 0, 0, 0});
          causes = 4'b0100;
        end
        2: begin
          set = add_hit(add_hit(single(3, 1, 1), 2, 0, 0), 1, 2, 1);
          owner = first_owners('{3, 1, 3, 2});
          causes = 4'b0100;
        end
        3: begin
          set = add_hit(add_hit(single(0, 3, 'h2D1), 1, 1, 0), 2, 0, 1);
          owner = first_owners('{1, 1, 0, 0});
          causes = 4'b0100;
        end
        4: begin
          set = add_hit(add_hit(add_hit(single(3, 3, 'h2D0), 2, 1, 1), 1, 2, 1), 0, 0, 0);
          owner = first_owners('{2, 1, 2, 0});
          causes = 4'b0100;
        end
        5: begin
          set = add_hit(single(0, 5, 0), 1, 0, 1);
          owner[3] = 1;
          causes = 4'b0001;
        end
        6: begin
          set = add_hit(single(0, 6, 0), 1, 2, 0);
          owner[1] = 1;
          causes = 4'b0001;
        end
        7: begin
          set = add_hit(add_hit(single(0, 7, 0), 1, 1, 1), 3, 0, 0);
          owner = first_owners('{1, 1, 1, 1});
          causes = 4'b0101;
        end
        8: begin
          set = add_hit(add_hit(single(0, 1, 2), 1, 0, 0), 2, 2, 1);
          owner = first_owners('{-1, 2, -1, 1});
          causes = 4'b0010;
        end
        9: begin
          set = add_hit(add_hit(single(0, 4, 'h2D0), 1, 3, 'h2D1), 2, 1, 0);
          owner = first_owners('{2, 2, 1, 1});
          causes = 4'b0110;
        end
        default: begin
          set = add_hit(add_hit(single(0, 5, 0), 1, 4, 'h2D2), 2, 0, 0);
          owner[3] = 2;
          causes = 4'b0011;
        end
      endcase
      conflict_case(set, owner, causes);
    end
    begin
      lookup_t set;
      set = add_hit(add_hit(single(0, 0, 1), 1, 1, 0), 2, 2, 0);
      set.valid = 1'b0;
      push_lookup(set);
    end
    drain();
    check_registers();
  endtask

  task automatic run_core_reset();
    axi_access access;
    axi_access status_read;
    logic [127:0] stage_value;

    setup_workload(1, 1'b1);
    write_table(8, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'd1, 10'h0FF, 10'h0FF));
    stage_value = random_row();
    for (int w = 0; w < 4; w++) begin
      cfg_write(stage_addr(1, w), stage_value[32*w +: 32]);
    end
    check_row(5, int'(WORKLOAD_ROW[1]));

    // errors to be cleared
    push_lookup(single(0, 0, 7));
    push_lookup(add_hit(single(0, 0, 0), 1, 8, 0));
    drain();
    check_registers();

    // reset during a queued row write
    settle();
    traffic_mode = TRAFFIC_GENERATED;
    generator_error_percent[2] = 20;
    wait_cycles(20);
    access = new_write(row_cmd_addr(1), row_cmd_word(1'b1, 10'h0FF));
    axi_queue.push_back(access);
    while (!access.accepted) begin
      tick();
    end
    wait_cycles(30);
    core_reset_pulse(20);
    if (!access.done || !access.core_reset_hit) begin
      fail("the row write cut by the core reset was not answered during the reset");
    end

    // first access and lookup after it
    status_read = new_read(ADDR_STATUS);
    axi_queue.push_back(status_read);
    wait_cycles(6);
    traffic_mode = TRAFFIC_IDLE;
    axi_wait(status_read);
    if (status_read.start_cycle > core_reset_end + 2) begin
      fail("the first access after the core reset was not offered in time");
    end
    wait_cycles(LATENCY + 3);
    check_registers();

    // cleared registers
    for (int t = 0; t < TABLES; t++) begin
      cfg_read(overhead_addr(t));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cfg_read(format_addr(bank, workload_format_number(bank), 40 * bank / 32));
      cfg_read(format_addr(bank, workload_format_number(bank), (40 * bank + 39) / 32));
    end
    for (int w = 0; w < 4; w++) begin
      cfg_read(stage_addr(1, w));
      cfg_read(stage_addr(7, w));
      cfg_read(readback_addr(5, w));
    end

    // SRAM rows kept
    write_table(0, overhead_word(1'b1, 1'b0, 2'd2, 3'd0, 2'd0, 3'd0, WORKLOAD_ROW[0],
                                 WORKLOAD_ROW[0]));
    write_table(1, overhead_word(1'b1, 1'b0, 2'd1, 3'd0, 2'd1, 3'd4, WORKLOAD_ROW[1],
                                 WORKLOAD_ROW[1]));
    write_table(2, overhead_word(1'b1, 1'b0, 2'd0, 3'd1, 2'd2, 3'd6, WORKLOAD_ROW[2],
                                 WORKLOAD_ROW[2]));
    write_table(3, overhead_word(1'b1, 1'b1, 2'd0, 3'd0, 2'd3, 3'd7, WORKLOAD_ROW[3],
                                 WORKLOAD_ROW[3]));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_format(bank, workload_format_number(bank), workload_format(bank));
    end
    generator_error_percent[2] = 0;
    settle();
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(40);
    traffic_mode = TRAFFIC_IDLE;
    check_row(6, int'(WORKLOAD_ROW[2]));
    settle();

    // access offered during a reset
    core_reset_want = 1'b1;
    wait_cycles(4);
    status_read = new_read(ADDR_ERROR_COUNT);
    axi_queue.push_back(status_read);
    wait_cycles(10);
    if (status_read.accepted) begin
      fail("an access was accepted while the core was in reset");
    end
    core_reset_want = 1'b0;
    tick();
    push_lookup(single(3, 3, int'(WORKLOAD_ROW[3])));
    push_lookup(single(1, 0, 0));
    traffic_mode = TRAFFIC_SCRIPT;
    axi_wait(status_read);
    drain();
    check_registers();
  endtask

  // Each case offers an access in one of the cfg_clk cycles before a core reset and holds it until
  // its handshake. READY may rise at the cfg_clk edge that begins the reset's first cycle, since
  // the port register has not seen the reset then, but at no later edge until the reset ends.
  localparam int READY_CASE_RESET_CYCLES = 16;

  function automatic void check_ready_in_reset(int reset_start, int reset_end, string what);
    if (cfg_clk && cycle > reset_start && cycle <= reset_end
        && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("%s: READY high in the cfg_clk cycle that starts %0d cycles after the reset",
                     what, cycle - reset_start));
    end
  endfunction

  task automatic core_reset_ready_case(logic cfg_phase, logic write, int lead);
    axi_access   access;
    logic [31:0] old_word;
    logic [31:0] value;
    int          cfg_parity;
    int          reset_start;
    int          reset_end;
    int          offer;
    int          ready_cycle;
    string       what;

    if (write) begin
      what = $sformatf("write offered %0d cycles before a core reset at phase %0d", lead,
                       cfg_phase);
    end else begin
      what = $sformatf("read offered %0d cycles before a core reset at phase %0d", lead,
                       cfg_phase);
    end

    // A write taken before a reset leaves STAGE undefined, so each case writes it first.
    old_word = random_word() | 32'h1;
    cfg_write(overhead_addr(0), old_word);
    cfg_write(stage_addr(0, 0), random_word());
    settle();
    wait_cycles(2);

    // Phase 0 presents the reset in the cycle before a cfg_clk edge, phase 1 in the cycle that
    // starts at one. The offer always starts at a cfg_clk edge.
    cfg_parity = cfg_clk ? cycle % 2 : (cycle + 1) % 2;
    reset_start = cycle + 16;
    if ((reset_start % 2 == cfg_parity) != cfg_phase) begin
      reset_start = reset_start + 1;
    end
    reset_end = reset_start + READY_CASE_RESET_CYCLES;
    offer = reset_start - lead;

    value = random_word();
    access = write ? new_write(stage_addr(0, 0), value) : new_read(overhead_addr(0));
    access.check = 1'b0;
    while (cycle < reset_start - 1) begin
      if (cycle == offer - 1) begin
        axi_queue.push_back(access);
      end
      tick();
    end
    if (offer == reset_start) begin
      axi_queue.push_back(access);
    end

    // the reset
    core_reset_want = 1'b1;
    while (cycle < reset_end - 1) begin
      tick();
      check_ready_in_reset(reset_start, reset_end, what);
    end
    core_reset_want = 1'b0;
    tick();
    check_ready_in_reset(reset_start, reset_end, what);
    if (core_reset_start != reset_start || core_reset_end != reset_end
        || access.start_cycle != offer) begin
      fail($sformatf("%s: reset in cycles %0d to %0d and offer in %0d, planned %0d to %0d and %0d",
                     what, core_reset_start, core_reset_end, access.start_cycle, reset_start,
                     reset_end, offer));
    end
    axi_wait(access);

    // outcome
    ready_cycle = access.accept_cycle - 2;
    if (ready_cycle <= reset_start) begin
      if (access.resp !== RESP_SLVERR
          && (access.resp !== RESP_OKAY || access.response_cycle > reset_start + 1)) begin
        fail($sformatf("%s: taken before the reset, answered %b in cycle %0d", what, access.resp,
                       access.response_cycle - reset_start));
      end
      if (ready_cycle < reset_start && access.resp === RESP_OKAY && !write
          && access.rdata !== old_word) begin
        fail($sformatf("%s: taken before the reset, read %h, expected %h", what, access.rdata,
                       old_word));
      end
    end else begin
      if (access.resp !== RESP_OKAY) begin
        fail($sformatf("%s: taken after the reset, answered %b", what, access.resp));
      end
      if (!write && access.rdata !== access.expected_data) begin
        fail($sformatf("%s: taken after the reset, read %h, expected %h", what, access.rdata,
                       access.expected_data));
      end
      if (write) begin
        cfg_read(stage_addr(0, 0));
      end
    end

    // lookups on the cleared table
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(2);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 3);
  endtask

  task automatic run_core_reset_ready();
    generator_valid_percent = 100;
    generator_hit_percent[0] = 100;
    generator_table[0] = 0;
    generator_ptr_base[0] = 0;
    generator_ptr_span[0] = 1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 5; step++) begin
          core_reset_ready_case(1'(phase), 1'(write), 2 * step + 1 - phase);
        end
      end
    end
    cfg_write(stage_addr(0, 0), random_word());
  endtask

  // The last bank's slice on the operand bus: alone, beside each other bank, sharing one slot
  // with each other bank in turn, and in a two-row entry that wraps to bank 0. Each packet is
  // worked out here from the rows and formats written, and must agree with the model.
  function automatic packet_t with_slice(packet_t packet, logic [127:0] value,
                                         logic [319:0] format);
    for (int s = 0; s < SLOTS; s++) begin
      if (format[5*s + 4]) begin
        packet.causes[CAUSE_COLLISION] = packet.causes[CAUSE_COLLISION] | packet.byte_valid[s];
        packet.byte_valid[s] = 1'b1;
        packet.data[8*s +: 8] = packet.data[8*s +: 8] | value[8*int'(format[5*s +: 4]) +: 8];
      end
    end
    packet.rows_read = packet.rows_read + 4'd1;
    packet.error = |packet.causes;
    return packet;
  endfunction

  function automatic void last_bank_case(lookup_t set, packet_t by_hand);
    packet_t modelled;
    modelled = model.lookup(set);
    if (modelled.causes !== by_hand.causes || modelled.rows_read !== by_hand.rows_read
        || modelled.byte_valid !== by_hand.byte_valid || modelled.data !== by_hand.data) begin
      fail($sformatf("hits %b on tables %h: the model gives %b and %0d rows, by hand %b and %0d",
                     set.hit, set.table_id, modelled.causes, modelled.rows_read, by_hand.causes,
                     by_hand.rows_read));
    end
    push_lookup(set);
  endfunction

  task automatic run_last_bank();
    int           last;
    logic [127:0] last_row;
    logic [127:0] rows [NUM_BANKS];
    logic [319:0] last_format;
    logic [319:0] alone_format [NUM_BANKS];
    logic [319:0] shared_format [NUM_BANKS];
    logic [319:0] wrap_format [2];
    packet_t      only_last;
    packet_t      by_hand;

    last = NUM_BANKS - 1;

    // row 5 of the last bank, aligned bytes 0 to 8 in slots 54 to 62
    last_row = random_row();
    write_row(last, 5, last_row);
    last_format = '0;
    for (int i = 0; i < 9; i++) begin
      last_format[5*(54 + i) +: 5] = {1'b1, 4'(i)};
    end
    write_format(last, 0, last_format);
    write_table(0, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'(last), 10'd5, 10'd5));

    // Bank b drives slots 4b to 4b + 3, and with format 1 also slot 54 + b.
    for (int b = 0; b < last; b++) begin
      rows[b] = random_row();
      write_row(b, 5, rows[b]);
      alone_format[b] = '0;
      for (int i = 0; i < 4; i++) begin
        alone_format[b][5*(4*b + i) +: 5] = {1'b1, 4'((3 * i + b) % 16)};
      end
      shared_format[b] = alone_format[b];
      shared_format[b][5*(54 + b) +: 5] = {1'b1, 4'(15 - b)};
      write_format(b, 2, alone_format[b]);
      write_format(b, 1, shared_format[b]);
      write_table(1 + b, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd2, 3'(b), 10'd5, 10'd5));
      write_table(8 + b, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd1, 3'(b), 10'd5, 10'd5));
    end

    // two rows from the last bank on, meeting bank 0 in slot 36
    wrap_format[0] = '0;
    wrap_format[1] = '0;
    for (int i = 0; i < 8; i++) begin
      wrap_format[0][5*(32 + i) +: 5] = {1'b1, 4'(15 - i)};
    end
    wrap_format[1][5*36 +: 5] = {1'b1, 4'd9};
    wrap_format[1][5*40 +: 5] = {1'b1, 4'd2};
    write_format(last, 3, wrap_format[0]);
    write_format(0, 3, wrap_format[1]);
    write_table(15, overhead_word(1'b1, 1'b0, 2'd1, 3'd0, 2'd3, 3'(last), 10'd5, 10'd5));
    settle();

    // lookups
    only_last = '0;
    only_last.valid = 1'b1;
    only_last = with_slice(only_last, last_row, last_format);
    for (int i = 0; i < 9; i++) begin
      if (!only_last.byte_valid[54 + i]
          || only_last.data[8*(54 + i) +: 8] !== last_row[8*i +: 8]) begin
        fail($sformatf("slot %0d is not row byte %0d", 54 + i, i));
      end
    end
    last_bank_case(single(0, 0, 0), only_last);
    for (int b = 0; b < last; b++) begin
      last_bank_case(add_hit(single(b % RESULTS, 0, 0), (b + 1) % RESULTS, 1 + b, 0),
                     with_slice(only_last, rows[b], alone_format[b]));
      last_bank_case(add_hit(single((b + 2) % RESULTS, 8 + b, 0), (b + 3) % RESULTS, 0, 0),
                     with_slice(only_last, rows[b], shared_format[b]));
    end
    by_hand = '0;
    by_hand.valid = 1'b1;
    by_hand = with_slice(by_hand, last_row, wrap_format[0]);
    by_hand = with_slice(by_hand, rows[0], wrap_format[1]);
    last_bank_case(single(3, 15, 0), by_hand);
    drain();
    check_registers();
  endtask

  task automatic run_cfg_reset();
    axi_access access;
    axi_access follow;

    setup_workload(1, 1'b1);
    settle();
    traffic_mode = TRAFFIC_GENERATED;
    generator_valid_percent = 90;
    generator_error_percent[0] = 5;
    wait_cycles(24);

    // reset in mid-traffic
    cfg_reset_pulse(10);
    follow = new_write(overhead_addr(9), 32'h1357_9BDF);
    axi_queue.push_back(follow);
    axi_queue.push_back(new_read(overhead_addr(9)));
    axi_queue.push_back(new_read(overhead_addr(2)));
    axi_wait(follow);
    if (follow.start_cycle > cfg_reset_end + 2) begin
      fail("the first access after the cfg reset was not offered in time");
    end
    settle();
    wait_cycles(30);

    // reset in mid-access
    access = new_read(format_addr(3, 0, 1));
    axi_queue.push_back(access);
    while (!access.accepted) begin
      tick();
    end
    cfg_reset_pulse(9);
    if (!access.aborted || access.responded) begin
      fail("the read in flight at the cfg reset was answered");
    end
    follow = new_read(overhead_addr(0));
    axi_queue.push_back(follow);
    axi_queue.push_back(new_write(overhead_addr(9), 32'h2468_ACE0));
    axi_queue.push_back(new_read(overhead_addr(9)));
    axi_wait(follow);
    wait_cycles(40);
    traffic_mode = TRAFFIC_IDLE;
    drain();
    check_registers();
  endtask

  task automatic run_r1();
    // Every format word of every bank is set to all ones, so a byte that misses a write or the
    // reset shows up as byte valids in the lookups below.
    setup_workload(1, 1'b1);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int f = 0; f < FORMATS; f++) begin
        for (int w = 0; w < FORMAT_WORDS; w++) begin
          cfg_write(format_addr(bank, f, w), 32'hFFFF_FFFF);
        end
      end
      cfg_write(row_cmd_addr(bank), row_cmd_word(1'b0, WORKLOAD_ROW[workload_format_number(bank)]));
    end
    for (int k = 0; k < 4; k++) begin
      write_row((4 + k) % NUM_BANKS, 'h3F0, random_row());
    end
    for (int f = 0; f < FORMATS; f++) begin
      write_table(8 + f, overhead_word(1'b1, 1'b0, 2'd2, 3'd0, 2'(f), 3'd0, WORKLOAD_ROW[0],
                                       WORKLOAD_ROW[0]));
      write_table(12 + f, overhead_word(1'b1, 1'b1, 2'd2, 3'd0, 2'(f), 3'd4, 10'h3F0, 10'h3F0));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int w = 0; w < 4; w++) begin
        cfg_write(stage_addr(bank, w), random_word());
      end
    end
    for (int t = 8; t < TABLES; t++) begin
      push_lookup(single(t % RESULTS, t, t < 12 ? 0 : 'h3F0));
    end
    drain();

    // the reset in mid-traffic
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(30);
    core_reset_pulse(10);
    traffic_mode = TRAFFIC_IDLE;

    // formerly enabled tables
    for (int t = 0; t < 4; t++) begin
      push_lookup(single(t, t, t == 3 ? int'(WORKLOAD_ROW[3]) : 0));
      push_lookup(single((t + 1) % RESULTS, t, 0));
    end
    push_lookup(add_hit(add_hit(add_hit(single(0, 0, 0), 1, 1, 0), 2, 2, 0), 3, 3,
                        WORKLOAD_ROW[3]));
    for (int t = 8; t < TABLES; t++) begin
      push_lookup(single(t % RESULTS, t, t < 12 ? 0 : 'h3F0));
    end
    drain();

    // empty formats
    for (int f = 0; f < FORMATS; f++) begin
      write_table(8 + f, overhead_word(1'b1, 1'b0, 2'd2, 3'd0, 2'(f), 3'd0, WORKLOAD_ROW[0],
                                       WORKLOAD_ROW[0]));
      write_table(12 + f, overhead_word(1'b1, 1'b1, 2'd2, 3'd0, 2'(f), 3'd4, 10'h3F0, 10'h3F0));
    end
    for (int t = 8; t < TABLES; t++) begin
      push_lookup(single(t % RESULTS, t, t < 12 ? 0 : 'h3F0));
    end
    drain();

    // cleared registers
    for (int t = 0; t < 8; t++) begin
      cfg_read(overhead_addr(t));
    end
    for (int f = 0; f < FORMATS; f++) begin
      for (int w = 0; w < FORMAT_WORDS; w++) begin
        cfg_read(format_addr(f + 2, f, w));
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int w = 0; w < 4; w++) begin
        cfg_read(stage_addr(bank, w));
      end
      cfg_read(readback_addr(bank, bank % 4));
    end
    check_registers();
  endtask

  task automatic run_r2();
    axi_access        row_write;
    axi_access        overhead_write;
    axi_access        status_read;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] seen;
    int           bank;
    int           row;

    setup_workload(1, 1'b1);
    write_table(9, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'd3, 10'h2F0, 10'h2F0));
    write_format(3, 0, workload_format(3));
    write_row(3, 'h2F0, random_row());
    push_lookup(single(2, 9, 0));
    drain();
    check_registers();

    // row write behind busy banks
    bank = 3;
    row = int'(WORKLOAD_ROW[0]);
    old_value = model.rows[bank][row];
    new_value = random_row();
    for (int w = 0; w < 4; w++) begin
      cfg_write(stage_addr(bank, w), new_value[32*w +: 32]);
    end
    settle();
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(10);
    row_write = new_write(row_cmd_addr(bank), row_cmd_word(1'b1, 10'(row)));
    axi_queue.push_back(row_write);
    while (!row_write.accepted) begin
      tick();
    end
    wait_cycles(20);
    cfg_reset_pulse(10);

    // write and read after the reset
    overhead_write = new_write(overhead_addr(9), overhead_word(1'b1, 1'b0, 2'd0, 3'd2, 2'd0, 3'd3,
                                                                10'h2F0, 10'h2F0));
    status_read = new_read(ADDR_STATUS);
    status_read.with_previous = 1'b1;
    axi_queue.push_back(overhead_write);
    axi_queue.push_back(status_read);
    wait_cycles(60);
    if (overhead_write.accepted || status_read.accepted) begin
      fail("an access was accepted while the core side still held the old row write");
    end

    // Lookups on the row being written may see either value until the write is known to be
    // done, so the traffic stops here and the row is resolved from its read-back.
    traffic_mode = TRAFFIC_IDLE;
    axi_wait(overhead_write);
    axi_wait(status_read);
    if (overhead_write.resp !== RESP_OKAY || status_read.resp !== RESP_OKAY) begin
      fail("the accesses after the cfg reset did not complete with OKAY");
    end
    read_row_value(bank, row, seen);
    if (seen !== old_value && seen !== new_value) begin
      fail($sformatf("row %h of bank %0d reads %h after the cut row write", row, bank, seen));
    end
    model.set_row(bank, row, seen);
    model.readback[bank] = seen;
    cfg_read(overhead_addr(9));
    for (int position = 0; position < 4; position++) begin
      push_lookup(single(position, 9, position));
    end
    push_lookup(single(0, 0, 0));
    drain();
    check_registers();
  endtask

  // A row write under the all-banks workload times out, leaves the row unchanged and sets
  // STATUS bit 4, and the next access works.
  task automatic row_write_timeout(int bank);
    axi_access    row_write;
    logic [127:0] new_value;
    int           table_index;
    int           row;

    table_index = workload_format_number(bank);
    row = int'(WORKLOAD_ROW[table_index]);
    new_value = ~model.rows[bank][row];
    for (int w = 0; w < 4; w++) begin
      cfg_write(stage_addr(bank, w), new_value[32*w +: 32]);
    end
    settle();
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(10);
    row_write = new_write(row_cmd_addr(bank), row_cmd_word(1'b1, 10'(row)));
    row_write.expect_timeout = 1'b1;
    axi_queue.push_back(row_write);
    axi_wait(row_write);
    cfg_read(ADDR_STATUS);
    cfg_read(stage_addr(bank, 1));
    settle();
    wait_cycles(10);
    traffic_mode = TRAFFIC_IDLE;
    drain();
    check_row(bank, row);
    push_lookup(single(bank % RESULTS, table_index, table_index == 3 ? row : 0));
    drain();
    cfg_write(ADDR_STATUS, 32'h0000_0010);
    check_registers();
  endtask

  // Banks 0, 5 and 6 are taken to their limit in run row_timeout.
  task automatic run_r3();
    int bank [5];
    bank = '{2, 1, 3, 4, NUM_BANKS - 1};
    setup_workload(1, 1'b1);
    for (int i = 0; i < 5; i++) begin
      row_write_timeout(bank[i]);
    end
  endtask

  // A row write on a bank that lookups keep busy, with the bank's first idle slot placed
  // relative to the last one that the command may use. That is the slot of the lookup set
  // presented 4,098 cycles after the last core cycle of the AW and W handshake, which here is
  // accept_cycle - 1.
  task automatic row_write_at_expiry(int bank, int shift);
    axi_access    row_write;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] seen;
    int           row;

    // a row that the traffic never reads, and a table that reads it
    row = 'h3C0 + bank;
    old_value = random_row();
    new_value = ~old_value;
    write_row(bank, row, old_value);
    write_table(8, overhead_word(1'b1, 1'b1, 2'd0, 3'd0, 2'(workload_format_number(bank)),
                                 3'(bank), 10'(row), 10'(row)));
    for (int w = 0; w < 4; w++) begin
      cfg_write(stage_addr(bank, w), new_value[32*w +: 32]);
    end
    settle();

    // every bank busy in every slot but one
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(10);
    row_write = new_write(row_cmd_addr(bank), row_cmd_word(1'b1, 10'(row)));
    row_write.expect_timeout = shift > 0;
    axi_queue.push_back(row_write);
    while (!row_write.accepted) begin
      tick();
    end
    quiet_bank = bank;
    quiet_cycle = row_write.accept_cycle - 1 + ROW_TIMEOUT_CYCLES + 2 + shift;
    axi_wait(row_write);
    traffic_mode = TRAFFIC_IDLE;
    quiet_cycle = -1;
    wait_cycles(LATENCY + 3);

    // the answer, the read-back and a lookup must tell the same story
    read_row_value(bank, row, seen);
    $display("%s: bank %0d, idle slot %0d from the last usable one: %s, row %s", test_name, bank,
             shift, row_write.resp === RESP_OKAY ? "OKAY" : row_write.resp === RESP_SLVERR
             ? "SLVERR" : "other", seen === new_value ? "written" : seen === old_value
             ? "unchanged" : "corrupt");
    if (!(row_write.resp === RESP_OKAY && seen === new_value)
        && !(row_write.resp === RESP_SLVERR && seen === old_value)) begin
      fail($sformatf("row write on bank %0d answered %b, and the row reads %h", bank,
                     row_write.resp, seen));
    end
    push_lookup(single(bank % RESULTS, 8, row));
    drain();
    check_registers();
    cfg_write(ADDR_STATUS, 32'h0000_0010);
  endtask

  // The idle slot one cycle before the last usable one, at it and one after it, on three banks
  // other than run r3's
  task automatic run_row_timeout();
    int bank [3];
    int shift [3];
    bank = '{0, NUM_BANKS - 2, 5};
    shift = '{-1, 0, 1};
    setup_workload(1, 1'b1);
    for (int i = 0; i < 3; i++) begin
      row_write_at_expiry(bank[i], shift[i]);
    end
    check_registers();
  endtask

  task automatic run_r5();
    write_table(0, overhead_word(1'b1, 1'b0, 2'd0, 3'd0, 2'd0, 3'd3, 10'h155, 10'h155));
    write_table(1, overhead_word(1'b1, 1'b1, 2'd0, 3'd1, 2'd0, 3'd3, 10'h255, 10'h255));
    write_format(3, 0, standard_format(3, 0));
    write_row(3, 'h155, '1);
    write_row(3, 'h255, '1);
    push_lookup(single(0, 0, 0));
    push_lookup(single(1, 1, 'h255 << 1));
    drain();
    write_row(3, 'h155, 128'h1 << 77);
    write_row(3, 'h255, 128'h1 << 5);
    push_lookup(single(2, 0, 0));
    push_lookup(single(3, 1, 'h255 << 1));
    push_lookup(single(0, 1, ('h255 << 1) | 1));
    drain();
    check_row(3, 'h155);
    check_row(3, 'h255);
    check_registers();
    address_walk();
  endtask

  // Row 0 and the eight rows with one address bit set, in every SRAM of a north and a south
  // bank, each with its own value, then one lookup of each. A stuck or swapped address bit
  // makes two of them share a word. Only the first STAGE word changes from row to row, and
  // each row is settled before the next so that the model's STAGE is current.
  task automatic address_walk();
    int bank [2];
    bank = '{0, 5};
    for (int i = 0; i < 2; i++) begin
      write_format(bank[i], 1, standard_format(bank[i], 1));
      write_table(4 + i, overhead_word(1'b1, 1'b1, 2'd0, 3'd0, 2'd1, 3'(bank[i]), 10'h000,
                                       10'h3FF));
      for (int sram = 0; sram < 4; sram++) begin
        for (int bit_index = -1; bit_index < 8; bit_index++) begin
          logic [127:0] value;
          int           row;
          row = 256 * sram + (bit_index < 0 ? 0 : 1 << bit_index);
          value = model.stage[bank[i]];
          value[31:0] = 32'(row) ^ random_word();
          write_row(bank[i], row, value);
          settle();
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int sram = 0; sram < 4; sram++) begin
        for (int bit_index = -1; bit_index < 8; bit_index++) begin
          push_lookup(single((bit_index + 1) % RESULTS, 4 + i,
                             256 * sram + (bit_index < 0 ? 0 : 1 << bit_index)));
        end
      end
    end
    drain();
  endtask

  task automatic run_r7();
    axi_access access;

    setup_workload(2, 1'b1);
    settle();

    // banks 4, 5 and 7 mostly idle
    generator_hit_percent[1] = 20;
    generator_hit_percent[3] = 0;
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(10);
    for (int i = 0; i < 6; i++) begin
      check_row(4 + i % 2, int'(WORKLOAD_ROW[1]) + i % 2);
      check_row(7, int'(WORKLOAD_ROW[3]) + i % 2);
    end

    // row write on an idle bank
    write_row(7, int'(WORKLOAD_ROW[3]), random_row());
    settle();
    generator_hit_percent[3] = 50;
    wait_cycles(40);
    generator_hit_percent[3] = 0;
    write_row(7, int'(WORKLOAD_ROW[3]) + 1, random_row());
    access = new_write(row_cmd_addr(5), row_cmd_word(1'b0, WORKLOAD_ROW[1] + 10'd1));
    axi_queue.push_back(access);
    axi_wait(access);
    generator_hit_percent[3] = 100;
    generator_hit_percent[1] = 0;
    for (int w = 0; w < 4; w++) begin
      cfg_read(readback_addr(5, w));
    end
    settle();

    // row accesses that wait a few cycles for an idle slot, on every bank
    for (int j = 0; j < RESULTS; j++) begin
      generator_hit_percent[j] = 75;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      check_row(bank, int'(WORKLOAD_ROW[workload_format_number(bank)]) + 1);
      write_row(bank, int'(WORKLOAD_ROW[workload_format_number(bank)]), random_row());
    end
    settle();
    wait_cycles(20);
    traffic_mode = TRAFFIC_IDLE;
    drain();
    check_registers();
  endtask

  // Another placement of a workload bank's eight slots, in the slots of banks 0 to 3
  function automatic logic [319:0] moved_format(int bank, int round);
    logic [319:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value[5*(8*((bank + round) % 4) + i) +: 5] = {1'b1, 4'((5 * i + bank + 3 * round) % 16)};
    end
    return value;
  endfunction

  // Formats changed under full traffic. Table 0 (banks 0 to 3) moves to a spare format with
  // one overhead write, so each packet must have the old format or the new one in all four
  // banks. A live format rewritten word by word must follow each word on its own.
  task automatic run_format_swap();
    setup_workload(2, 1'b1);
    settle();
    traffic_mode = TRAFFIC_GENERATED;
    wait_cycles(10);

    // spare format, then the switch
    for (int round = 1; round <= 4; round++) begin
      int          spare;
      logic [31:0] word;
      spare = round % FORMATS;
      for (int bank = 0; bank < 4; bank++) begin
        write_format(bank, spare, moved_format(bank, round));
      end
      settle();
      wait_cycles(LATENCY + 3);
      old_value_packets = 0;
      new_value_packets = 0;
      word = model.overhead[0];
      word[8:7] = 2'(spare);
      write_table(0, word);
      settle();
      wait_cycles(LATENCY + 3);
      $display("%s: table 0 to format %0d, packets in the write window: %0d old, %0d new",
               test_name, spare, old_value_packets, new_value_packets);
    end

    // word by word, each word with two partial writes
    for (int bank = 0; bank < 4; bank++) begin
      logic [319:0] value;
      int           live;
      live = int'(model.overhead[0][8:7]);
      value = moved_format(bank, 8);
      for (int w = 0; w < FORMAT_WORDS; w++) begin
        cfg_write(format_addr(bank, live, w), value[32*w +: 32], 4'b0011);
        cfg_write(format_addr(bank, live, w), value[32*w +: 32], 4'b1100);
      end
    end
    settle();
    wait_cycles(20);
    traffic_mode = TRAFFIC_IDLE;
    drain();
    check_registers();
  endtask

  localparam logic [9:0] RANDOM_ROW [8] = '{10'h0A0, 10'h0A1, 10'h1A2, 10'h1A3, 10'h2A4, 10'h2A5,
                                             10'h3A6, 10'h3A7};

  // Tables 0 to 7 are 4-row stripes. Table t reads format t / 2 in banks 0-3 or 4-7, from the row
  // pair in SRAM (t / 2 + turn) mod 4, so four turns take every format of every bank over every
  // SRAM.
  function automatic void write_stripe_table(int t, int turn);
    logic [31:0] noise;
    logic [9:0]  base_row;
    noise = random_word();
    base_row = RANDOM_ROW[2 * ((t / 2 + turn) % 4)];
    random_ptr_base[t] = noise[0] ? int'(base_row) : 0;
    random_ptr_span[t] = 2;
    write_table(t, overhead_word(1'b1, noise[0], 2'd2, 3'd0, 2'(t / 2), 3'(4 * (t % 2)), base_row,
                                 base_row + 10'd1));
  endfunction

  task automatic run_random();
    sweep_sources(3);

    // two rows per SRAM
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int r = 0; r < 8; r++) begin
        logic [127:0] value;
        value = model.stage[bank];
        value[32*random_below(4) +: 32] = random_word();
        value[32*random_below(4) +: 32] = random_word();
        write_row(bank, RANDOM_ROW[r], value);
      end
    end

    // random formats, read back
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int f = 0; f < FORMATS; f++) begin
        logic [319:0] value;
        value = random_format(bank, f);
        for (int w = 0; w < FORMAT_WORDS; w++) begin
          cfg_write(format_addr(bank, f, w), value[32*w +: 32]);
        end
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int i = 0; i < 5; i++) begin
        cfg_read(format_addr(bank, (bank + i) % FORMATS, 2 * i + bank % 2));
      end
    end

    // stripes, then random shapes of which some are not usable
    for (int t = 0; t < 8; t++) begin
      write_stripe_table(t, 0);
    end
    for (int t = 8; t < TABLES; t++) begin
      logic [31:0] noise;
      logic [1:0]  size;
      logic [2:0]  shift;
      logic [9:0]  base_row;
      logic [31:0] word;
      noise = random_word();
      size = 2'(random_below(3));
      shift = size == 0 ? 3'(random_below(5)) : 3'd0;
      base_row = RANDOM_ROW[2 * random_below(4)];
      word = overhead_word(1'b1, noise[0], size, shift, 2'(random_below(4)), 3'(random_below(8)),
                           base_row, base_row + 10'd1);
      random_ptr_base[t] = noise[0] ? int'(base_row) << shift : 0;
      random_ptr_span[t] = 2 << shift;
      if (random_below(100) < 15) begin
        word = random_word();
        if (table_usable(word)) begin
          word[0] = 1'b0;
        end
        random_ptr_span[t] = 0;
      end
      write_table(t, word);
    end

    // lookups mixed with accesses
    settle();
    traffic_mode = TRAFFIC_RANDOM;
    for (int i = 0; i < 40; i++) begin
      int choice;
      if (i % 10 == 9) begin
        for (int t = 0; t < 8; t++) begin
          write_stripe_table(t, i / 10 + 1);
        end
      end
      choice = random_below(6);
      case (choice)
        0: cfg_read(ADDR_STATUS);
        1: cfg_read(ADDR_ERROR_COUNT);
        2: write_row(random_below(NUM_BANKS), RANDOM_ROW[random_below(8)], random_row());
        3: check_row(random_below(NUM_BANKS), RANDOM_ROW[random_below(8)]);
        4: begin
          logic [319:0] value;
          int           bank;
          int           f;
          int           w;
          bank = random_below(NUM_BANKS);
          f = random_below(FORMATS);
          w = random_below(FORMAT_WORDS);
          value = random_format(bank, f);
          cfg_write(format_addr(bank, f, w), value[32*w +: 32]);
        end
        default: begin
          int t;
          logic [31:0] word;
          t = 8 + random_below(8);
          word = model.overhead[t];
          if (table_usable(word)) begin
            word[8:7] = 2'(random_below(4));
            write_table(t, word);
          end
        end
      endcase
      settle();
      wait_cycles(random_below(20));
    end
    traffic_mode = TRAFFIC_IDLE;
    drain();
    check_registers();
  endtask

  //--------------------------------------------------------------------------------------------
  // Start and end of a run

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "shapes": run_shapes();
      "axi": run_axi();
      "errors": run_errors();
      "conflicts": run_conflicts();
      "core_reset": run_core_reset();
      "core_reset_ready": run_core_reset_ready();
      "last_bank": run_last_bank();
      "cfg_reset": run_cfg_reset();
      "r1": run_r1();
      "r2": run_r2();
      "r3": run_r3();
      "row_timeout": run_row_timeout();
      "r5": run_r5();
      "r7": run_r7();
      "format_swap": run_format_swap();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic void end_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%s: %0d cycles, %0d packets (%0d with op_error), %0d rows, %0d slots, %0d accesses",
             run_name, cycle, packets_seen, error_packets_seen, rows_seen, slots_seen,
             accesses_seen);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failures", run_name, failures);
      $display("BENCH FAIL");
      $error("%s failed", run_name);
    end
    $finish;
  endfunction

  task automatic finish_run();
    settle();
    drain();
    if (axi_queue.size() > 0 || write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE) begin
      fail("AXI accesses left over at the end of the run");
    end
    if (in_flight.size() > 0) begin
      fail($sformatf("%0d packets never appeared on op_", in_flight.size()));
    end
    if (max_latency == 0) begin
      fail("no packet was seen");
    end
    end_run();
  endtask

  initial begin
    run_name = "workload";
    void'($value$plusargs("test=%s", run_name));
    test_name = run_name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    cycle_limit = TEST_CYCLES;

    cycle = 0;
    failures = 0;
    finished = 1'b0;
    model = new();
    pending = null;
    pending_start = 0;
    pending_commit = 0;
    pending_commit_set = 1'b0;
    for (int i = 0; i < RING; i++) begin
      expect_kind[i] = EXPECT_NONE;
      expect_first[i] = '0;
      expect_second[i] = '0;
      expect_either[i] = 1'b0;
      expect_presented[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      status_history[i] = '0;
      count_history[i] = '0;
      error_shown[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      hv_history[i] = '0;
    end
    in_flight.delete();
    max_latency = 0;
    old_value_packets = 0;
    new_value_packets = 0;
    quiet_cycle = -1;
    quiet_bank = 0;
    packets_seen = 0;
    error_packets_seen = 0;
    rows_seen = 0;
    slots_seen = 0;
    accesses_seen = 0;
    measure_from = 0;
    measure_to = 0;
    measured_sets = 0;
    measured_rows = 0;
    traffic_mode = TRAFFIC_IDLE;
    script.delete();
    generator_valid_percent = 0;
    for (int j = 0; j < RESULTS; j++) begin
      generator_hit_percent[j] = 0;
      generator_table[j] = 0;
      generator_ptr_base[j] = 0;
      generator_ptr_span[j] = 1;
      generator_error_percent[j] = 0;
    end
    for (int t = 0; t < TABLES; t++) begin
      random_ptr_base[t] = 0;
      random_ptr_span[t] = 0;
    end
    axi_queue.delete();
    write_access = null;
    read_access = null;
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
    outstanding_before = 1'b0;
    judge_axi = 1'b0;
    judge_axi_from = 0;
    hv_judge_from = 0;
    power_up_done = 1'b0;

    // power-up
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_want = 1'b1;
    cfg_reset_want = 1'b1;
    core_reset_seen = 1'b1;
    core_reset_active = 1'b1;
    core_reset_start = 0;
    core_reset_end = 0;
    cfg_reset_seen = 1'b0;
    cfg_reset_active = 1'b0;
    cfg_reset_start = 0;
    cfg_reset_end = 0;
    mr_valid = 1'b0;
    mr_hit = '0;
    mr_ptr = '0;
    mr_table = '0;
    hv_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    bench_ready = 1'b1;

    // Both resets are held for 20 core cycles. AXI outputs are judged only after the cfg
    // reset has ended, because the flops start from random states in gate-level runs.
    wait_cycles(20);
    core_reset_want = 1'b0;
    cfg_reset_want = 1'b0;
    while (cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      tick();
    end
    power_up_done = 1'b1;
    hv_judge_from = cycle + 2;
    judge_axi_from = cycle + 4;
    wait_cycles(6);

    // A run can chain tests, named with commas between them, one after another in one
    // simulation. Each test gets its own cycle budget.
    begin
      string tests [$];
      int    first;
      first = 0;
      for (int i = 0; i <= run_name.len(); i++) begin
        if (i == run_name.len() || run_name.getc(i) == ",") begin
          tests.push_back(run_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (tests[i]) begin
        test_name = tests[i];
        cycle_limit = cycle + TEST_CYCLES;
        run_test();
        settle();
        drain();
      end
    end
    finish_run();
  end

endmodule
