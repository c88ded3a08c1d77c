// Reference model of the ZigzagHeron-NMA jobs, records and register map
package nma_model_pkg;

  // tile registers
  localparam int KIND = 0;
  localparam int ROWS = 1;
  localparam int S0_ADDR = 2;
  localparam int S0_FORMAT = 3;
  localparam int S1_ADDR = 4;
  localparam int S1_FORMAT = 5;
  localparam int RES_ADDR = 6;
  localparam int RES_FORMAT = 7;
  localparam int PRED = 8;
  localparam int LO = 9;
  localparam int HI = 10;
  localparam int LIST0 = 11;
  localparam int START = 19;
  localparam int STATUS = 20;
  localparam int QUALIFIED = 21;
  localparam int GROUPS = 22;
  localparam int UNPLACED = 23;
  localparam int JOB_REGISTERS = 19;
  localparam int TILE_REGISTERS = 24;

  // ring master registers
  localparam int MASTER = 4;
  localparam int PENDING = 0;
  localparam int CLEAR = 1;
  localparam int ID = 2;
  localparam int MAP_VERSION = 1;

  // header fields
  localparam int HEADER_READ = 15;
  localparam int HEADER_DONE = 14;
  localparam int HEADER_REFUSED = 13;

  // aggregate table
  localparam int BANKS = 4;
  localparam int BANK_ENTRIES = 128;

  localparam int unsigned ROWS_LIMIT = 32'h01FF_FFFF;

  function automatic bit [15:0] header(bit read, int node, int index, int tag);
    bit [15:0] word;
    word = '0;
    word[15] = read;
    word[12:10] = node[2:0];
    word[9:5] = index[4:0];
    word[4:0] = tag[4:0];
    return word;
  endfunction

  // DRAM of one rank in 16-byte words
  class word_memory;
    protected bit [127:0] words [bit [31:0]];

    // Unwritten words read as a pattern of their address, so that a read of
    // the wrong line shows up in the results.
    function bit [127:0] read(bit [31:0] address);
      if (words.exists(address))
        return words[address];
      return {address ^ 32'h5A3C_96E1, ~address, address ^ 32'h0F1E_2D3C, address};
    endfunction

    function void write(bit [31:0] address, bit [127:0] data, bit [15:0] mask);
      bit [127:0] word;
      word = read(address);
      for (int i = 0; i < 16; i++)
        if (mask[i])
          word[8*i +: 8] = data[8*i +: 8];
      words[address] = word;
    endfunction

    function bit [255:0] read_line(bit [31:0] address);
      return {read(address + 32'd1), read(address)};
    endfunction
  endclass

  // job settings as the engine sees them
  class job_config;
    bit kind;
    bit [24:0] rows;
    bit [31:0] s0_addr;
    bit [5:0] s0_width;
    bit [1:0] s0_rank;
    bit [31:0] s1_addr;
    bit [5:0] s1_width;
    bit [1:0] s1_rank;
    bit [31:0] res_addr;
    bit [3:0] res_byte;
    bit [1:0] res_rank;
    bit [1:0] pred;
    bit [31:0] lo;
    bit [31:0] hi;
    bit [31:0] list [8];

    function bit [31:0] register_value(int index);
      case (index)
        KIND: return {31'd0, kind};
        ROWS: return {7'd0, rows};
        S0_ADDR: return s0_addr;
        S0_FORMAT: return {22'd0, s0_rank, 2'd0, s0_width};
        S1_ADDR: return s1_addr;
        S1_FORMAT: return {22'd0, s1_rank, 2'd0, s1_width};
        RES_ADDR: return res_addr;
        RES_FORMAT: return {22'd0, res_rank, 4'd0, res_byte};
        PRED: return {30'd0, pred};
        LO: return lo;
        HI: return hi;
        default: begin
          if (index >= LIST0 && index < LIST0 + 8)
            return list[index - LIST0];
          return 32'd0;
        end
      endcase
    endfunction

    function void set_register(int index, bit [31:0] value);
      case (index)
        KIND: kind = value[0];
        ROWS: rows = value[24:0];
        S0_ADDR: s0_addr = value;
        S0_FORMAT: begin
          s0_width = value[5:0];
          s0_rank = value[9:8];
        end
        S1_ADDR: s1_addr = value;
        S1_FORMAT: begin
          s1_width = value[5:0];
          s1_rank = value[9:8];
        end
        RES_ADDR: res_addr = value;
        RES_FORMAT: begin
          res_byte = value[3:0];
          res_rank = value[9:8];
        end
        PRED: pred = value[1:0];
        LO: lo = value;
        HI: hi = value;
        default: begin
          if (index >= LIST0 && index < LIST0 + 8)
            list[index - LIST0] = value;
        end
      endcase
    endfunction

    function job_config copy();
      job_config twin;
      twin = new;
      for (int i = 0; i < JOB_REGISTERS; i++)
        twin.set_register(i, register_value(i));
      return twin;
    endfunction

    function bit stream_used(int stream);
      return stream == 0 || kind;
    endfunction

    function bit widths_valid();
      if (s0_width == 0 || s0_width > 32)
        return 0;
      if (kind && (s1_width == 0 || s1_width > 32))
        return 0;
      return 1;
    endfunction
  endclass

  // columns
  function automatic longint unsigned line_count(longint unsigned rows, int width);
    return (rows * width + 255) / 256;
  endfunction

  function automatic bit [31:0] line_base(bit [31:0] address);
    return {address[31:1], 1'b0};
  endfunction

  function automatic bit [31:0] column_value(word_memory memory, bit [31:0] address, int width,
                                             longint unsigned row);
    longint unsigned position;
    bit [31:0] word;
    bit [255:0] window;
    bit [31:0] mask;
    position = row * width;
    word = line_base(address) + 32'(position >> 7);
    window = {memory.read(word + 32'd1), memory.read(word)};
    window = window >> position[6:0];
    mask = (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    return window[31:0] & mask;
  endfunction

  // Packs values into whole lines from bit 0 at address. Stream bits past the
  // last row are filled with noise, which the engine must ignore.
  function automatic void store_column(word_memory memory, bit [31:0] address, int width,
                                       ref bit [31:0] values[$]);
    longint unsigned words;
    longint unsigned position;
    longint unsigned word;
    bit [31:0] mask;
    bit [255:0] window;
    bit [127:0] image [];
    words = 2 * line_count(values.size(), width);
    image = new[words + 1];
    for (longint unsigned i = 0; i <= words; i++)
      image[i] = '0;
    mask = (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    for (int row = 0; row < values.size(); row++) begin
      position = longint'(row) * width;
      word = position >> 7;
      window = {image[word + 1], image[word]};
      window = window | ({224'd0, values[row] & mask} << position[6:0]);
      image[word] = window[127:0];
      image[word + 1] = window[255:128];
    end
    position = longint'(values.size()) * width;
    for (longint unsigned bit_index = position; bit_index < words * 128; bit_index++)
      image[bit_index >> 7][bit_index[6:0]] = 1'($urandom);
    for (longint unsigned i = 0; i < words; i++)
      memory.write(line_base(address) + 32'(i), image[i], 16'hFFFF);
  endfunction

  // predicate
  function automatic bit qualifies(job_config job, bit [31:0] value);
    bit in_range;
    bit in_list;
    in_range = value >= job.lo && value <= job.hi;
    in_list = 0;
    for (int i = 0; i < 8; i++)
      if (value == job.list[i])
        in_list = 1;
    if (job.pred[0] && !in_range)
      return 0;
    if (job.pred[1] && !in_list)
      return 0;
    return 1;
  endfunction

  // scan results
  class scan_result;
    bit [31:0] address [$];
    bit [127:0] data [$];
    bit [15:0] mask [$];
    int unsigned qualified;
  endclass

  function automatic scan_result scan_job(job_config job, word_memory memory);
    scan_result result;
    longint unsigned first_bit;
    longint unsigned last_bit;
    longint unsigned vector_bit;
    longint unsigned byte_index;
    int words;
    result = new;
    result.qualified = 0;
    if (job.rows == 0)
      return result;
    first_bit = 8 * job.res_byte;
    last_bit = first_bit + job.rows - 1;
    words = int'(last_bit / 128) + 1;
    for (int j = 0; j < words; j++) begin
      bit [15:0] mask;
      for (int b = 0; b < 16; b++) begin
        byte_index = 16 * j + b;
        mask[b] = byte_index >= job.res_byte && byte_index <= last_bit / 8;
      end
      result.address.push_back(job.res_addr + 32'(j));
      result.data.push_back('0);
      result.mask.push_back(mask);
    end
    for (longint unsigned row = 0; row < job.rows; row++) begin
      if (qualifies(job, column_value(memory, job.s0_addr, job.s0_width, row))) begin
        vector_bit = first_bit + row;
        result.data[vector_bit >> 7][vector_bit[6:0]] = 1'b1;
        result.qualified++;
      end
    end
    return result;
  endfunction

  // aggregate results
  class aggregate_result;
    bit [24:0] count [bit [31:0]];
    bit [63:0] sum [bit [31:0]];
    int unsigned bank_keys [BANKS];
    int unsigned groups;
    int unsigned unplaced;
    int unsigned qualified;

    function bit [127:0] record(bit [31:0] key);
      return {sum[key], 7'd0, count[key], key};
    endfunction
  endclass

  function automatic aggregate_result aggregate_job(job_config job, word_memory key_memory,
                                                    word_memory measure_memory);
    aggregate_result result;
    bit [31:0] key;
    bit [31:0] measure;
    result = new;
    result.groups = 0;
    result.unplaced = 0;
    result.qualified = 0;
    for (int b = 0; b < BANKS; b++)
      result.bank_keys[b] = 0;
    for (longint unsigned row = 0; row < job.rows; row++) begin
      key = column_value(key_memory, job.s0_addr, job.s0_width, row);
      if (!qualifies(job, key))
        continue;
      result.qualified++;
      if (!result.count.exists(key)) begin
        if (result.bank_keys[key[1:0]] == BANK_ENTRIES) begin
          result.unplaced++;
          continue;
        end
        result.bank_keys[key[1:0]]++;
        result.groups++;
        result.count[key] = '0;
        result.sum[key] = '0;
      end
      measure = column_value(measure_memory, job.s1_addr, job.s1_width, row);
      result.count[key] = result.count[key] + 25'd1;
      result.sum[key] = result.sum[key] + 64'(measure);
    end
    return result;
  endfunction

  // Ring-side view of one tile's registers. The bench tells it whether the
  // tile is busy and its engine ready, and it answers what the node must do.
  class tile_registers;
    job_config job;

    function new();
      job = new;
    endfunction

    function bit [31:0] read_mask(int index);
      case (index)
        KIND: return 32'h0000_0001;
        ROWS: return 32'h01FF_FFFF;
        S0_FORMAT, S1_FORMAT: return 32'h0000_033F;
        RES_FORMAT: return 32'h0000_030F;
        PRED: return 32'h0000_0003;
        STATUS: return 32'h0000_0003;
        QUALIFIED, UNPLACED: return 32'h01FF_FFFF;
        GROUPS: return 32'h0000_03FF;
        default: return (index < JOB_REGISTERS) ? 32'hFFFF_FFFF : 32'h0;
      endcase
    endfunction

    // Bit 0 of a stream address is taken as 0, and we leave open how it reads.
    function bit [31:0] compare_mask(int index);
      return (index == S0_ADDR || index == S1_ADDR) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
    endfunction

    function bit read_refused(int index);
      return index == START || index >= TILE_REGISTERS;
    endfunction

    function bit write_refused(int index, bit [31:0] value, bit busy, bit core_ready);
      if (index < JOB_REGISTERS)
        return busy || (index == ROWS && value[31:25] != 0);
      if (index == START)
        return busy || !core_ready || !job.widths_valid();
      return 1;
    endfunction

    // the value a job register reads back, before read_mask
    function bit [31:0] job_register(int index);
      return job.register_value(index);
    endfunction

    function void write(int index, bit [31:0] value);
      if (index < JOB_REGISTERS)
        job.set_register(index, value);
    endfunction
  endclass

  function automatic bit master_read_refused(int index);
    return index != PENDING && index != ID;
  endfunction

  function automatic bit master_write_refused(int index);
    return index != CLEAR;
  endfunction

  function automatic bit [31:0] status_value(bit busy, bit core_ready);
    return {30'd0, core_ready, busy};
  endfunction

  function automatic bit [31:0] id_value(int lanes);
    return {16'd0, 8'(MAP_VERSION), 8'(lanes)};
  endfunction

endpackage
