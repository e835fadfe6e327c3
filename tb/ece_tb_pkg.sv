// ============================================================================
// ece_tb_pkg.sv  Testbench blocks, block coder and stream agents
// ============================================================================

`timescale 1ns/1ps

package ece_tb_pkg;

  // ==========================================================================
  // Register map and format constants
  // ==========================================================================

  localparam bit [7:0]  ADDR_ID        = 8'h00;
  localparam bit [7:0]  ADDR_CTRL      = 8'h04;
  localparam bit [7:0]  ADDR_TMAX      = 8'h08;
  localparam bit [7:0]  ADDR_STATUS    = 8'h0C;
  localparam bit [7:0]  ADDR_WR_COUNT  = 8'h10;
  localparam bit [7:0]  ADDR_RD_COUNT  = 8'h14;
  localparam bit [7:0]  ADDR_RD_WORDS  = 8'h18;

  localparam bit [31:0] ID_VALUE       = 32'h4543_4531;
  localparam bit [31:0] TMAX_RESET     = 32'h0000_007F;
  localparam bit [31:0] STATUS_WR_FRAME = 32'h0000_0001;
  localparam bit [31:0] STATUS_RD_FRAME = 32'h0000_0002;
  localparam bit [31:0] STATUS_SPARE    = 32'h0000_0004;
  localparam bit [31:0] STATUS_READY    = 32'h0000_0100;

  localparam int BLOCK_BEATS     = 128;
  localparam int BLOCK_VALUES    = 2048;
  localparam int MIN_CODED_BEATS = 76;
  localparam int SIZE_START      = 1744;
  localparam int SIZE_LIMIT      = 16384;
  localparam int TAKE_BITS       = 48;

  // Output check of a block
  localparam int EXPECT_CODE  = 0;
  localparam int EXPECT_EXACT = 1;
  localparam int EXPECT_NONE  = 2;
  localparam int EXPECT_ANY   = 3;

  // Ready patterns of an output stream
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST  = 2;
  localparam int READY_HOLD   = 3;

  // Block contents
  localparam int KIND_TYPICAL  = 0;
  localparam int KIND_NARROW   = 1;
  localparam int KIND_RANDOM   = 2;
  localparam int KIND_ZERO_RUN = 3;
  localparam int KIND_CONSTANT = 4;
  localparam int KIND_ESCAPES  = 5;
  localparam int KIND_MOSTLY_ZERO = 6;
  localparam int KIND_COUNT    = 7;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class ece_tb_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ==========================================================================
  // Error count and messages
  // ==========================================================================

  class ece_tb_report;
    int    errors;
    int    prints;
    string first;

    function new(int limit);
      errors = 0;
      prints = limit;
      first = "";
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) begin
        first = message;
      end
      if (errors <= prints) begin
        $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    function void note(string message);
      $display("BENCH NOTE  at %0.3f ns: %s", $realtime, message);
    endfunction
  endclass

  // ==========================================================================
  // Block of beats and the check of its output
  // ==========================================================================

  class ece_tb_block;
    bit [255:0]  beat[$];
    bit          last[$];
    string       name;
    int          mode;
    ece_tb_block origin;
    ece_tb_block stream;
    bit [7:0]    maximum[$];

    function new(string block_name = "");
      name = block_name;
      mode = EXPECT_CODE;
      origin = null;
      stream = null;
    endfunction

    function int size();
      return beat.size();
    endfunction

    function void add(bit [255:0] data, bit tlast);
      beat.push_back(data);
      last.push_back(tlast);
    endfunction

    function bit [15:0] value(int index);
      bit [255:0] data;
      data = beat[index / 16];
      return data[16 * (index % 16) +: 16];
    endfunction

    function void set_value(int index, bit [15:0] data);
      bit [255:0] word;
      word = beat[index / 16];
      word[16 * (index % 16) +: 16] = data;
      beat[index / 16] = word;
    endfunction

    function bit same(ece_tb_block other);
      if (other == null || other.size() != size()) begin
        return 0;
      end
      foreach (beat[i]) begin
        if (beat[i] != other.beat[i] || last[i] != other.last[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // First beat that differs from another block, or -1
    function int first_difference(ece_tb_block other);
      int limit;
      limit = (other.size() < size()) ? other.size() : size();
      for (int i = 0; i < limit; i++) begin
        if (beat[i] != other.beat[i] || last[i] != other.last[i]) begin
          return i;
        end
      end
      if (other.size() != size()) begin
        return limit;
      end
      return -1;
    endfunction

    // Tensor maximum in the header of a coded block, or -1
    function int header_maximum();
      bit [255:0] data;
      if (size() < MIN_CODED_BEATS || size() >= BLOCK_BEATS) begin
        return -1;
      end
      data = beat[size() - 1];
      return int'(data[231:224]);
    endfunction

    // Header word total of a coded block
    function int header_total();
      bit [255:0] data;
      data = beat[size() - 1];
      return int'(data[242:232]);
    endfunction
  endclass

  // ==========================================================================
  // Block coder
  // ==========================================================================

  class ece_tb_coder;

    static int faults = 0;

    static function int highest_bit(int unsigned count);
      for (int i = 31; i >= 0; i--) begin
        if (count[i]) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function int bin_of(bit [7:0] exponent, bit [7:0] maximum);
      if (exponent == 0) begin
        return 62;
      end
      if (exponent <= maximum && (maximum - exponent) <= 61) begin
        return int'(maximum - exponent);
      end
      return 63;
    endfunction

    // Memory-side beats of a fabric block coded with tensor maximum `maximum`
    static function ece_tb_block encode(ece_tb_block fab, bit [7:0] maximum);
      ece_tb_block mem;
      int          value_bins [BLOCK_VALUES];
      bit [7:0]    exponents [BLOCK_VALUES];
      int          count [64];
      int          length [64];
      int          code [64];
      int          number [10];
      int          next_code [10];
      int          escape_total;
      int          size_sum;
      bit          lane_string [16][BLOCK_VALUES];
      int          lane_length [16];
      int          value_bits [16][BLOCK_BEATS];
      bit [31:0]   lane_word [16][64];
      int          words [16];
      int          pad [16];
      int          start_words [16];
      int          held [16];
      int          taken [16];
      bit [31:0]   stream [$];
      int          total;
      int          after_total;
      int          pad_words;
      bit [191:0]  lengths_field;
      bit [255:0]  data;
      bit [15:0]   value;
      bit [7:0]    sign_mantissa [16];
      int          stream_words;
      int          bin;
      int          bits;
      int          width;
      int          index;

      mem = new({fab.name, " coded"});

      // Histogram
      foreach (count[b]) begin
        count[b] = 0;
      end
      for (int v = 0; v < BLOCK_VALUES; v++) begin
        value = fab.value(v);
        exponents[v] = value[14:7];
        value_bins[v] = bin_of(value[14:7], maximum);
        count[value_bins[v]]++;
      end

      // Code lengths
      escape_total = count[63];
      for (int b = 0; b < 63; b++) begin
        if (count[b] >= 8) begin
          length[b] = 11 - highest_bit(count[b]);
          if (length[b] < 1) begin
            length[b] = 1;
          end
        end else begin
          length[b] = 0;
          escape_total += count[b];
        end
      end
      if (escape_total == 0) begin
        length[63] = 0;
      end else begin
        length[63] = 11 - highest_bit(escape_total);
        if (length[63] < 1) begin
          length[63] = 1;
        end
        if (length[63] > 8) begin
          length[63] = 8;
        end
      end

      // Raw or coded
      size_sum = 0;
      for (int b = 0; b < 63; b++) begin
        size_sum += count[b] * length[b];
      end
      if (escape_total > 0) begin
        size_sum += escape_total * (length[63] + 8);
      end
      if (SIZE_START + size_sum >= SIZE_LIMIT) begin
        for (int s = 0; s < BLOCK_BEATS; s++) begin
          mem.add(fab.beat[s], s == BLOCK_BEATS - 1);
        end
        return mem;
      end

      // Canonical codes
      foreach (number[i]) begin
        number[i] = 0;
      end
      for (int b = 0; b < 64; b++) begin
        number[length[b]]++;
      end
      next_code[1] = 0;
      for (int l = 1; l < 8; l++) begin
        next_code[l + 1] = 2 * (next_code[l] + number[l]);
      end
      for (int l = 1; l <= 8; l++) begin
        for (int b = 0; b < 64; b++) begin
          if (length[b] == l) begin
            code[b] = next_code[l];
            next_code[l]++;
          end
        end
      end

      // Lane strings
      for (int l = 0; l < 16; l++) begin
          lane_length[l] = 0;
        for (int s = 0; s < BLOCK_BEATS; s++) begin
          index = 16 * s + l;
          bin = value_bins[index];
          if (bin != 63 && length[bin] > 0) begin
            bits = code[bin];
            width = length[bin];
          end else begin
            bits = (code[63] << 8) | exponents[index];
            width = length[63] + 8;
          end
          for (int k = width - 1; k >= 0; k--) begin
            lane_string[l][lane_length[l]] = bits[k];
            lane_length[l]++;
          end
          value_bits[l][s] = width;
        end
      end

      // Words aligned to the string end
      total = 0;
      for (int l = 0; l < 16; l++) begin
        words[l] = (lane_length[l] + 31) / 32;
        pad[l] = 32 * words[l] - lane_length[l];
        start_words[l] = (pad[l] > 16) ? 3 : 2;
        total += words[l];
        for (int j = 0; j < words[l]; j++) begin
          for (int t = 0; t < 32; t++) begin
            index = 32 * j + t - pad[l];
            lane_word[l][j][31 - t] = (index < 0) ? 1'b0 : lane_string[l][index];
          end
        end
      end
      after_total = total;
      for (int l = 0; l < 16; l++) begin
        after_total -= start_words[l];
      end
      pad_words = (8 - (after_total % 8)) % 8;

      // Header, starting words and pad words
      for (int l = 0; l < 16; l++) begin
        lengths_field[12 * l +: 12] = lane_length[l][11:0];
      end
      stream.push_back({10'b0, pad_words[2:0], total[10:0], maximum});
      for (int k = 0; k < 6; k++) begin
        stream.push_back(lengths_field[32 * k +: 32]);
      end
      stream.push_back(32'h0);
      for (int l = 0; l < 16; l++) begin
        for (int j = 0; j < 3; j++) begin
          stream.push_back((j < start_words[l]) ? lane_word[l][j] : 32'h0);
        end
      end
      for (int k = 0; k < pad_words; k++) begin
        stream.push_back(32'h0);
      end

      // Steps with the take rule
      for (int l = 0; l < 16; l++) begin
        held[l] = 32 * start_words[l] - pad[l];
        taken[l] = start_words[l];
      end
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        data = fab.beat[s];
        for (int i = 0; i < 16; i++) begin
          sign_mantissa[i] = {data[16 * i + 15], data[16 * i +: 7]};
        end
        for (int k = 0; k < 4; k++) begin
          stream.push_back({sign_mantissa[4 * k + 3], sign_mantissa[4 * k + 2],
                            sign_mantissa[4 * k + 1], sign_mantissa[4 * k]});
        end
        for (int l = 0; l < 16; l++) begin
          if (held[l] < value_bits[l][s]) begin
            $display("BENCH ERROR coder: lane %0d holds %0d bits for a %0d-bit value at step %0d",
                     l, held[l], value_bits[l][s], s);
            faults++;
          end
          held[l] -= value_bits[l][s];
          if (held[l] < TAKE_BITS && taken[l] < words[l]) begin
            stream.push_back(lane_word[l][taken[l]]);
            taken[l]++;
            held[l] += 32;
          end
        end
      end
      for (int l = 0; l < 16; l++) begin
        if (taken[l] != words[l] || held[l] != 0) begin
          $display("BENCH ERROR coder: lane %0d took %0d of %0d words", l, taken[l], words[l]);
          faults++;
        end
      end

      // Table beat, then the stream in reverse word order
      stream_words = stream.size();
      if (stream_words % 8 != 0) begin
        $display("BENCH ERROR coder: stream of %0d words", stream_words);
        faults++;
      end
      data = '0;
      for (int b = 0; b < 64; b++) begin
        data[4 * b +: 4] = length[b][3:0];
      end
      mem.add(data, 1'b0);
      for (int j = 1; j <= stream_words / 8; j++) begin
        for (int k = 0; k < 8; k++) begin
          data[32 * k +: 32] = stream[stream_words - 1 - 8 * (j - 1) - k];
        end
        mem.add(data, j == stream_words / 8);
      end
      return mem;
    endfunction
  endclass

  // ==========================================================================
  // Fabric block maker
  // ==========================================================================

  class ece_tb_maker;

    static function bit [15:0] make_value(ece_tb_random random, bit [7:0] exponent);
      bit [31:0] bits;
      bits = random.next();
      return {bits[0], exponent, bits[7:1]};
    endfunction

    // Exponent whose bin is `bin` under tensor maximum `maximum`
    static function bit [7:0] exponent_of(ece_tb_random random, int bin, bit [7:0] maximum);
      int exponent;
      if (bin == 62) begin
        return 8'd0;
      end
      if (bin < 62 && int'(maximum) - bin >= 1) begin
        return 8'(int'(maximum) - bin);
      end
      // Escape: above the maximum where possible, else far below it
      if (maximum < 255) begin
        exponent = random.between(int'(maximum) + 1, 255);
      end else begin
        exponent = random.between(1, 255 - 62);
      end
      if (ece_tb_coder::bin_of(8'(exponent), maximum) != 63) begin
        exponent = 255;
      end
      return 8'(exponent);
    endfunction

    // Offset below the maximum, falling off geometrically, kept above zero
    static function bit [7:0] near_exponent(ece_tb_random random, bit [7:0] maximum, int spread);
      int offset;
      offset = 0;
      while (offset < spread && random.below(8) < 5) begin
        offset++;
      end
      if (int'(maximum) - offset < 1) begin
        return 8'd1;
      end
      return 8'(int'(maximum) - offset);
    endfunction

    static function ece_tb_block make_block(ece_tb_random random, int kind, bit [7:0] maximum,
                                               string name);
      ece_tb_block fab;
      bit [255:0]  zero_beat;
      bit [7:0]    exponent;
      int          run_start;
      int          run_length;
      bit          head;

      fab = new(name);
      zero_beat = '0;
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        fab.add(zero_beat, s == BLOCK_BEATS - 1);
      end
      run_length = random.between(512, 1500);
      head = random.below(2);
      run_start = head ? 0 : BLOCK_VALUES - run_length;
      exponent = 8'(random.between(1, 255));
      for (int v = 0; v < BLOCK_VALUES; v++) begin
        case (kind)
          KIND_TYPICAL: begin
            if (random.below(32) == 0) begin
              fab.set_value(v, make_value(random, 8'd0));
            end else begin
              fab.set_value(v, make_value(random, near_exponent(random, maximum, 40)));
            end
          end
          KIND_NARROW: begin
            fab.set_value(v, make_value(random, near_exponent(random, maximum, 3)));
          end
          KIND_RANDOM: begin
            fab.set_value(v, 16'(random.next()));
          end
          KIND_ZERO_RUN: begin
            if (v >= run_start && v < run_start + run_length) begin
              fab.set_value(v, make_value(random, 8'd0));
            end else begin
              fab.set_value(v, make_value(random, near_exponent(random, maximum, 12)));
            end
          end
          KIND_CONSTANT: begin
            fab.set_value(v, make_value(random, exponent));
          end
          KIND_ESCAPES: begin
            if (v >= 16 * 40 && v < 16 * 60) begin
              fab.set_value(v, make_value(random, exponent_of(random, 63, maximum)));
            end else begin
              fab.set_value(v, make_value(random, near_exponent(random, maximum, 4)));
            end
          end
          default: begin
            if (random.below(4) != 0) begin
              fab.set_value(v, make_value(random, 8'd0));
            end else begin
              fab.set_value(v, make_value(random, 8'(random.between(1, 255))));
            end
          end
        endcase
      end
      return fab;
    endfunction

    // Escapes in the first values of a block, and one frequent bin after them
    static function ece_tb_block make_escape_head(ece_tb_random random, int escapes, bit [7:0] maximum,
                                                  string name);
      ece_tb_block fab;
      fab = new(name);
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        fab.add('0, s == BLOCK_BEATS - 1);
      end
      for (int v = 0; v < BLOCK_VALUES; v++) begin
        fab.set_value(v, make_value(random, exponent_of(random, (v < escapes) ? 63 : 0, maximum)));
      end
      return fab;
    endfunction

    // Block with the given number of values in each bin, in random positions
    static function ece_tb_block make_counted_block(ece_tb_random random, int counts[$],
                                                       int value_bins[$], bit [7:0] maximum,
                                                       string name);
      ece_tb_block fab;
      int          order [BLOCK_VALUES];
      int          swap;
      int          pick;
      int          index;

      fab = new(name);
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        fab.add('0, s == BLOCK_BEATS - 1);
      end
      for (int v = 0; v < BLOCK_VALUES; v++) begin
        order[v] = v;
      end
      for (int v = BLOCK_VALUES - 1; v > 0; v--) begin
        pick = random.below(v + 1);
        swap = order[v];
        order[v] = order[pick];
        order[pick] = swap;
      end
      index = 0;
      foreach (counts[i]) begin
        for (int k = 0; k < counts[i] && index < BLOCK_VALUES; k++) begin
          fab.set_value(order[index], make_value(random, exponent_of(random, value_bins[i], maximum)));
          index++;
        end
      end
      return fab;
    endfunction

    // Values of the given bins in one run of whole steps at a random place,
    // in random order, and the frequent bin in every other value
    static function ece_tb_block make_run_block(ece_tb_random random, int counts[$], int value_bins[$],
                                                int frequent, bit [7:0] maximum, string name);
      ece_tb_block fab;
      int          run_bins [$];
      int          first;
      int          pick;
      int          swap;

      fab = new(name);
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        fab.add('0, s == BLOCK_BEATS - 1);
      end
      foreach (counts[i]) begin
        for (int k = 0; k < counts[i]; k++) begin
          run_bins.push_back(value_bins[i]);
        end
      end
      for (int v = run_bins.size() - 1; v > 0; v--) begin
        pick = random.below(v + 1);
        swap = run_bins[v];
        run_bins[v] = run_bins[pick];
        run_bins[pick] = swap;
      end
      first = 16 * random.below((BLOCK_VALUES - run_bins.size()) / 16 + 1);
      for (int v = 0; v < BLOCK_VALUES; v++) begin
        if (v >= first && v - first < run_bins.size()) begin
          fab.set_value(v, make_value(random, exponent_of(random, run_bins[v - first], maximum)));
        end else begin
          fab.set_value(v, make_value(random, exponent_of(random, frequent, maximum)));
        end
      end
      return fab;
    endfunction

    // Escape runs of `run` steps in every lane, `gap` steps of the frequent
    // bin apart, from a random step
    static function ece_tb_block make_escape_runs(ece_tb_random random, int run, int gap, int runs,
                                                  int frequent, bit [7:0] maximum, string name);
      ece_tb_block fab;
      int          first;
      int          offset;

      fab = new(name);
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        fab.add('0, s == BLOCK_BEATS - 1);
      end
      first = random.below(BLOCK_BEATS - (run + gap) * runs + 1);
      for (int v = 0; v < BLOCK_VALUES; v++) begin
        offset = v / 16 - first;
        if (offset >= 0 && offset < (run + gap) * runs && offset % (run + gap) < run) begin
          fab.set_value(v, make_value(random, exponent_of(random, 63, maximum)));
        end else begin
          fab.set_value(v, make_value(random, exponent_of(random, frequent, maximum)));
        end
      end
      return fab;
    endfunction
  endclass

  // ==========================================================================
  // Stream source, one beat offered at each falling clock edge
  // ==========================================================================

  class ece_tb_source;
    ece_tb_block  queue[$];
    ece_tb_block  current;
    ece_tb_block  event_block;
    int           index;
    int           gap;
    bit           valid;
    bit [255:0]   data;
    bit           tlast;
    bit           first_taken;
    bit           last_taken;
    longint       first_cycles[$];
    longint       offered_at;
    ece_tb_random random;
    int           block_gap_max;
    int           beat_gap_chance;
    int           beat_gap_max;
    int           long_gap_chance;
    int           long_gap_max;
    int           hold_at;

    function new(int unsigned seed);
      random = new(seed);
      current = null;
      hold_at = -1;
      offered_at = 0;
      event_block = null;
      index = 0;
      gap = 0;
      valid = 0;
      data = '0;
      tlast = 0;
      first_taken = 0;
      last_taken = 0;
      block_gap_max = 0;
      beat_gap_chance = 0;
      beat_gap_max = 0;
      long_gap_chance = 0;
      long_gap_max = 0;
    endfunction

    function bit busy();
      return current != null || queue.size() != 0;
    endfunction

    function bit mid_block();
      return current != null && index > 0;
    endfunction

    function int pick_beat_gap();
      if (long_gap_chance > 0 && random.below(1024) < long_gap_chance) begin
        return random.between(0, long_gap_max);
      end
      if (beat_gap_chance > 0 && random.below(256) < beat_gap_chance) begin
        return random.between(1, beat_gap_max);
      end
      return 0;
    endfunction

    // Takes the outcome of the last rising edge and sets the beat for the next
    function void step(bit transferred, longint cycle);
      first_taken = 0;
      last_taken = 0;
      if (transferred && current != null) begin
        event_block = current;
        if (index == 0) begin
          first_taken = 1;
          first_cycles.push_back(cycle);
        end
        index++;
        valid = 0;
        if (index == current.size()) begin
          last_taken = 1;
          current = null;
        end else begin
          gap = pick_beat_gap();
        end
      end
      if (valid) begin
        return;
      end
      if (current == null && queue.size() != 0) begin
        current = queue.pop_front();
        index = 0;
        gap = (block_gap_max > 0) ? random.between(0, block_gap_max) : 0;
      end
      if (current == null || index == hold_at) begin
        return;
      end
      if (gap > 0) begin
        gap--;
        return;
      end
      valid = 1;
      // Rising edge that first samples a first beat
      if (index == 0) begin
        offered_at = cycle + 1;
      end
      data = current.beat[index];
      tlast = current.last[index];
    endfunction

    // The neighbour drops its partial block and restarts at a first beat
    function void restart();
      if (current != null && index > 0) begin
        current = null;
      end
      valid = 0;
      gap = 0;
    endfunction

    function void flush();
      queue.delete();
      current = null;
      valid = 0;
      gap = 0;
    endfunction
  endclass

  // ==========================================================================
  // Stream sink, collects beats up to TLAST
  // ==========================================================================

  class ece_tb_sink;
    ece_tb_block  collected;
    ece_tb_block  done_block;
    longint       first_cycles[$];
    longint       last_cycle;
    bit           ready;
    int           mode;
    int           chance;
    int           low_max;
    int           high_max;
    int           run;
    int           max_beats;
    bit           overrun;
    ece_tb_random random;

    function new(int unsigned seed, int beats);
      random = new(seed);
      collected = null;
      done_block = null;
      last_cycle = 0;
      ready = 1;
      mode = READY_ALWAYS;
      chance = 128;
      low_max = 8;
      high_max = 8;
      run = 0;
      max_beats = beats;
      overrun = 0;
    endfunction

    function bit partial();
      return collected != null;
    endfunction

    function void set_mode(int ready_mode, int ready_chance = 128, int low = 8, int high = 8);
      mode = ready_mode;
      chance = ready_chance;
      low_max = low;
      high_max = high;
      run = 0;
    endfunction

    function void next_ready();
      case (mode)
        READY_ALWAYS: ready = 1;
        READY_RANDOM: ready = (random.below(256) < chance);
        READY_BURST: begin
          if (run == 0) begin
            ready = !ready;
            run = ready ? random.between(1, high_max) : random.between(1, low_max);
          end
          run--;
        end
        default: ready = 0;
      endcase
    endfunction

    // Returns 1 when a block has ended with this beat
    function bit take(bit [255:0] data, bit tlast, longint cycle);
      overrun = 0;
      if (collected == null) begin
        collected = new("output");
        first_cycles.push_back(cycle);
      end
      collected.add(data, tlast);
      last_cycle = cycle;
      if (tlast || collected.size() == max_beats) begin
        overrun = !tlast;
        done_block = collected;
        collected = null;
        return 1;
      end
      return 0;
    endfunction

    function void drop();
      collected = null;
    endfunction
  endclass

endpackage
