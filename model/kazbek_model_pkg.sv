// Kazbek-ED reference model: patterns, eye profiles, registers, memories and answers
package kazbek_model_pkg;

  import kazbek_pkg::*;

  localparam int MODEL_LANES = 8;

  localparam logic [63:0] SWEEP_TIMING_RESET = 64'h1_0100_0004;
  localparam logic [4:0]  LANE_CONTROL_RESET = 5'h08;
  localparam logic [63:0] ABORT_BEAT = {OP_ABORTED, 56'h0};

  // Q x 256 for a ratio of 2^(-k/4), 0 where the ratio is 1/2 or more
  localparam int unsigned Q_TABLE [256] = '{
    0, 0, 0, 0, 0, 51, 96, 136, 173, 206, 237, 267, 294, 321, 346, 370,
    393, 415, 436, 457, 477, 496, 515, 533, 551, 569, 586, 603, 619, 635, 651, 666,
    681, 696, 710, 725, 739, 753, 766, 780, 793, 806, 819, 832, 844, 856, 869, 881,
    893, 904, 916, 928, 939, 950, 962, 973, 984, 994, 1005, 1016, 1026, 1037, 1047, 1057,
    1067, 1077, 1087, 1097, 1107, 1117, 1127, 1136, 1146, 1155, 1164, 1174, 1183, 1192, 1201, 1210,
    1219, 1228, 1237, 1246, 1255, 1263, 1272, 1281, 1289, 1298, 1306, 1314, 1323, 1331, 1339, 1347,
    1355, 1364, 1372, 1380, 1388, 1395, 1403, 1411, 1419, 1427, 1434, 1442, 1450, 1457, 1465, 1472,
    1480, 1487, 1495, 1502, 1509, 1517, 1524, 1531, 1538, 1546, 1553, 1560, 1567, 1574, 1581, 1588,
    1595, 1602, 1609, 1616, 1623, 1629, 1636, 1643, 1650, 1656, 1663, 1670, 1676, 1683, 1690, 1696,
    1703, 1709, 1716, 1722, 1729, 1735, 1741, 1748, 1754, 1760, 1767, 1773, 1779, 1786, 1792, 1798,
    1804, 1810, 1817, 1823, 1829, 1835, 1841, 1847, 1853, 1859, 1865, 1871, 1877, 1883, 1889, 1895,
    1901, 1906, 1912, 1918, 1924, 1930, 1935, 1941, 1947, 1953, 1958, 1964, 1970, 1975, 1981, 1987,
    1992, 1998, 2004, 2009, 2015, 2020, 2026, 2031, 2037, 2042, 2048, 2053, 2059, 2064, 2069, 2075,
    2080, 2086, 2091, 2096, 2102, 2107, 2112, 2118, 2123, 2128, 2133, 2139, 2144, 2149, 2154, 2159,
    2165, 2170, 2175, 2180, 2185, 2190, 2195, 2201, 2206, 2211, 2216, 2221, 2226, 2231, 2236, 2241,
    2246, 2251, 2256, 2261, 2266, 2271, 2276, 2281, 2286, 2290, 2295, 2300, 2305, 2310, 2315, 2320
  };

  // Q table entry as loaded: the upper half holds a READ opcode, so that a
  // table beat taken as a header would draw an answer
  function automatic logic [31:0] table_entry(int k);
    return {8'h40, 8'(k * 37), 16'(Q_TABLE[k % 256])};
  endfunction

  // eye profiles
  typedef enum int {
    EYE_CLEAN  = 0,
    EYE_NORMAL = 1,
    EYE_WIDE   = 2
  } eye_profile_t;

  // pattern polynomials x^n + x^m + 1
  function automatic int prbs_length(int code);
    case (code)
      0: return 7;
      1: return 9;
      2: return 15;
      3: return 23;
      default: return 31;
    endcase
  endfunction

  function automatic int prbs_tap(int code);
    case (code)
      0: return 6;
      1: return 5;
      2: return 14;
      3: return 18;
      default: return 28;
    endcase
  endfunction

  // Bit 0 of state is the latest bit of the sequence; the word starts with
  // the bit that follows it.
  function automatic logic [71:0] prbs_word(int code, ref logic [30:0] state);
    logic [71:0] word;
    int n;
    int m;
    n = prbs_length(code);
    m = prbs_tap(code);
    for (int k = 0; k < 72; k++) begin
      word[k] = state[n-1] ^ state[m-1];
      state = {state[29:0], word[k]};
    end
    return word;
  endfunction

  function automatic void prbs_skip(int code, ref logic [30:0] state, input int bits);
    int n;
    int m;
    n = prbs_length(code);
    m = prbs_tap(code);
    for (int k = 0; k < bits; k++) begin
      state = {state[29:0], state[n-1] ^ state[m-1]};
    end
  endfunction

  function automatic int popcount72(logic [71:0] value);
    int count;
    count = 0;
    for (int k = 0; k < 72; k++) begin
      count += int'(value[k]);
    end
    return count;
  endfunction

  // Loss of sync in LOCKED. A block of words ends with the first word at which it holds 72 or more
  // masked bits, and the word at which a block's masked errors reach 9 is bad.
  localparam int SYNC_BLOCK_BITS = 72;
  localparam int SYNC_BAD_ERRORS = 9;

  function automatic int sync_block_words(int mask_bits);
    return (mask_bits == 0) ? 0 : (SYNC_BLOCK_BITS + mask_bits - 1) / mask_bits;
  endfunction

  // The first bad word of a run of words with these masked errors, numbered from 1, or 0 when none
  // is. The block of the run's first word has already taken clean_words words without errors.
  function automatic int sync_bad_word(int mask_bits, int clean_words, int errors[$]);
    int bits;
    int sum;
    bits = clean_words * mask_bits;
    sum = 0;
    foreach (errors[k]) begin
      bits += mask_bits;
      sum += errors[k];
      if (sum >= SYNC_BAD_ERRORS) begin
        return k + 1;
      end
      if (bits >= SYNC_BLOCK_BITS) begin
        bits = 0;
        sum = 0;
      end
    end
    return 0;
  endfunction

  // errors of every eye word at one phase and threshold code
  function automatic int eye_count(int profile, int lane, int phase, int threshold);
    int dp;
    int dt;
    int value;
    if (profile == EYE_CLEAN) begin
      return 0;
    end
    dp = phase - (28 + 2 * lane);
    dt = threshold - (58 + 3 * lane);
    if (profile == EYE_WIDE) begin
      value = dt * dt / 128 + dp * dp / 16 - 10;
    end else begin
      value = dt * dt / 64 + dp * dp / 8 - 12;
    end
    // an open column, and a column flat in threshold
    if (phase % 16 == 11) begin
      value = 0;
    end
    if (phase % 16 == 5) begin
      value = 6 + lane;
    end
    if (value < 0) begin
      value = 0;
    end
    if (value > 72) begin
      value = 72;
    end
    return value;
  endfunction

  // which bits of the eye word are flipped, fixed for each setting
  function automatic logic [71:0] eye_flips(int count, int phase, int threshold);
    logic [143:0] twice;
    logic [71:0] low;
    int turn;
    low = (count >= 72) ? '1 : ((72'd1 << count) - 72'd1);
    turn = (5 * phase + 3 * threshold) % 72;
    twice = {low, low} << turn;
    return twice[143:72];
  endfunction

  function automatic int eye_errors(int profile, int lane, int phase, int threshold, logic [71:0] mask);
    return popcount72(eye_flips(eye_count(profile, lane, phase, threshold), phase, threshold) & mask);
  endfunction

  // L4(v) = 4p + f
  function automatic int log4(longint unsigned value);
    int p;
    int f;
    p = 63;
    while (p > 0 && value[p] == 1'b0) begin
      p--;
    end
    f = 0;
    if (p >= 1) begin
      f += 2 * int'(value[p-1]);
    end
    if (p >= 2) begin
      f += int'(value[p-2]);
    end
    return 4 * p + f;
  endfunction

  // sweep timing fields after the limits
  function automatic int timing_dwell(logic [63:0] timing);
    return (timing[15:0] < 4) ? 4 : int'(timing[15:0]);
  endfunction

  function automatic int timing_settle(logic [63:0] timing);
    return int'(timing[23:16]);
  endfunction

  function automatic int timing_repeats(logic [63:0] timing);
    return (timing[27:24] == 0) ? 1 : int'(timing[27:24]);
  endfunction

  function automatic int timing_passes(logic [63:0] timing);
    return (timing[39:32] == 0) ? 1 : int'(timing[39:32]);
  endfunction

  function automatic int grid_phase(logic [63:0] grid, int point);
    return (int'(grid[5:0]) + (point / 16) * int'(grid[13:8])) % 64;
  endfunction

  function automatic int grid_threshold(logic [63:0] grid, int point);
    return (int'(grid[22:16]) + (point % 16) * int'(grid[30:24])) % 128;
  endfunction

  function automatic logic [63:0] header(logic [7:0] opcode, int lane, int target, int address, int count);
    return {opcode, 4'(lane), 4'(target), 16'h0, 16'(address), 16'(count)};
  endfunction

  // One expected answer. Each beat has a care mask and may list other
  // allowed words; other is a second whole answer that is also allowed.
  class kazbek_answer;
    logic [63:0] beats[$];
    logic [63:0] care[$];
    logic [63:0] allowed[$][$];
    logic [63:0] other[$];
    logic [63:0] got[$];
    bit          optional;
    bit          started;
    bit          done;
    int          number;

    function void add(logic [63:0] word, logic [63:0] mask = '1);
      logic [63:0] none[$];
      beats.push_back(word);
      care.push_back(mask);
      allowed.push_back(none);
    endfunction

    function bit beat_matches(int index, logic [63:0] word);
      if (index >= beats.size()) begin
        return 0;
      end
      if (((word ^ beats[index]) & care[index]) == 0) begin
        return 1;
      end
      foreach (allowed[index][k]) begin
        if (word === allowed[index][k]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit other_matches(int index, logic [63:0] word);
      return index < other.size() && word === other[index];
    endfunction
  endclass

  class kazbek_model;
    logic [63:0] sweep_grid;
    logic [63:0] sweep_timing;
    logic [63:0] fit_targets;
    logic [63:0] swept_grid;
    logic [63:0] swept_timing;
    logic [4:0]  lane_control [MODEL_LANES];
    logic [71:0] lane_mask [MODEL_LANES];
    int          profile [MODEL_LANES];
    bit          swept_lane [MODEL_LANES];
    logic [71:0] swept_mask [MODEL_LANES];
    int          swept_profile [MODEL_LANES];

    logic [63:0] bin_words [MODEL_LANES][GRID_POINTS];
    bit          bin_known [MODEL_LANES][GRID_POINTS];
    logic [63:0] contours [MODEL_LANES][CONTOUR_WORDS];
    bit          contour_known [MODEL_LANES][CONTOUR_WORDS];
    logic [31:0] q_table [256];
    bit          q_known [256];

    // lock and sweep-done bits where the packets so far decide them
    bit          locked_known [MODEL_LANES];
    bit          locked [MODEL_LANES];
    bit          done_known [MODEL_LANES];
    bit          done [MODEL_LANES];

    bit sweep_active;
    bit fit_active;
    bit fit_done;

    // timestamp and counter snapshots still at their reset value of 0
    bit snapshots_clear;

    int answers;

    function new();
      foreach (bin_words[lane, point]) begin
        bin_known[lane][point] = 0;
        bin_words[lane][point] = '0;
      end
      foreach (contours[lane, word]) begin
        contour_known[lane][word] = 0;
        contours[lane][word] = '0;
      end
      foreach (q_table[k]) begin
        q_known[k] = 0;
        q_table[k] = '0;
      end
      foreach (profile[lane]) begin
        profile[lane] = EYE_NORMAL;
      end
      answers = 0;
      main_reset();
    endfunction

    // registers and activity back to reset, memories kept
    function void main_reset();
      sweep_grid = '0;
      sweep_timing = SWEEP_TIMING_RESET;
      fit_targets = '0;
      swept_grid = '0;
      swept_timing = SWEEP_TIMING_RESET;
      foreach (lane_control[lane]) begin
        lane_control[lane] = LANE_CONTROL_RESET;
        lane_mask[lane] = '1;
        swept_lane[lane] = 0;
        locked_known[lane] = 1;
        locked[lane] = 0;
        done_known[lane] = 1;
        done[lane] = 0;
      end
      sweep_active = 0;
      fit_active = 0;
      fit_done = 0;
      snapshots_clear = 1;
    endfunction

    // lock state that the testbench has made sure of, until it forgets it
    function void assume_locked(logic [MODEL_LANES-1:0] lanes, bit value);
      foreach (locked[lane]) begin
        if (lanes[lane]) begin
          locked_known[lane] = 1;
          locked[lane] = value;
        end
      end
    endfunction

    function void forget_locks(logic [MODEL_LANES-1:0] lanes);
      foreach (locked[lane]) begin
        if (lanes[lane] && lane_control[lane][0]) begin
          locked_known[lane] = 0;
        end
      end
    endfunction

    function void forget_memories();
      foreach (bin_known[lane, point]) begin
        bin_known[lane][point] = 0;
      end
      foreach (contour_known[lane, word]) begin
        contour_known[lane][word] = 0;
      end
      foreach (q_known[k]) begin
        q_known[k] = 0;
      end
    endfunction

    // bin word after count counted dwells of a full sweep set
    function logic [63:0] bin_after(int lane, int point, int count);
      longint unsigned errors;
      errors = longint'(count) * timing_dwell(swept_timing)
               * eye_errors(swept_profile[lane], lane, grid_phase(swept_grid, point),
                            grid_threshold(swept_grid, point), swept_mask[lane]);
      return {16'h0, errors[47:0]};
    endfunction

    function void start_sweep();
      swept_grid = sweep_grid;
      swept_timing = sweep_timing;
      foreach (swept_lane[lane]) begin
        swept_lane[lane] = lane_control[lane][0];
        swept_mask[lane] = lane_mask[lane];
        swept_profile[lane] = profile[lane];
        done_known[lane] = !swept_lane[lane];
        done[lane] = !swept_lane[lane];
      end
      sweep_active = 1;
    endfunction

    // every lane of the set has its passes x repeats dwells in each bin
    function void finish_sweep();
      int dwells;
      dwells = timing_passes(swept_timing) * timing_repeats(swept_timing);
      foreach (swept_lane[lane]) begin
        if (swept_lane[lane]) begin
          done_known[lane] = 1;
          done[lane] = 1;
          for (int point = 0; point < GRID_POINTS; point++) begin
            bin_words[lane][point] = bin_after(lane, point, dwells);
            bin_known[lane][point] = 1;
          end
        end
      end
      sweep_active = 0;
    endfunction

    // words that a bin may read while its sweep set runs
    function void bin_choices(int lane, int point, ref logic [63:0] choices[$]);
      int dwells;
      dwells = timing_passes(swept_timing) * timing_repeats(swept_timing);
      choices.delete();
      if (bin_known[lane][point]) begin
        choices.push_back(bin_words[lane][point]);
      end
      for (int count = 1; count <= dwells; count++) begin
        choices.push_back(bin_after(lane, point, count));
      end
    endfunction

    // contour words of one lane from its bin_words, the table and the targets
    function void fit_lane(int lane);
      longint unsigned compared;
      int              pc;
      pc = popcount72(lane_mask[lane]);
      compared = longint'(timing_passes(swept_timing)) * timing_repeats(swept_timing)
                 * timing_dwell(swept_timing) * pc;
      for (int column = 0; column < GRID_PHASES; column++) begin
        for (int side = 0; side < 2; side++) begin
          longint n;
          longint s1;
          longint s2;
          longint t0;
          longint t1;
          longint d;
          longint b;
          bit known;
          n = 0;
          s1 = 0;
          s2 = 0;
          t0 = 0;
          t1 = 0;
          known = 1;
          for (int x = 0; x < 8; x++) begin
            int point;
            longint unsigned e;
            int k;
            longint y;
            point = 16 * column + 8 * side + x;
            e = longint'(bin_words[lane][point][47:0]);
            if (!bin_known[lane][point]) begin
              known = 0;
            end else if (e >= 1 && 2 * e < compared) begin
              k = log4(compared) - log4(e);
              if (k < 0) begin
                k = 0;
              end
              if (k > 255) begin
                k = 255;
              end
              if (!q_known[k]) begin
                known = 0;
              end
              y = longint'(q_table[k][15:0]);
              n += 1;
              s1 += x;
              s2 += x * x;
              t0 += y;
              t1 += x * y;
            end
          end
          d = n * s2 - s1 * s1;
          b = n * t1 - s1 * t0;
          for (int target = 0; target < 2; target++) begin
            int          address;
            logic [63:0] word;
            address = 4 * column + 2 * side + target;
            if (n < 2 || b == 0) begin
              word = '0;
            end else begin
              longint q;
              longint numerator;
              longint crossing;
              q = longint'(fit_targets[16*target +: 16]);
              numerator = 256 * ((n * q - t0) * d + s1 * b);
              crossing = numerator / (n * b) + 2048 * side;
              if (crossing > longint'(32'h7fffffff)) begin
                crossing = 32'h7fffffff;
              end
              if (crossing < -longint'(64'h80000000)) begin
                crossing = -longint'(64'h80000000);
              end
              word = {1'b1, 3'b0, 4'(n), 24'h0, 32'(crossing)};
            end
            contours[lane][address] = word;
            contour_known[lane][address] = known;
          end
        end
      end
    endfunction

    function void finish_fit();
      foreach (lane_control[lane]) begin
        if (lane_control[lane][0]) begin
          fit_lane(lane);
        end
      end
      fit_active = 0;
      fit_done = 1;
    endfunction

    function int target_words(int target);
      case (target)
        0: return GRID_POINTS;
        1: return CONTOUR_WORDS;
        2: return 5;
        3: return 4;
        4: return 5;
        default: return 0;
      endcase
    endfunction

    // one word of a read target, with the bits that can be predicted
    function void read_word(int target, int lane, int address, output logic [63:0] word, output logic [63:0] care);
      word = '0;
      care = '1;
      case (target)
        0: begin
          word = bin_words[lane][address];
          care = bin_known[lane][address] ? '1 : '0;
        end
        1: begin
          word = contours[lane][address];
          care = contour_known[lane][address] ? '1 : '0;
        end
        2: begin
          if (address == 0) begin
            word[1] = lane_control[lane][0];
            care = 64'hffff_ffff_fe00_fff2;
            word[0] = locked[lane];
            care[0] = locked_known[lane];
            word[3] = done[lane];
            care[3] = done_known[lane];
          end else begin
            care = snapshots_clear ? '1 : '0;
          end
        end
        3: begin
          case (address)
            0: word = 64'(lane_control[lane]);
            1: word = lane_mask[lane][63:0];
            2: word = 64'(lane_mask[lane][71:64]);
            default: word = '0;
          endcase
        end
        default: begin
          case (address)
            0: begin
              word[27:24] = 4'(MODEL_LANES);
              care = 64'hffff_ffff_fff8_0000;
              for (int lane = 0; lane < MODEL_LANES; lane++) begin
                word[lane] = locked[lane];
                care[lane] = locked_known[lane];
                word[8 + lane] = done[lane];
                care[8 + lane] = done_known[lane];
              end
              if (!fit_active) begin
                word[18] = fit_done;
                care[18:17] = 2'b11;
              end
            end
            1: care = snapshots_clear ? '1 : '0;
            2: word = sweep_grid;
            3: word = sweep_timing;
            default: word = fit_targets;
          endcase
        end
      endcase
    endfunction

    function kazbek_answer error_answer(logic [63:0] head, logic [7:0] code);
      kazbek_answer answer;
      answer = new();
      answer.add({OP_ERROR, head[55:48], code, head[63:56], head[31:0]});
      return answer;
    endfunction

    // A packet as the parser takes it: returns its answer (null when none)
    // and applies its effect.
    function kazbek_answer take(logic [63:0] beats[$]);
      logic [63:0]  head;
      logic [7:0]   opcode;
      int           lane;
      int           target;
      int           address;
      int           count;
      int           length;
      kazbek_answer answer;
      head = beats[0];
      opcode = head[63:56];
      lane = int'(head[55:52]);
      target = int'(head[51:48]);
      address = int'(head[31:16]);
      count = int'(head[15:0]);
      length = beats.size();
      case (opcode)
        OP_WRITE_CONFIG: begin
          logic [63:0] data;
          if (length != 2) begin
            return error_answer(head, ERR_LENGTH);
          end
          data = beats[1];
          if (target == 3) begin
            if (lane >= MODEL_LANES) begin
              return error_answer(head, ERR_LANE);
            end
            case (address)
              0: begin
                if (data[3:1] > 4) begin
                  return error_answer(head, ERR_REGISTER);
                end
                lane_control[lane] = data[4:0];
                locked_known[lane] = !data[0];
                locked[lane] = 0;
                if (sweep_active && swept_lane[lane]) begin
                  done_known[lane] = 0;
                end
              end
              1: lane_mask[lane][63:0] = data;
              2: lane_mask[lane][71:64] = data[7:0];
              3: ;
              default: return error_answer(head, ERR_REGISTER);
            endcase
          end else if (target == 4) begin
            case (address)
              2: sweep_grid = data & 64'h7f7f_3f3f;
              3: sweep_timing = data & 64'hff_0fff_ffff;
              4: fit_targets = data & 64'hffff_ffff;
              default: return error_answer(head, ERR_REGISTER);
            endcase
          end else if (target == 2) begin
            if (lane >= MODEL_LANES) begin
              return error_answer(head, ERR_LANE);
            end
            return error_answer(head, ERR_REGISTER);
          end else begin
            return error_answer(head, ERR_RANGE);
          end
          return null;
        end
        OP_LOAD_TABLE: begin
          if (length < 2) begin
            return error_answer(head, ERR_LENGTH);
          end
          if (fit_active) begin
            return error_answer(head, ERR_BUSY);
          end
          if (address % 2 != 0) begin
            return error_answer(head, ERR_RANGE);
          end
          for (int beat = 1; beat < length; beat++) begin
            int entry;
            entry = address + 2 * (beat - 1);
            if (entry + 1 > 255) begin
              return error_answer(head, ERR_RANGE);
            end
            q_table[entry] = beats[beat][31:0];
            q_table[entry + 1] = beats[beat][63:32];
            q_known[entry] = 1;
            q_known[entry + 1] = 1;
          end
          return null;
        end
        OP_COMMAND: begin
          if (length != 1) begin
            return error_answer(head, ERR_LENGTH);
          end
          case (address)
            CMD_SNAPSHOT: snapshots_clear = 0;
            CMD_CLEAR_COUNTERS, CMD_STOP_SWEEP: ;
            CMD_RESYNC: begin
              foreach (lane_control[lane]) begin
                if (lane_control[lane][0]) begin
                  locked_known[lane] = 0;
                end
              end
            end
            CMD_START_SWEEP: begin
              if (sweep_active || fit_active) begin
                return error_answer(head, ERR_BUSY);
              end
              start_sweep();
            end
            CMD_START_FIT: begin
              if (sweep_active || fit_active) begin
                return error_answer(head, ERR_BUSY);
              end
              fit_active = 1;
              fit_done = 0;
            end
            default: return error_answer(head, ERR_COMMAND);
          endcase
          return null;
        end
        OP_READ: begin
          if (length != 1) begin
            return error_answer(head, ERR_LENGTH);
          end
          if (target <= 3 && lane >= MODEL_LANES) begin
            return error_answer(head, ERR_LANE);
          end
          if (target > 4 || count == 0 || count > 128 || address + count > target_words(target)) begin
            return error_answer(head, ERR_RANGE);
          end
          answer = new();
          answer.add({OP_READ_DATA, head[55:0]});
          for (int word = 0; word < count; word++) begin
            logic [63:0] value;
            logic [63:0] mask;
            read_word(target, lane, address + word, value, mask);
            answer.add(value, mask);
          end
          return answer;
        end
        default: return error_answer(head, ERR_OPCODE);
      endcase
    endfunction
  endclass

endpackage
