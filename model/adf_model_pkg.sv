// Reference model of the Yreka-ADF lookup function and register map
package adf_model_pkg;

  // The model keeps its own bank count rather than importing the RTL package, because it must
  // not follow a change of the design by accident.
  localparam int NUM_BANKS = 8;

  localparam int TABLES = 16;
  localparam int RESULTS = 4;
  localparam int FORMATS = 4;
  localparam int FORMAT_WORDS = 10;
  localparam int BANK_ROWS = 1024;
  localparam int SLOTS = 64;
  localparam int ROW_BYTES = 16;
  localparam int ROW_TIMEOUT_CYCLES = 4096;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // top registers
  localparam logic [15:0] ADDR_OVERHEAD = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0040;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h0044;
  localparam logic [15:0] ADDR_INFO = 16'h0048;

  // bank windows and their offsets
  localparam logic [15:0] ADDR_BANK_BASE = 16'h8000;
  localparam logic [15:0] BANK_WINDOW_SIZE = 16'h1000;
  localparam logic [15:0] OFFSET_FORMAT = 16'h000;
  localparam logic [15:0] FORMAT_STRIDE = 16'h040;
  localparam logic [15:0] OFFSET_STAGE = 16'h100;
  localparam logic [15:0] OFFSET_ROW_CMD = 16'h200;
  localparam logic [15:0] OFFSET_READBACK = 16'h300;

  // error causes, numbered as their STATUS bits
  localparam int CAUSE_TABLE = 0;
  localparam int CAUSE_RANGE = 1;
  localparam int CAUSE_CONFLICT = 2;
  localparam int CAUSE_COLLISION = 3;
  localparam int STATUS_TIMEOUT = 4;

  typedef struct packed {
    logic        valid;
    logic [3:0]  hit;
    logic [79:0] ptr;
    logic [15:0] table_id;
  } lookup_t;

  typedef struct packed {
    logic         valid;
    logic         error;
    logic [3:0]   causes;
    logic [3:0]   rows_read;
    logic         unknown_row;
    logic [63:0]  byte_valid;
    logic [511:0] data;
  } packet_t;

  typedef enum logic [3:0] {
    REG_UNMAPPED,
    REG_OVERHEAD,
    REG_STATUS,
    REG_ERROR_COUNT,
    REG_INFO,
    REG_FORMAT,
    REG_STAGE,
    REG_ROW_CMD,
    REG_READBACK
  } reg_kind_t;

  typedef struct packed {
    reg_kind_t   kind;
    logic [3:0]  bank;
    logic [3:0]  index;
    logic [3:0]  word;
  } reg_decode_t;

  // overhead word fields
  function automatic logic [31:0] overhead_word(logic enable, logic indirect, logic [1:0] size,
                                                logic [2:0] shift, logic [1:0] format,
                                                logic [2:0] base_bank, logic [9:0] base_row,
                                                logic [9:0] limit);
    return {limit, base_row, base_bank, format, shift, size, indirect, enable};
  endfunction

  function automatic logic table_usable(logic [31:0] word);
    logic [1:0] size;
    logic [2:0] shift;
    size = word[3:2];
    shift = word[6:4];
    return word[0] && size != 2'd3 && shift <= 3'd4 && (shift == 3'd0 || size == 2'd0)
           && int'(word[11:9]) < NUM_BANKS;
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data,
                                                logic [3:0] strb);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strb[i]) begin
        value[8*i +: 8] = data[8*i +: 8];
      end
    end
    return value;
  endfunction

  function automatic reg_decode_t decode(logic [15:0] addr);
    reg_decode_t result;
    logic [11:0] offset;
    result = '0;
    result.kind = REG_UNMAPPED;

    // top space
    if (!addr[15]) begin
      if (addr[14:6] == '0) begin
        result.kind = REG_OVERHEAD;
        result.index = addr[5:2];
      end else if (addr[14:2] == ADDR_STATUS[14:2]) begin
        result.kind = REG_STATUS;
      end else if (addr[14:2] == ADDR_ERROR_COUNT[14:2]) begin
        result.kind = REG_ERROR_COUNT;
      end else if (addr[14:2] == ADDR_INFO[14:2]) begin
        result.kind = REG_INFO;
      end
      return result;
    end

    // bank windows
    if (int'(addr[14:12]) >= NUM_BANKS) begin
      return result;
    end
    result.bank = {1'b0, addr[14:12]};
    offset = {addr[11:2], 2'b00};
    if (offset[11:8] == 4'h0 && offset[5:2] < FORMAT_WORDS) begin
      result.kind = REG_FORMAT;
      result.index = {2'b00, offset[7:6]};
      result.word = offset[5:2];
    end else if (offset[11:4] == OFFSET_STAGE[11:4]) begin
      result.kind = REG_STAGE;
      result.word = {2'b00, offset[3:2]};
    end else if (offset == OFFSET_ROW_CMD[11:0]) begin
      result.kind = REG_ROW_CMD;
    end else if (offset[11:4] == OFFSET_READBACK[11:4]) begin
      result.kind = REG_READBACK;
      result.word = {2'b00, offset[3:2]};
    end
    return result;
  endfunction

  function automatic logic [15:0] overhead_addr(int table_index);
    return ADDR_OVERHEAD + 16'(4 * table_index);
  endfunction

  function automatic logic [15:0] format_addr(int bank, int format, int word);
    return ADDR_BANK_BASE + 16'(bank) * BANK_WINDOW_SIZE + OFFSET_FORMAT
           + 16'(format) * FORMAT_STRIDE + 16'(4 * word);
  endfunction

  function automatic logic [15:0] stage_addr(int bank, int word);
    return ADDR_BANK_BASE + 16'(bank) * BANK_WINDOW_SIZE + OFFSET_STAGE + 16'(4 * word);
  endfunction

  function automatic logic [15:0] row_cmd_addr(int bank);
    return ADDR_BANK_BASE + 16'(bank) * BANK_WINDOW_SIZE + OFFSET_ROW_CMD;
  endfunction

  function automatic logic [15:0] readback_addr(int bank, int word);
    return ADDR_BANK_BASE + 16'(bank) * BANK_WINDOW_SIZE + OFFSET_READBACK + 16'(4 * word);
  endfunction

  function automatic logic [31:0] row_cmd_word(logic write, logic [9:0] row);
    return {15'd0, write, 6'd0, row};
  endfunction

  // lookup and configuration state
  class adf_model;

    logic [31:0]  overhead [TABLES];
    logic [319:0] formats [NUM_BANKS][FORMATS];
    logic [127:0] stage [NUM_BANKS];
    logic [127:0] readback [NUM_BANKS];
    logic [127:0] rows [NUM_BANKS][BANK_ROWS];
    logic         row_known [NUM_BANKS][BANK_ROWS];
    logic [4:0]   status;
    logic [31:0]  error_count;

    function new();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int row = 0; row < BANK_ROWS; row++) begin
          rows[bank][row] = '0;
          row_known[bank][row] = 1'b0;
        end
      end
      core_reset();
    endfunction

    // SRAM rows survive a core reset
    function void core_reset();
      for (int t = 0; t < TABLES; t++) begin
        overhead[t] = '0;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int f = 0; f < FORMATS; f++) begin
          formats[bank][f] = '0;
        end
        stage[bank] = '0;
        readback[bank] = '0;
      end
      status = '0;
      error_count = '0;
    endfunction

    function adf_model copy();
      adf_model other;
      other = new();
      other.overhead = overhead;
      other.formats = formats;
      other.stage = stage;
      other.readback = readback;
      other.rows = rows;
      other.row_known = row_known;
      other.status = status;
      other.error_count = error_count;
      return other;
    endfunction

    function void set_row(int bank, int row, logic [127:0] value);
      rows[bank][row] = value;
      row_known[bank][row] = 1'b1;
    endfunction

    function void forget_row(int bank, int row);
      row_known[bank][row] = 1'b0;
    endfunction

    function packet_t lookup(lookup_t set);
      packet_t      packet;
      int           owner [NUM_BANKS];
      logic [9:0]   bank_row [NUM_BANKS];
      logic [3:0]   bank_offset [NUM_BANKS];
      logic [1:0]   bank_format [NUM_BANKS];
      logic [7:0]   aligned [ROW_BYTES];
      logic [7:0]   slot_bytes [SLOTS];

      packet = '0;
      packet.valid = set.valid;
      if (!set.valid) begin
        return packet;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        owner[bank] = -1;
        bank_row[bank] = '0;
        bank_offset[bank] = '0;
        bank_format[bank] = '0;
      end

      // addresses and bank claims, lowest result first
      for (int j = 0; j < RESULTS; j++) begin
        logic [31:0] word;
        logic [19:0] ptr;
        logic [19:0] index;
        logic [19:0] position;
        logic [20:0] row;
        logic        in_range;
        int          shift;
        int          offset;

        if (!set.hit[j]) begin
          continue;
        end
        word = overhead[set.table_id[4*j +: 4]];
        if (!table_usable(word)) begin
          packet.causes[CAUSE_TABLE] = 1'b1;
          continue;
        end

        shift = int'(word[6:4]);
        ptr = set.ptr[20*j +: 20];
        index = ptr >> shift;
        position = ptr & ((20'd1 << shift) - 20'd1);
        if (word[1]) begin
          row = {1'b0, index};
          in_range = row >= {11'd0, word[21:12]} && row <= {11'd0, word[31:22]};
        end else begin
          row = {11'd0, word[21:12]} + {1'b0, index};
          in_range = row <= {11'd0, word[31:22]};
        end
        if (!in_range) begin
          packet.causes[CAUSE_RANGE] = 1'b1;
          continue;
        end

        offset = int'(position) * (ROW_BYTES >> shift);
        for (int k = 0; k < (1 << word[3:2]); k++) begin
          int bank;
          bank = (int'(word[11:9]) + k) % NUM_BANKS;
          if (owner[bank] < 0) begin
            owner[bank] = j;
            bank_row[bank] = row[9:0];
            bank_offset[bank] = 4'(offset);
            bank_format[bank] = word[8:7];
          end else begin
            packet.causes[CAUSE_CONFLICT] = 1'b1;
          end
        end
      end

      // alignment, formats and merge
      for (int s = 0; s < SLOTS; s++) begin
        slot_bytes[s] = '0;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic [127:0] row_value;
        logic [319:0] format;
        if (owner[bank] < 0) begin
          continue;
        end
        if (!row_known[bank][bank_row[bank]]) begin
          packet.unknown_row = 1'b1;
        end
        row_value = rows[bank][bank_row[bank]];
        for (int i = 0; i < ROW_BYTES; i++) begin
          int source;
          source = i + int'(bank_offset[bank]);
          aligned[i] = source < ROW_BYTES ? row_value[8*source +: 8] : 8'd0;
        end
        format = formats[bank][bank_format[bank]];
        packet.rows_read = packet.rows_read + 4'd1;
        for (int s = 0; s < SLOTS; s++) begin
          logic [4:0] field;
          field = format[5*s +: 5];
          if (field[4]) begin
            if (packet.byte_valid[s]) begin
              packet.causes[CAUSE_COLLISION] = 1'b1;
            end
            packet.byte_valid[s] = 1'b1;
            slot_bytes[s] = slot_bytes[s] | aligned[field[3:0]];
          end
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        packet.data[8*s +: 8] = slot_bytes[s];
      end

      packet.error = |packet.causes;
      return packet;
    endfunction

    // STATUS and ERROR_COUNT after a packet is shown
    function void account(packet_t packet);
      if (!packet.valid || !packet.error) begin
        return;
      end
      status[3:0] = status[3:0] | packet.causes;
      if (error_count != '1) begin
        error_count = error_count + 32'd1;
      end
    endfunction

    // A timed-out row command leaves the row and READBACK alone.
    function logic [1:0] write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                               logic timed_out = 1'b0);
      reg_decode_t target;
      int          bank;
      int          word;
      target = decode(addr);
      bank = int'(target.bank);
      word = int'(target.word);
      case (target.kind)
        REG_OVERHEAD: begin
          overhead[target.index] = merge_strobes(overhead[target.index], data, strb);
        end
        REG_STATUS: begin
          if (strb[0]) begin
            status = status & ~data[4:0];
          end
        end
        REG_ERROR_COUNT: begin
          error_count = merge_strobes(error_count, data, strb);
        end
        REG_FORMAT: begin
          formats[bank][target.index][32*word +: 32]
            = merge_strobes(formats[bank][target.index][32*word +: 32], data, strb);
        end
        REG_STAGE: begin
          stage[bank][32*word +: 32] = merge_strobes(stage[bank][32*word +: 32], data, strb);
        end
        REG_ROW_CMD: begin
          if (strb != '0) begin
            if (timed_out) begin
              status[STATUS_TIMEOUT] = 1'b1;
              return RESP_SLVERR;
            end
            if (data[16]) begin
              set_row(bank, int'(data[9:0]), stage[bank]);
            end else begin
              readback[bank] = rows[bank][data[9:0]];
            end
          end
        end
        REG_UNMAPPED: begin
          return RESP_DECERR;
        end
        default: begin
        end
      endcase
      return RESP_OKAY;
    endfunction

    function logic [1:0] read(logic [15:0] addr, output logic [31:0] data);
      reg_decode_t target;
      int          bank;
      int          word;
      target = decode(addr);
      bank = int'(target.bank);
      word = int'(target.word);
      data = '0;
      case (target.kind)
        REG_OVERHEAD: data = overhead[target.index];
        REG_STATUS: data = {27'd0, status};
        REG_ERROR_COUNT: data = error_count;
        REG_INFO: data = 32'(NUM_BANKS);
        REG_FORMAT: data = formats[bank][target.index][32*word +: 32];
        REG_STAGE: data = stage[bank][32*word +: 32];
        REG_READBACK: data = readback[bank][32*word +: 32];
        REG_UNMAPPED: return RESP_DECERR;
        default: data = '0;
      endcase
      return RESP_OKAY;
    endfunction

  endclass

endpackage
