// Bit-exact reference model of the burst acquisition engine.
package acq_model_pkg;

  // STATUS CODES
  localparam int STATUS_OK = 0;
  localparam int STATUS_DESCRIPTOR_ERROR = 1;
  localparam int STATUS_SHORT_WINDOW = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_NO_CORRELATION = 4;
  localparam int STATUS_NO_PEAK = 5;
  localparam int STATUS_MISSED_WINDOW = 6;

  // REGISTER MAP
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_UW_LOW = 8'h02;
  localparam logic [7:0] REG_UW_HIGH = 8'h03;
  localparam logic [7:0] REG_PILOT = 8'h04;
  localparam logic [7:0] REG_CORR_THRESHOLD = 8'h05;
  localparam logic [7:0] REG_PEAK_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_LAYOUT0 = 8'h08;
  localparam logic [7:0] REG_DROPPED_BEATS = 8'h10;
  localparam logic [7:0] REG_ERROR_HEADERS = 8'h11;
  localparam logic [7:0] REG_BURST_HEADERS = 8'h12;

  localparam int FRAME_SATURATION = (1 << 19) - 1;

  typedef logic [31:0] window_t [1024];
  typedef logic [39:0] frame_t [256];

  typedef struct {
    logic [63:0] uw;
    logic [31:0] pilot;
    logic [31:0] corr_threshold;
    logic [31:0] peak_threshold;
    logic [7:0][17:0] layouts;              // layout i = {p3, p2, p1}
  } acq_config_t;

  typedef struct {
    int status;
    int tau;
    logic [31:0] corr_power;
    int peak_bin;
    logic [31:0] peak_power;
    logic [31:0] low_power;
    logic [31:0] high_power;
    int freq;
    int data_count;
  } acq_result_t;

  // Every function is a static method, so that a simulator keeps one copy of each instead of
  // expanding the loops of the correlator and the FFT into every caller.
  class acq_model;

    // DESCRIPTOR FIELDS
    static function int desc_carrier(logic [63:0] desc);
      return int'(desc[5:0]);
    endfunction

    static function int desc_tag(logic [63:0] desc);
      return int'(desc[9:6]);
    endfunction

    static function int desc_length(logic [63:0] desc);
      return int'(desc[19:10]);
    endfunction

    static function int desc_layout(logic [63:0] desc);
      return int'(desc[22:20]);
    endfunction

    static function logic [63:0] make_descriptor(int carrier, int tag, int length, int layout,
                                                 logic [31:0] stamp, logic [8:0] spare);
      logic [63:0] desc;
      desc = '0;
      desc[5:0] = carrier[5:0];
      desc[9:6] = tag[3:0];
      desc[19:10] = length[9:0];
      desc[22:20] = layout[2:0];
      desc[31:23] = spare;
      desc[63:32] = stamp;
      return desc;
    endfunction

    // LAYOUT RULES
    static function bit layout_legal(logic [17:0] layout);
      int p1;
      int p2;
      int p3;
      p1 = int'(layout[5:0]);
      p2 = int'(layout[11:6]);
      p3 = int'(layout[17:12]);
      return (p1 >= 4) && (p1 + 2 <= p2) && (p2 + 2 <= p3) && (p3 <= 58);
    endfunction

    // Register value [5:0] p1, [13:8] p2, [21:16] p3 to the packed {p3, p2, p1} form.
    static function logic [17:0] layout_from_register(logic [31:0] value);
      return {value[21:16], value[13:8], value[5:0]};
    endfunction

    static function logic [31:0] layout_to_register(logic [17:0] layout);
      logic [31:0] value;
      value = '0;
      value[5:0] = layout[5:0];
      value[13:8] = layout[11:6];
      value[21:16] = layout[17:12];
      return value;
    endfunction

    static function bit descriptor_valid(logic [63:0] desc, acq_config_t cfg);
      int length;
      logic [17:0] layout;
      length = desc_length(desc);
      layout = cfg.layouts[desc_layout(desc)];
      if (length < 112 || length > 512 || length % 8 != 0) begin
        return 0;
      end
      if (!layout_legal(layout)) begin
        return 0;
      end
      return 8 * int'(layout[17:12]) + 16 <= length - 32;
    endfunction

    // SAMPLE ARITHMETIC
    static function int sample_i(logic [31:0] sample);
      return int'($signed(sample[15:0]));
    endfunction

    static function int sample_q(logic [31:0] sample);
      return int'($signed(sample[31:16]));
    endfunction

    static function int clip(int value);
      return (value == -32768) ? -32767 : value;
    endfunction

    // Multiply by the conjugate of QPSK symbol code c (bit 0 negates I, bit 1 negates Q).
    static function void wipe(input int i, input int q, input logic [1:0] code,
                              output int re, output int im);
      int sum;
      int difference;
      sum = i + q;
      difference = i - q;
      case (code)
        2'b00: begin
          re = sum;
          im = -difference;
        end
        2'b01: begin
          re = -difference;
          im = -sum;
        end
        2'b10: begin
          re = difference;
          im = sum;
        end
        default: begin
          re = -sum;
          im = difference;
        end
      endcase
    endfunction

    static function logic [1:0] uw_symbol(logic [63:0] uw, int k);
      return uw[2 * k +: 2];
    endfunction

    static function logic [1:0] pilot_symbol(logic [31:0] pilot, int i);
      return pilot[2 * i +: 2];
    endfunction

    // CORRELATOR
    static function logic [31:0] correlation_power(window_t x, logic [63:0] uw, int tau);
      longint sum_re;
      longint sum_im;
      longint energy;
      int re;
      int im;
      logic [63:0] bits;
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < 32; k++) begin
        wipe(clip(sample_i(x[32 + 2 * k + tau])), clip(sample_q(x[32 + 2 * k + tau])),
             uw_symbol(uw, k), re, im);
        sum_re += longint'(re);
        sum_im += longint'(im);
      end
      energy = sum_re * sum_re + sum_im * sum_im;
      bits = energy;
      return bits[43:12];
    endfunction

    static function void correlate(input window_t x, input logic [63:0] uw,
                                   output int tau, output logic [31:0] power);
      logic [31:0] candidate;
      tau = -32;
      power = correlation_power(x, uw, -32);
      for (int lag = -31; lag <= 32; lag++) begin
        candidate = correlation_power(x, uw, lag);
        if (candidate > power) begin
          tau = lag;
          power = candidate;
        end
      end
    endfunction

    // PILOT FRAME
    static function int saturate_frame(int value);
      if (value > FRAME_SATURATION) begin
        return FRAME_SATURATION;
      end
      if (value < -FRAME_SATURATION) begin
        return -FRAME_SATURATION;
      end
      return value;
    endfunction

    // Sum by eight of the wiped known symbols 8m..8m+7, raw samples.
    static function logic [39:0] frame_point(window_t x, int tau, int first_symbol,
                                             logic [15:0][1:0] symbols, int offset);
      int sum_re;
      int sum_im;
      int re;
      int im;
      int k;
      logic [19:0] point_re;
      logic [19:0] point_im;
      sum_re = 0;
      sum_im = 0;
      for (int i = 0; i < 8; i++) begin
        k = first_symbol + i;
        wipe(sample_i(x[32 + 2 * k + tau]), sample_q(x[32 + 2 * k + tau]),
             symbols[offset + i], re, im);
        sum_re += re;
        sum_im += im;
      end
      point_re = 20'(saturate_frame(sum_re));
      point_im = 20'(saturate_frame(sum_im));
      return {point_im, point_re};
    endfunction

    static function void pilot_frame(input window_t x, input int tau, input acq_config_t cfg,
                                     input logic [17:0] layout, output frame_t frame);
      logic [15:0][1:0] symbols;
      int position;
      for (int m = 0; m < 256; m++) begin
        frame[m] = '0;
      end
      for (int half = 0; half < 2; half++) begin
        symbols = cfg.uw[32 * half +: 32];
        for (int m = 0; m < 2; m++) begin
          frame[2 * half + m] = frame_point(x, tau, 16 * half + 8 * m, symbols, 8 * m);
        end
      end
      symbols = cfg.pilot;
      for (int block = 0; block < 3; block++) begin
        position = int'(layout[6 * block +: 6]);
        frame[position] = frame_point(x, tau, 8 * position, symbols, 0);
        frame[position + 1] = frame_point(x, tau, 8 * position + 8, symbols, 8);
      end
    endfunction

    // FFT
    static function longint round_away(real value);
      if (value >= 0.0) begin
        return longint'($floor(value + 0.5));
      end
      return -longint'($floor(-value + 0.5));
    endfunction

    // Twiddle W^e = exp(-j 2 pi e / 256) for e = 0..127, W^(e+64) = -j W^e.
    static function void twiddle(input int e, output int wr, output int wi);
      real angle;
      longint cosine;
      longint sine;
      int base;
      base = e % 64;
      angle = 2.0 * 3.14159265358979323846 * real'(base) / 256.0;
      cosine = round_away(32768.0 * $cos(angle));
      sine = round_away(32768.0 * $sin(angle));
      if (cosine > 32767) begin
        cosine = 32767;
      end
      if (sine > 32767) begin
        sine = 32767;
      end
      if (e < 64) begin
        wr = int'(cosine);
        wi = -int'(sine);
      end
      else begin
        wr = -int'(sine);
        wi = -int'(cosine);
      end
    endfunction

    // Divide by 2^16, round half to even.
    static function int round_half_even(longint value);
      longint quotient;
      longint remainder;
      quotient = value >>> 16;
      remainder = value & 64'hffff;
      if (remainder > 64'h8000 || (remainder == 64'h8000 && quotient[0])) begin
        quotient += 1;
      end
      return int'(quotient);
    endfunction

    // Butterfly on one pair of points, A = RHE(a 2^15 + W b) and B = RHE(a 2^15 - W b). Results
    // are exact, so a caller that holds them in 20 bits keeps them modulo 2^20 as the RTL does.
    static function void butterfly(input int a_re, input int a_im, input int b_re, input int b_im,
                                   input int wr, input int wi, output int sum_re, output int sum_im,
                                   output int difference_re, output int difference_im);
      longint t_re;
      longint t_im;
      longint a_re_scaled;
      longint a_im_scaled;
      t_re = longint'(b_re) * wr - longint'(b_im) * wi;
      t_im = longint'(b_re) * wi + longint'(b_im) * wr;
      a_re_scaled = longint'(a_re) * 32768;
      a_im_scaled = longint'(a_im) * 32768;
      sum_re = round_half_even(a_re_scaled + t_re);
      sum_im = round_half_even(a_im_scaled + t_im);
      difference_re = round_half_even(a_re_scaled - t_re);
      difference_im = round_half_even(a_im_scaled - t_im);
    endfunction

    static function int bit_reverse8(int index);
      int reversed;
      reversed = 0;
      for (int b = 0; b < 8; b++) begin
        reversed[7 - b] = index[b];
      end
      return reversed;
    endfunction

    static function void fft256(input frame_t frame, output int out_re[256], output int out_im[256]);
      int re[256];
      int im[256];
      int span;
      int e;
      int wr;
      int wi;
      for (int i = 0; i < 256; i++) begin
        re[i] = int'($signed(frame[bit_reverse8(i)][19:0]));
        im[i] = int'($signed(frame[bit_reverse8(i)][39:20]));
      end
      for (int s = 0; s < 8; s++) begin
        span = 1 << s;
        for (int j = 0; j < 256; j++) begin
          if (j[s] == 1'b0) begin
            e = (j % span) << (7 - s);
            twiddle(e, wr, wi);
            butterfly(re[j], im[j], re[j + span], im[j + span], wr, wi,
                      re[j], im[j], re[j + span], im[j + span]);
          end
        end
      end
      out_re = re;
      out_im = im;
    endfunction

    static function void fft_power(input frame_t frame, output logic [31:0] power[256]);
      int re[256];
      int im[256];
      longint energy;
      fft256(frame, re, im);
      for (int n = 0; n < 256; n++) begin
        energy = longint'(re[n]) * re[n] + longint'(im[n]) * im[n];
        power[n] = 32'(energy);
      end
    endfunction

    static function int peak_bin(logic [31:0] power[256]);
      int best;
      best = 0;
      for (int n = 1; n < 256; n++) begin
        if (power[n] > power[best]) begin
          best = n;
        end
      end
      return best;
    endfunction

    // INTERPOLATOR
    static function int frequency(int bin, logic [31:0] peak, logic [31:0] low, logic [31:0] high);
      longint numerator;
      longint denominator;
      longint offset;
      int signed_bin;
      numerator = longint'(high) - longint'(low);
      denominator = 2 * longint'(peak) - longint'(low) - longint'(high);
      offset = (denominator == 0) ? 0 : (16 * numerator) / denominator;
      signed_bin = (bin < 128) ? bin : bin - 256;
      return 32 * signed_bin + int'(offset);
    endfunction

    // DATA SYMBOLS
    static function bit is_pilot_symbol(int k, logic [17:0] layout);
      int start;
      for (int block = 0; block < 3; block++) begin
        start = 8 * int'(layout[6 * block +: 6]);
        if (k >= start && k < start + 16) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function void data_beats(input window_t x, input int tau, input int length,
                                    input logic [17:0] layout, output logic [127:0] beats[$]);
      logic [127:0] beat;
      int count;
      beats = {};
      beat = '0;
      count = 0;
      for (int k = 32; k < length - 32; k++) begin
        if (!is_pilot_symbol(k, layout)) begin
          beat[32 * (count % 4) +: 32] = x[32 + 2 * k + tau];
          count++;
          if (count % 4 == 0) begin
            beats.push_back(beat);
            beat = '0;
          end
        end
      end
      if (count % 4 != 0) begin
        beats.push_back(beat);
      end
    endfunction

    // HEADER
    static function logic [127:0] header(logic [63:0] desc, acq_result_t result);
      logic [127:0] beat;
      beat = '0;
      beat[31:0] = desc[63:32];
      beat[37:32] = desc[5:0];
      beat[41:38] = desc[9:6];
      beat[44:42] = 3'(result.status);
      if (result.status == STATUS_OK || result.status == STATUS_NO_CORRELATION ||
          result.status == STATUS_NO_PEAK) begin
        beat[54:48] = 7'(result.tau);
      end
      if (result.status == STATUS_OK) begin
        beat[63:55] = 9'(result.data_count);
      end
      if (result.status == STATUS_OK || result.status == STATUS_NO_PEAK) begin
        beat[79:64] = 16'(result.freq);
        beat[111:80] = result.peak_power;
      end
      return beat;
    endfunction

    // Header of an answer that carries no measurement (status 1, 2, 3 and 6).
    static function logic [127:0] plain_header(logic [63:0] desc, int status);
      acq_result_t result;
      result = '{default: 0};
      result.status = status;
      return header(desc, result);
    endfunction

    // ACQUISITION
    static function void measure(input window_t x, input logic [63:0] desc, input acq_config_t cfg,
                                 output acq_result_t result);
      frame_t frame;
      logic [31:0] power[256];
      logic [17:0] layout;
      result = '{default: 0};
      if (!descriptor_valid(desc, cfg)) begin
        result.status = STATUS_DESCRIPTOR_ERROR;
        return;
      end
      layout = cfg.layouts[desc_layout(desc)];
      correlate(x, cfg.uw, result.tau, result.corr_power);
      if (result.corr_power < cfg.corr_threshold) begin
        result.status = STATUS_NO_CORRELATION;
        return;
      end
      pilot_frame(x, result.tau, cfg, layout, frame);
      fft_power(frame, power);
      result.peak_bin = peak_bin(power);
      result.peak_power = power[result.peak_bin];
      result.low_power = power[(result.peak_bin + 255) % 256];
      result.high_power = power[(result.peak_bin + 1) % 256];
      result.freq = frequency(result.peak_bin, result.peak_power, result.low_power, result.high_power);
      if (result.peak_power < cfg.peak_threshold) begin
        result.status = STATUS_NO_PEAK;
        return;
      end
      result.status = STATUS_OK;
      result.data_count = desc_length(desc) - 112;
    endfunction

    // Expected packet of a full window: the header, then the data beats of status 0.
    static function void acquire(input window_t x, input logic [63:0] desc, input acq_config_t cfg,
                                 output acq_result_t result, output logic [127:0] packet[$]);
      logic [127:0] beats[$];
      measure(x, desc, cfg, result);
      packet = {};
      packet.push_back(header(desc, result));
      if (result.status == STATUS_OK) begin
        data_beats(x, result.tau, desc_length(desc), cfg.layouts[desc_layout(desc)], beats);
        foreach (beats[i]) begin
          packet.push_back(beats[i]);
        end
      end
    endfunction

  endclass

endpackage
