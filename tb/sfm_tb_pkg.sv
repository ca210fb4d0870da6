package sfm_tb_pkg;

  import sfm_h3_pkg::*;

  localparam int LANES = 8;
  localparam int BANKS = 8;

  localparam int MODE_OFF = 0;
  localparam int MODE_ON = 1;
  localparam int MODE_ANY = 2;

  localparam int KIND_SYN = 0;
  localparam int KIND_ACK_CURRENT = 1;
  localparam int KIND_ACK_PREVIOUS = 2;
  localparam int KIND_ACK_OLD_SLOT = 3;
  localparam int KIND_ACK_BAD_HASH = 4;
  localparam int KIND_ACK_RESET_KEY = 5;
  localparam int KIND_ACK_RANDOM = 6;
  localparam int KIND_RST = 7;
  localparam int KIND_HOST_VALID = 8;
  localparam int KIND_HOST_RANDOM = 9;
  localparam int KIND_OTHER = 10;
  localparam int KIND_IPV6 = 11;
  localparam int KINDS = 12;

  typedef struct {
    logic [21:0] handle;
    logic [1:0]  action;
    logic [31:0] cookie;
    logic [15:0] mss;
    bit          alternative;
    logic [1:0]  alternative_action;
    logic [31:0] alternative_cookie;
    int          record_class;
    int          destination;
    int          delta;
    bit          ipv6_handshake;
    bit          check_latency;
    int          probe;
    bit          logged;
    longint      accept_cycle;
  } expect_t;

  typedef struct {
    logic [207:0] data;
    int           gap;
    longint       release_cycle;
    expect_t      expected;
  } send_item_t;

  typedef struct {
    logic [31:0] address;
    logic [15:0] port;
    int          bank;
    logic [35:0] index;
  } destination_t;

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_COOKIE = 2'd1;
  localparam logic [1:0] ACTION_ACCEPT = 2'd2;
  localparam logic [1:0] ACTION_DROP = 2'd3;

  localparam int CLASS_IPV6 = 0;
  localparam int CLASS_RST = 1;
  localparam int CLASS_SYN = 2;
  localparam int CLASS_HOST = 3;
  localparam int CLASS_ACK = 4;
  localparam int CLASS_OTHER = 5;

  // flag bits inside the flags byte
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;

  localparam logic [15:0] MSS_TABLE [8] = '{16'd536, 16'd1024, 16'd1200, 16'd1300, 16'd1380, 16'd1440,
                                            16'd1460, 16'd8960};

  localparam logic [31:0] RESET_KEY_WORD = 32'h5A5A5A5A;

  // siphash-2-4

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic void sip_round(inout logic [63:0] v0, inout logic [63:0] v1, inout logic [63:0] v2,
                                    inout logic [63:0] v3);
    v0 = v0 + v1;
    v1 = rotate_left(v1, 13);
    v1 = v1 ^ v0;
    v0 = rotate_left(v0, 32);
    v2 = v2 + v3;
    v3 = rotate_left(v3, 16);
    v3 = v3 ^ v2;
    v0 = v0 + v3;
    v3 = rotate_left(v3, 21);
    v3 = v3 ^ v0;
    v2 = v2 + v1;
    v1 = rotate_left(v1, 17);
    v1 = v1 ^ v2;
    v2 = rotate_left(v2, 32);
  endfunction

  // message byte i sits at bits 8i+7:8i
  function automatic logic [63:0] siphash24(input logic [63:0] k0, input logic [63:0] k1,
                                            input logic [191:0] message, input int length);
    /*verilator no_inline_task*/
    logic [63:0] v0;
    logic [63:0] v1;
    logic [63:0] v2;
    logic [63:0] v3;
    logic [63:0] block;
    int full_blocks;

    v0 = k0 ^ 64'h736f6d6570736575;
    v1 = k1 ^ 64'h646f72616e646f6d;
    v2 = k0 ^ 64'h6c7967656e657261;
    v3 = k1 ^ 64'h7465646279746573;
    full_blocks = length / 8;

    for (int b = 0; b < full_blocks; b++) begin
      block = message[64*b +: 64];
      v3 = v3 ^ block;
      sip_round(v0, v1, v2, v3);
      sip_round(v0, v1, v2, v3);
      v0 = v0 ^ block;
    end

    block = '0;
    for (int i = 8 * full_blocks; i < length; i++) begin
      block[8*(i - 8*full_blocks) +: 8] = message[8*i +: 8];
    end
    block[63:56] = 8'(length);
    v3 = v3 ^ block;
    sip_round(v0, v1, v2, v3);
    sip_round(v0, v1, v2, v3);
    v0 = v0 ^ block;

    v2 = v2 ^ 64'hff;
    for (int r = 0; r < 4; r++) begin
      sip_round(v0, v1, v2, v3);
    end
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  // key words 0 to 3 as written to KEY_STAGE0 to KEY_STAGE3
  function automatic logic [23:0] cookie_hash(input logic [31:0] key [4], input logic [31:0] source,
                                              input logic [31:0] destination, input logic [15:0] source_port,
                                              input logic [15:0] destination_port, input logic [31:0] sequence_number,
                                              input logic [4:0] slot, input logic [2:0] mss_index);
    /*verilator no_inline_task*/
    logic [135:0] stream;
    logic [191:0] message;
    logic [63:0] hash;

    stream = {source, destination, source_port, destination_port, sequence_number, slot, mss_index};
    message = '0;
    for (int i = 0; i < 17; i++) begin
      message[8*i +: 8] = stream[135 - 8*i -: 8];
    end
    hash = siphash24({key[1], key[0]}, {key[3], key[2]}, message, 17);
    return hash[23:0];
  endfunction

  function automatic logic [2:0] mss_index(input logic [15:0] mss);
    /*verilator no_inline_task*/
    logic [2:0] index;

    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (mss >= MSS_TABLE[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // record fields

  function automatic logic [207:0] make_record(input logic [31:0] source, input logic [31:0] destination,
                                               input logic [15:0] source_port, input logic [15:0] destination_port,
                                               input logic [31:0] sequence_number, input logic [31:0] ack_number,
                                               input logic [7:0] flags, input logic [15:0] mss, input logic ipv6,
                                               input logic host_completion, input logic [21:0] handle);
    return {source, destination, source_port, destination_port, sequence_number, ack_number, flags, mss, ipv6,
            host_completion, handle};
  endfunction

  function automatic logic [31:0] record_source(input logic [207:0] record);
    return record[207:176];
  endfunction

  function automatic logic [31:0] record_destination(input logic [207:0] record);
    return record[175:144];
  endfunction

  function automatic logic [15:0] record_source_port(input logic [207:0] record);
    return record[143:128];
  endfunction

  function automatic logic [15:0] record_destination_port(input logic [207:0] record);
    return record[127:112];
  endfunction

  function automatic logic [31:0] record_sequence(input logic [207:0] record);
    return record[111:80];
  endfunction

  function automatic logic [31:0] record_ack(input logic [207:0] record);
    return record[79:48];
  endfunction

  function automatic logic [7:0] record_flags(input logic [207:0] record);
    return record[47:40];
  endfunction

  function automatic logic [15:0] record_mss(input logic [207:0] record);
    return record[39:24];
  endfunction

  function automatic int classify(input logic [207:0] record);
    /*verilator no_inline_task*/
    logic [7:0] flags;

    flags = record[47:40];
    if (record[23]) begin
      return CLASS_IPV6;
    end
    if (flags[FLAG_RST]) begin
      return CLASS_RST;
    end
    if (flags[FLAG_SYN] && !flags[FLAG_ACK]) begin
      return CLASS_SYN;
    end
    if (flags[FLAG_ACK] && !flags[FLAG_SYN] && !flags[FLAG_FIN]) begin
      return record[22] ? CLASS_HOST : CLASS_ACK;
    end
    return CLASS_OTHER;
  endfunction

  // cookie of a syn record under one key and slot
  function automatic logic [31:0] syn_cookie(input logic [207:0] record, input logic [31:0] key [4],
                                             input logic [4:0] slot);
    /*verilator no_inline_task*/
    logic [2:0] index;
    logic [23:0] hash;

    index = mss_index(record_mss(record));
    hash = cookie_hash(key, record_source(record), record_destination(record), record_source_port(record),
                       record_destination_port(record), record_sequence(record), slot, index);
    return {slot, index, hash};
  endfunction

  // destination hash

  function automatic logic [38:0] h3_hash(input logic [47:0] value);
    /*verilator no_inline_task*/
    logic [38:0] hash;

    for (int j = 0; j < H3_BITS; j++) begin
      hash[j] = ^(value & H3_MATRIX[j]);
    end
    return hash;
  endfunction

  function automatic logic [38:0] h3_target(input int bank, input logic [35:0] index);
    return {index, 3'(bank)};
  endfunction

  // one preimage of every unit hash, found by elimination over gf(2)
  function automatic void h3_basis(output logic [47:0] basis [39]);
    /*verilator no_inline_task*/
    logic [47:0] rows [39];
    logic [38:0] combination [39];
    int pivot [39];
    int rank;
    logic [47:0] swap_row;
    logic [38:0] swap_combination;

    for (int j = 0; j < 39; j++) begin
      rows[j] = H3_MATRIX[j];
      combination[j] = 39'd1 << j;
      pivot[j] = -1;
    end

    rank = 0;
    for (int column = 47; column >= 0 && rank < 39; column--) begin
      int found;
      found = -1;
      for (int r = rank; r < 39; r++) begin
        if (found < 0 && rows[r][column]) begin
          found = r;
        end
      end
      if (found >= 0) begin
        swap_row = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap_row;
        swap_combination = combination[found];
        combination[found] = combination[rank];
        combination[rank] = swap_combination;
        for (int r = 0; r < 39; r++) begin
          if (r != rank && rows[r][column]) begin
            rows[r] = rows[r] ^ rows[rank];
            combination[r] = combination[r] ^ combination[rank];
          end
        end
        pivot[rank] = column;
        rank++;
      end
    end

    for (int j = 0; j < 39; j++) begin
      basis[j] = '0;
      for (int i = 0; i < 39; i++) begin
        if (combination[i][j] && pivot[i] >= 0) begin
          basis[j][pivot[i]] = 1'b1;
        end
      end
    end
  endfunction

  class sfm_model;

    logic [63:0] random_state;
    int errors;
    logic [47:0] h3_preimage_basis [39];
    destination_t destinations [$];
    int destination_count [$];
    int destination_confirmed [$];
    int destination_decrements [$];
    int destination_mode [$];
    int destination_mode_bit [$];
    bit bucket_used [BANKS][4][512];

    logic [31:0] key_current [4];
    logic [31:0] key_previous [4];
    logic [31:0] key_staged [4];
    bit key_current_valid;
    bit key_previous_valid;
    bit key_written [4];
    bit key_fault;
    logic [4:0] current_slot;
    int alternative_slot;
    bit latency_phase;
    int probe_number;

    function new(input int seed);
      random_state = 64'h5346_4D00_0000_0000 ^ 64'(seed);
      errors = 0;
      latency_phase = 0;
      probe_number = 0;
      alternative_slot = 0;
      h3_basis(h3_preimage_basis);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < 4; row++) begin
          for (int bucket = 0; bucket < 512; bucket++) begin
            bucket_used[bank][row][bucket] = 0;
          end
        end
      end
      void'(random64());
    endfunction

    function void error(input string message);
      errors++;
      $display("BENCH FAIL model: %s", message);
    endfunction

    // random numbers

    function logic [63:0] random64();
      logic [63:0] z;

      random_state = random_state + 64'h9E3779B97F4A7C15;
      z = random_state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function logic [31:0] random32();
      logic [63:0] value;

      value = random64();
      return value[31:0];
    endfunction

    function int random_below(input int limit);
      logic [63:0] value;

      value = random64();
      return int'(value % 64'(limit));
    endfunction

    function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    function bit cookies_enabled();
      return !key_fault && key_current_valid;
    endfunction

    function logic [4:0] previous_slot();
      return current_slot - 5'd1;
    endfunction

    // destinations

    function int pick_bucket(input int bank, input int row, input int word, input int counter);
      int bucket;

      for (int attempt = 0; attempt < 4096; attempt++) begin
        bucket = random_below(512);
        if (word >= 0) begin
          bucket = (word << 2) | (bucket & 3);
        end
        if (counter >= 0) begin
          bucket = (bucket & ~3) | counter;
        end
        if (!bucket_used[bank][row][bucket]) begin
          return bucket;
        end
      end
      error($sformatf("no free bucket in bank %0d row %0d word %0d", bank, row, word));
      return 0;
    endfunction

    function int add_destination(input int bank, input logic [35:0] index, input int mode);
      destination_t entry;
      logic [47:0] value;
      logic [47:0] correction;
      logic [38:0] target;
      logic [38:0] difference;
  
        target = h3_target(bank, index);
      value = {random32(), random32()};
      difference = h3_hash(value) ^ target;
      correction = '0;
      for (int j = 0; j < 39; j++) begin
        if (difference[j]) begin
          correction = correction ^ h3_preimage_basis[j];
        end
      end
      value = value ^ correction;
      if (h3_hash(value) != target) begin
        error("h3 preimage does not hash to its target");
      end
      for (int row = 0; row < 4; row++) begin
        bucket_used[bank][row][index[9*row +: 9]] = 1'b1;
      end
      entry.address = value[47:16];
      entry.port = value[15:0];
      entry.bank = bank;
      entry.index = index;
      destinations.push_back(entry);
      destination_count.push_back(0);
      destination_confirmed.push_back(0);
      destination_decrements.push_back(0);
      destination_mode.push_back(mode);
      destination_mode_bit.push_back(-1);
      return destinations.size() - 1;
    endfunction

    // word < 0 picks any word, and a word per row when same_word is clear
    function int new_destination(input int bank, input int mode, input int word = -1,
                                           input bit same_word = 0);
      logic [35:0] index;
      int row_word;

      row_word = word;
      if (same_word && row_word < 0) begin
        row_word = random_below(128);
        for (int attempt = 0; attempt < 256; attempt++) begin
          bit clash;
          clash = 0;
          for (int row = 0; row < 4; row++) begin
            bit full;
            full = 1;
            for (int c = 0; c < 4; c++) begin
              if (!bucket_used[bank][row][(row_word << 2) | c]) begin
                full = 0;
              end
            end
            if (full) begin
              clash = 1;
            end
          end
          if (clash) begin
            row_word = random_below(128);
          end
        end
      end
      for (int row = 0; row < 4; row++) begin
        index[9*row +: 9] = 9'(pick_bucket(bank, row, row_word, -1));
      end
      return add_destination(bank, index, mode);
    endfunction

    // whether every row of a destination's words still has a free counter for a sibling
    function bit sibling_room(input int other);
      int bank;

      bank = destinations[other].bank;
      for (int row = 0; row < 4; row++) begin
        bit room;
        int word;
        room = 0;
        word = int'(destinations[other].index[9*row + 2 +: 7]);
        for (int c = 0; c < 4; c++) begin
          if (!bucket_used[bank][row][(word << 2) | c]) begin
            room = 1;
          end
        end
        if (!room) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // same words as another destination, other counters in every row
    function int sibling_destination(input int other, input int mode);
      logic [35:0] index;
      int bank;

      bank = destinations[other].bank;
      for (int row = 0; row < 4; row++) begin
        int word;
        word = int'(destinations[other].index[9*row + 2 +: 7]);
        index[9*row +: 9] = 9'(pick_bucket(bank, row, word, -1));
      end
      return add_destination(bank, index, mode);
    endfunction

    // a destination in bank whose words differ from those of every listed destination
    function int distinct_destination(input int bank, input int mode, input int avoid [$]);
      int candidate;
      logic [35:0] index;

      for (int attempt = 0; attempt < 64; attempt++) begin
        bit clash;
        for (int row = 0; row < 4; row++) begin
          index[9*row +: 9] = 9'(pick_bucket(bank, row, -1, -1));
        end
        clash = 0;
        foreach (avoid[i]) begin
          for (int row = 0; row < 4; row++) begin
            if (destinations[avoid[i]].bank == bank
                && destinations[avoid[i]].index[9*row + 2 +: 7] == index[9*row + 2 +: 7]) begin
              clash = 1;
            end
          end
        end
        if (!clash) begin
          return add_destination(bank, index, mode);
        end
      end
      error("no destination with distinct words");
      return add_destination(bank, index, mode);
    endfunction

    // prediction

    function bit ack_valid(input logic [207:0] record);
      logic [31:0] cookie;
      logic [31:0] client_sequence;
      logic [4:0] slot;
      logic [2:0] index;
      bit hash_match;

      cookie = record_ack(record) - 32'd1;
      client_sequence = record_sequence(record) - 32'd1;
      slot = cookie[31:27];
      index = cookie[26:24];
      if (slot != current_slot && slot != previous_slot()) begin
        return 0;
      end
      hash_match = 0;
      if (key_current_valid
          && cookie[23:0] == cookie_hash(key_current, record_source(record), record_destination(record),
                                         record_source_port(record), record_destination_port(record), client_sequence,
                                         slot, index)) begin
        hash_match = 1;
      end
      if (key_previous_valid
          && cookie[23:0] == cookie_hash(key_previous, record_source(record), record_destination(record),
                                         record_source_port(record), record_destination_port(record), client_sequence,
                                         slot, index)) begin
        hash_match = 1;
      end
      return hash_match;
    endfunction

    function expect_t predict(input logic [207:0] record, input int destination);
      expect_t result;
      int mode;
      logic [31:0] cookie;
      bit valid;
      logic [7:0] flags;

      result.handle = record[21:0];
      result.action = ACTION_FORWARD;
      result.cookie = '0;
      result.mss = '0;
      result.alternative = 0;
      result.alternative_action = ACTION_FORWARD;
      result.alternative_cookie = '0;
      result.record_class = classify(record);
      result.destination = destination;
      result.delta = 0;
      result.check_latency = latency_phase;
      result.probe = probe_number;
      result.logged = 0;
      result.accept_cycle = 0;
      flags = record_flags(record);
      result.ipv6_handshake = record[23] && flags[FLAG_SYN] && !flags[FLAG_ACK];
      mode = destination >= 0 ? destination_mode[destination] : MODE_ANY;

      case (result.record_class)
        CLASS_RST, CLASS_HOST: begin
          result.delta = -1;
        end
        CLASS_SYN: begin
          result.delta = 1;
          if (cookies_enabled()) begin
            cookie = syn_cookie(record, key_current, current_slot);
            if (mode == MODE_ON) begin
              result.action = ACTION_COOKIE;
              result.cookie = cookie;
              if (alternative_slot != 0) begin
                result.alternative = 1;
                result.alternative_action = ACTION_COOKIE;
                result.alternative_cookie = syn_cookie(record, key_current, current_slot + 5'd1);
              end
            end else if (mode == MODE_ANY) begin
              result.alternative = 1;
              result.alternative_action = ACTION_COOKIE;
              result.alternative_cookie = cookie;
            end
          end
        end
        CLASS_ACK: begin
          valid = cookies_enabled() && ack_valid(record);
          if (valid) begin
            result.action = ACTION_ACCEPT;
            result.mss = MSS_TABLE[record_ack(record) - 32'd1 >> 24 & 32'h7];
            result.delta = -1;
          end else if (cookies_enabled()) begin
            if (mode == MODE_ON) begin
              result.action = ACTION_DROP;
            end else if (mode == MODE_ANY) begin
              result.alternative = 1;
              result.alternative_action = ACTION_DROP;
            end
          end
        end
        default: begin
        end
      endcase
      return result;
    endfunction

    // record generation

    function logic [31:0] make_cookie(input logic [31:0] key [4], input logic [31:0] source,
                                                input int destination, input logic [15:0] source_port,
                                                input logic [31:0] client_sequence, input logic [4:0] slot,
                                                input logic [2:0] index);
      logic [23:0] hash;

      hash = cookie_hash(key, source, destinations[destination].address, source_port, destinations[destination].port,
                         client_sequence, slot, index);
      return {slot, index, hash};
    endfunction

    function logic [15:0] random_mss();
      case (random_below(8))
        0: return 16'd0;
        1: return 16'(random_below(536));
        2: return MSS_TABLE[random_below(8)];
        3: return MSS_TABLE[random_below(8)] - 16'd1;
        4: return 16'd1460;
        5: return 16'hFFFF;
        default: return 16'(random_range(536, 9200));
      endcase
    endfunction

    function logic [207:0] cookie_ack(input int destination, input logic [31:0] key [4], input logic [4:0] slot,
                                                input bit host_completion, input bit corrupt);
      logic [31:0] source;
      logic [15:0] source_port;
      logic [31:0] client_sequence;
      logic [2:0] index;
      logic [31:0] cookie;
      logic [7:0] flags;

      source = random32();
      source_port = 16'(random32());
      client_sequence = random32();
      index = 3'(random_below(8));
      cookie = make_cookie(key, source, destination, source_port, client_sequence, slot, index);
      if (corrupt) begin
        cookie = cookie ^ (32'd1 << random_below(24));
      end
      flags = 8'h00;
      flags[FLAG_ACK] = 1'b1;
      flags[FLAG_PSH] = chance(30);
      flags[FLAG_ECE] = chance(10);
      flags[FLAG_URG] = chance(5);
      flags[FLAG_CWR] = chance(5);
      return make_record(source, destinations[destination].address, source_port, destinations[destination].port,
                         client_sequence + 32'd1, cookie + 32'd1, flags, chance(20) ? random_mss() : 16'd0, 1'b0,
                         host_completion, 22'(random32()));
    endfunction

    function logic [207:0] syn_record(input int destination);
      logic [7:0] flags;

      flags = 8'h00;
      flags[FLAG_SYN] = 1'b1;
      flags[FLAG_ECE] = chance(10);
      flags[FLAG_CWR] = chance(10);
      flags[FLAG_PSH] = chance(3);
      flags[FLAG_FIN] = chance(3);
      return make_record(random32(), destinations[destination].address, 16'(random32()), destinations[destination].port,
                         random32(), chance(80) ? 32'd0 : random32(), flags, random_mss(), 1'b0, chance(3),
                         22'(random32()));
    endfunction

    function logic [207:0] generate_record(input int kind, input int destination);
      logic [7:0] flags;
      logic [31:0] key [4];
      logic [207:0] record;
      logic [4:0] slot;

      case (kind)
        KIND_SYN: begin
          return syn_record(destination);
        end
        KIND_ACK_CURRENT, KIND_HOST_VALID: begin
          slot = chance(50) ? current_slot : previous_slot();
          return cookie_ack(destination, key_current, slot, kind == KIND_HOST_VALID, 0);
        end
        KIND_ACK_PREVIOUS: begin
          slot = chance(50) ? current_slot : previous_slot();
          return cookie_ack(destination, key_previous, slot, 0, 0);
        end
        KIND_ACK_OLD_SLOT: begin
          slot = current_slot + 5'(random_range(1, 30));
          return cookie_ack(destination, key_current, slot, 0, 0);
        end
        KIND_ACK_BAD_HASH: begin
          return cookie_ack(destination, chance(50) ? key_current : key_previous, current_slot, 0, 1);
        end
        KIND_ACK_RESET_KEY: begin
          for (int w = 0; w < 4; w++) begin
            key[w] = RESET_KEY_WORD;
          end
          return cookie_ack(destination, key, chance(50) ? current_slot : previous_slot(), 0, 0);
        end
        KIND_ACK_RANDOM, KIND_HOST_RANDOM: begin
          record = cookie_ack(destination, key_current, current_slot, kind == KIND_HOST_RANDOM, 0);
          record[79:48] = random32();
          return record;
        end
        KIND_RST: begin
          record = syn_record(destination);
          flags = 8'(random32());
          flags[FLAG_RST] = 1'b1;
          record[47:40] = flags;
          record[22] = chance(10);
          return record;
        end
        KIND_OTHER: begin
          record = syn_record(destination);
          case (random_below(6))
            0: flags = 8'h12;
            1: flags = 8'h11;
            2: flags = 8'h01;
            3: flags = 8'h00;
            4: flags = 8'h13;
            default: flags = 8'(random32()) & 8'hFB;
          endcase
          if (!flags[FLAG_FIN] && flags[FLAG_ACK] && !flags[FLAG_SYN]) begin
            flags[FLAG_FIN] = 1'b1;
          end
          if (flags[FLAG_SYN] && !flags[FLAG_ACK]) begin
            flags[FLAG_ACK] = 1'b1;
          end
          record[47:40] = flags;
          record[22] = chance(20);
          return record;
        end
        default: begin
          record = syn_record(destination);
          record[47:40] = chance(50) ? 8'h02 : 8'(random32());
          record[22] = chance(10);
          record[23] = 1'b1;
          if (chance(50)) begin
            record[175:144] = random32();
            record[127:112] = 16'(random32());
          end
          return record;
        end
      endcase
    endfunction

    function int weighted_kind(input int weights [KINDS]);
      int total;
      int pick;

      total = 0;
      for (int k = 0; k < KINDS; k++) begin
        total += weights[k];
      end
      pick = random_below(total);
      for (int k = 0; k < KINDS; k++) begin
        if (pick < weights[k]) begin
          return k;
        end
        pick -= weights[k];
      end
      return KIND_SYN;
    endfunction

    function void commit();
      if (key_written[0] && key_written[1] && key_written[2] && key_written[3]) begin
        key_previous = key_current;
        key_previous_valid = key_current_valid;
        key_current = key_staged;
        key_current_valid = 1;
        for (int w = 0; w < 4; w++) begin
          key_written[w] = 0;
        end
      end
    endfunction

  endclass

endpackage
