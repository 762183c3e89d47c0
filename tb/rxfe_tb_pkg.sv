// Testbench tables and checks
package rxfe_tb_pkg;

  int failures = 0;
  int failure_limit = 10;

  // count a failed check and stop once the limit is reached
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s", message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  localparam int SYMBOL = 44;
  localparam int STROBE_DELAY = 43 + 24;
  localparam int RESET_SYMBOL = -1;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DETECT = 12'h004;
  localparam logic [11:0] REG_ACCUM = 12'h008;
  localparam logic [11:0] REG_AGC_TARGET = 12'h00C;
  localparam logic [11:0] REG_AGC_LIMITS = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [11:0] REG_GAIN = 12'h044;
  localparam logic [11:0] REG_ACC_PEAK = 12'h048;
  localparam logic [11:0] REG_ACC_AVG = 12'h04C;
  localparam logic [11:0] REG_SHAPE = 12'h050;
  localparam logic [11:0] REG_CFO = 12'h054;
  localparam logic [11:0] REG_SAMPLES = 12'h058;
  localparam logic [11:0] REG_FAULTS = 12'h05C;
  localparam logic [11:0] REG_PACKETS = 12'h060;
  localparam logic [11:0] REG_ERRORS = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h5258_4645;
  localparam logic [31:0] DETECT_DEFAULT = 32'h0001_5006;
  localparam logic [31:0] ACCUM_DEFAULT = 32'h0000_0010;
  localparam logic [31:0] AGC_TARGET_DEFAULT = 32'h0000_008B;
  localparam logic [31:0] AGC_LIMITS_DEFAULT = 32'h0012_7F00;

  // status record codes
  localparam int CODE_OK = 0;
  localparam int CODE_HDR_CRC = 1;
  localparam int CODE_HDR_RATE = 2;
  localparam int CODE_LANE_FAULT = 3;
  localparam int CODE_REPLAY_OVERRUN = 4;
  localparam int CODE_BUFFER_OVERFLOW = 5;
  localparam int CODE_RESET = 6;

  localparam int BARKER [11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};
  localparam int E_TABLE [16] = '{0, 12, 24, 36, 48, 60, 72, 84, 96, 108, 120, 132, 144, 157, 169, 181};
  localparam int T_TABLE [32] = '{0, 1, 1, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7,
                                  7, 7, 8, 8, 8, 9, 9, 9, 10, 10, 10, 11, 11, 11, 11, 12};

  // chip shape of the bench pattern, in quarters
  localparam int PATTERN_SHAPE [4] = '{1, 3, 4, 2};

  // one of two words; a conditional on string literals would pad the shorter one
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string code_name(int code);
    case (code)
      CODE_OK: return "OK";
      CODE_HDR_CRC: return "HDR_CRC";
      CODE_HDR_RATE: return "HDR_RATE";
      CODE_LANE_FAULT: return "LANE_FAULT";
      CODE_REPLAY_OVERRUN: return "REPLAY_OVERRUN";
      CODE_BUFFER_OVERFLOW: return "BUFFER_OVERFLOW";
      CODE_RESET: return "RESET";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic string rate_name(int rate);
    case (rate)
      0: return "1M";
      1: return "2M";
      2: return "5.5M";
      default: return "11M";
    endcase
  endfunction

  // status word fields
  function automatic int status_code(logic [31:0] word);
    return int'(word[3:0]);
  endfunction

  function automatic int status_count(logic [31:0] word);
    return int'(word[19:8]);
  endfunction

  function automatic int status_gain(logic [31:0] word);
    return int'(word[26:20]);
  endfunction

  function automatic string status_text(logic [31:0] word);
    return $sformatf("%s %s%s, %0d bytes, gain %0d", code_name(status_code(word)), rate_name(int'(word[5:4])),
                     pick(word[6], " short", ""), status_count(word), status_gain(word));
  endfunction

  // VGA gain table
  function automatic int gain_linear(int code);
    real value;
    value = 65536.0 * (10.0 ** (real'(code - 127) / 20.0));
    return int'($floor(value + 0.5));
  endfunction

  // converter output for an analog sample
  function automatic int vga_output(int x16, int linear);
    longint product;
    product = (longint'(x16) * longint'(linear) + 32768) >>> 16;
    if (product > 127) return 127;
    if (product < -128) return -128;
    return int'(product);
  endfunction

  // measured power in quarter dB
  function automatic int power_quarter_db(int power);
    int exponent;
    int mantissa;
    if (power <= 0) return 0;
    exponent = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (power[bit_index]) exponent = bit_index;
    end
    if (exponent >= 5) mantissa = (power >> (exponent - 5)) & 31;
    else mantissa = (power << (5 - exponent)) & 31;
    return E_TABLE[exponent] + T_TABLE[mantissa];
  endfunction

  // AGC step in dB for a measured power
  function automatic int agc_step_db(int target_q, int power);
    return (target_q - power_quarter_db(power) + 2) >>> 2;
  endfunction

  // analog pattern sample: Barker chips with an uneven shape, peak on position 42
  function automatic int pattern_x16(longint index, int amplitude, bit alternate);
    longint phase;
    int chip;
    phase = index % SYMBOL;
    if (alternate && ((index / SYMBOL) % 2 == 1)) phase = (phase + 22) % SYMBOL;
    chip = int'(phase / 4);
    return amplitude * BARKER[chip] * PATTERN_SHAPE[phase % 4] / 4;
  endfunction

  // per-position power of the steady pattern at one gain
  function automatic void pattern_power(int amplitude, int linear, output int peak, output int peak_pos);
    int adc [SYMBOL];
    longint filtered;
    longint power;
    for (int index = 0; index < SYMBOL; index++) begin
      adc[index] = vga_output(pattern_x16(index, amplitude, 1'b0), linear);
    end
    peak = -1;
    peak_pos = 0;
    for (int pos = 0; pos < SYMBOL; pos++) begin
      filtered = 0;
      for (int k = 0; k < 11; k++) begin
        filtered += BARKER[k] * adc[(pos - 4 * (10 - k) + 2 * SYMBOL) % SYMBOL];
      end
      power = (2 * filtered * filtered) >> 6;
      if (power > peak) begin
        peak = int'(power);
        peak_pos = pos;
      end
    end
  endfunction

  // deterministic noise and stall sequences
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // near-Gaussian sample from four uniform terms, standard deviation sigma
  function automatic int noise_x16(longint seed, longint index, int lane, int sigma);
    longint unsigned bits;
    longint sum;
    bits = mix64(longint'(seed) * 64'h1_0000_0001 ^ (longint'(index) << 1) ^ longint'(lane));
    sum = longint'(bits[15:0]) + longint'(bits[31:16]) + longint'(bits[47:32]) + longint'(bits[63:48]) - 131070;
    return int'((sum * sigma) / 37837);
  endfunction

endpackage
