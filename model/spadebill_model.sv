// Spadebill reference model

package spadebill_model_pkg;

  import spadebill_tables_pkg::*;

  localparam int BINS = 1024;
  localparam longint unsigned WORD_LIMIT = 64'hFFFF_FFFF;

  typedef struct {
    int offset;
    int slope;
    int offset_rate;
    int slope_rate;
  } doppler_load_t;

  class spadebill_model;

    int taps;
    bit [9:0] scale;
    int history_length;
    int coefficients[96];

    // Filter history from the previous frame, followed by the current frame
    int samples_i[];
    int samples_q[];
    int fill;

    int completed;
    bit [9:0] spectrum_scale[$];
    bit [31:0] powers[$];
    doppler_load_t loads[int];

    // Create a model with PFB_TAPS (3 to 6) and a SCALE value
    function new(int tap_count, bit [9:0] scale_value);
      taps = tap_count;
      scale = scale_value;
      history_length = 16 * (taps - 1);
      for (int n = 0; n < 96; n++)
        coefficients[n] = (n < 16 * taps) ? int'(pfb_coeff(taps, n)) : 0;
      samples_i = new[history_length + BINS];
      samples_q = new[history_length + BINS];
      reset();
    endfunction

    // Set SCALE for the spectra that complete after this call
    function void set_scale(bit [9:0] scale_value);
      scale = scale_value;
    endfunction

    // Apply a core reset: history, spectrum numbering, stored spectra and loads are cleared
    function void reset();
      foreach (samples_i[n]) begin
        samples_i[n] = 0;
        samples_q[n] = 0;
      end
      fill = 0;
      completed = 0;
      spectrum_scale.delete();
      powers.delete();
      loads.delete();
    endfunction

    // Take the next valid sample; the 1,024th sample of a frame computes its spectrum
    function void push_sample(bit signed [7:0] sample_i, bit signed [7:0] sample_q);
      samples_i[history_length + fill] = int'(sample_i);
      samples_q[history_length + fill] = int'(sample_q);
      fill++;
      if (fill == BINS) begin
        compute_spectrum();
        fill = 0;
      end
    endfunction

    // Count the spectra completed since the reset
    function int spectra();
      return completed;
    endfunction

    // Power P of bin k (frequency order) of one spectrum, or 0 for a spectrum not yet completed
    function bit [31:0] bin_power(int spectrum, int bin);
      if (spectrum < 0 || spectrum >= completed || bin < 0 || bin >= BINS)
        return 0;
      return powers[BINS * spectrum + bin];
    endfunction

    // SCALE that a completed spectrum was computed with
    function bit [9:0] scale_of(int spectrum);
      if (spectrum < 0 || spectrum >= completed)
        return 0;
      return spectrum_scale[spectrum];
    endfunction

    // Power of one spectrum at step s, in the order the design produces it
    function bit [31:0] step_power(int spectrum, int step);
      return bin_power(spectrum, step_bin(step));
    endfunction

    // Bin k carried by step s = 16 u + q of every spectrum
    static function int step_bin(int step);
      int position;
      int fine;
      int signed_fine;
      position = step % 16;
      fine = bit_reverse(step / 16, 6);
      signed_fine = (fine < 32) ? fine : fine - 64;
      return (64 * bit_reverse(position, 4) + signed_fine + 512) % BINS;
    endfunction

    // Record a load taken at a spectrum (values as written to the shadow registers)
    function void load_at(int spectrum, bit [31:0] offset, bit [31:0] slope,
                          bit [31:0] offset_rate, bit [31:0] slope_rate);
      doppler_load_t load;
      load.offset = int'(offset);
      load.slope = int'(slope);
      load.offset_rate = int'(offset_rate);
      load.slope_rate = int'(slope_rate);
      loads[spectrum] = load;
    endfunction

    // Running offset O and slope S of a spectrum
    function void running_values(int spectrum, output int offset, output int slope);
      int offset_rate;
      int slope_rate;
      offset = 0;
      slope = 0;
      offset_rate = 0;
      slope_rate = 0;

      // Advance from spectrum 0 with int additions, which wrap modulo 2^32
      for (int j = 0; j <= spectrum; j++) begin
        if (loads.exists(j)) begin
          offset = loads[j].offset;
          slope = loads[j].slope;
          offset_rate = loads[j].offset_rate;
          slope_rate = loads[j].slope_rate;
        end else if (j > 0) begin
          offset = offset + offset_rate;
          slope = slope + slope_rate;
        end
      end
    endfunction

    // Doppler split of one bin: position p, word i, fraction a and the two weights
    function void split(int spectrum, int bin, output longint position, output int word,
                        output int fraction, output longint weight_high, output longint weight_low);
      int offset;
      int slope;
      running_values(spectrum, offset, slope);
      place(offset, slope, bin, bin_power(spectrum, bin), position, word, fraction,
            weight_high, weight_low);
    endfunction

    // Update vector of one spectrum after the Doppler split, with its dropped updates.
    // It returns 0 for a spectrum that has not been completed.
    function bit contribution(int spectrum, output longint sums[1024], output int drops,
                              output bit dropped);
      int offset;
      int slope;
      longint position;
      int word;
      int fraction;
      longint weight_high;
      longint weight_low;

      foreach (sums[w])
        sums[w] = 0;
      drops = 0;
      dropped = 0;
      if (spectrum < 0 || spectrum >= completed)
        return 0;

      // Split every bin between words i and i + 1
      running_values(spectrum, offset, slope);
      for (int bin = 0; bin < BINS; bin++) begin
        place(offset, slope, bin, powers[BINS * spectrum + bin], position, word, fraction,
              weight_high, weight_low);
        if (word >= 0 && word < BINS)
          sums[word] += weight_low;
        else if (powers[BINS * spectrum + bin] != 0)
          drops++;
        if (word + 1 >= 0 && word + 1 < BINS)
          sums[word + 1] += weight_high;
        else if (powers[BINS * spectrum + bin] != 0 && fraction != 0)
          drops++;
      end
      dropped = (drops != 0);
      return 1;
    endfunction

    // Sum the dropped updates of spectra first to first + count - 1
    function longint total_drops(int first, int count);
      longint sums[1024];
      int drops;
      bit dropped;
      longint total;
      total = 0;
      for (int j = first; j < first + count; j++) begin
        void'(contribution(j, sums, drops, dropped));
        total += longint'(drops);
      end
      return total;
    endfunction

    // Build the 1,025 words of the frame of spectra first to first + count - 1.
    // It returns 0 when any of them has not been completed.
    function bit expected_frame(int first, int count, int sequence_number, bit strobe, bit overrun,
                                output bit [31:0] words[1025]);
      longint totals[1024];
      longint sums[1024];
      int drops;
      bit dropped;
      bit any_dropped;
      bit saturated;
      bit complete;
      bit [15:0] spectra_field;

      foreach (totals[w])
        totals[w] = 0;
      any_dropped = 0;
      complete = 1;

      // Add the contributions of the integration
      for (int j = first; j < first + count; j++) begin
        complete &= contribution(j, sums, drops, dropped);
        any_dropped |= dropped;
        foreach (totals[w])
          totals[w] += sums[w];
      end

      // Saturate the sums. A partial sum passes the limit exactly when the total does, because no weight is negative.
      saturated = 0;
      for (int w = 0; w < BINS; w++) begin
        if (totals[w] > longint'(WORD_LIMIT)) begin
          saturated = 1;
          words[w + 1] = 32'hFFFF_FFFF;
        end else begin
          words[w + 1] = totals[w][31:0];
        end
      end

      // Form the header
      spectra_field = (count > 65535) ? 16'hFFFF : count[15:0];
      words[0] = {spectra_field, sequence_number[11:0], strobe, overrun, any_dropped, saturated};
      return complete;
    endfunction

    // Bin of a pure tone of frequency cycles per sample, without Doppler shift
    static function int tone_bin(real frequency);
      real wrapped;
      int offset;
      wrapped = frequency - $floor(frequency + 0.5);
      offset = $rtoi($floor(wrapped * 1024.0 + 0.5));
      return (offset + 512) % BINS;
    endfunction

    // Run the 16- or 64-point array FFT in place, with stage_bits[s] as the shift bit of stage s + 1
    static function void fft(int points, bit [5:0] stage_bits, inout int re[64], inout int im[64]);
      int pairs;
      int length;
      int half;
      int quarter;
      int top;
      int bottom;
      int exponent;
      int twiddle_order[4];
      int u_re;
      int u_im;
      int v_re;
      int v_im;
      int swap;

      twiddle_order = '{0, 2, 1, 3};
      pairs = (points == 16) ? 2 : 3;
      for (int p = 0; p < pairs; p++) begin
        length = points >> (2 * p);
        half = length / 2;
        quarter = length / 4;
        for (int base = 0; base < points; base += length) begin

          // First butterfly, span L/2
          for (int n = 0; n < half; n++) begin
            top = base + n;
            bottom = top + half;
            u_re = re[top];
            u_im = im[top];
            v_re = re[bottom];
            v_im = im[bottom];
            re[top] = butterfly_output(u_re + v_re, stage_bits[2 * p]);
            im[top] = butterfly_output(u_im + v_im, stage_bits[2 * p]);
            re[bottom] = butterfly_output(u_re - v_re, stage_bits[2 * p]);
            im[bottom] = butterfly_output(u_im - v_im, stage_bits[2 * p]);
          end

          // Second butterfly, span L/4, with -j on v in the second half
          for (int h = 0; h < 2; h++) begin
            for (int n = 0; n < quarter; n++) begin
              top = base + h * half + n;
              bottom = top + quarter;
              u_re = re[top];
              u_im = im[top];
              v_re = re[bottom];
              v_im = im[bottom];
              if (h == 1) begin
                swap = v_re;
                v_re = v_im;
                v_im = -swap;
              end
              re[top] = butterfly_output(u_re + v_re, stage_bits[2 * p + 1]);
              im[top] = butterfly_output(u_im + v_im, stage_bits[2 * p + 1]);
              re[bottom] = butterfly_output(u_re - v_re, stage_bits[2 * p + 1]);
              im[bottom] = butterfly_output(u_im - v_im, stage_bits[2 * p + 1]);
            end
          end

          // Twiddle W_L^(e k(g)), taken from the W64 table
          if (p < pairs - 1) begin
            for (int r = 0; r < length; r++) begin
              exponent = (r % quarter) * twiddle_order[r / quarter] * (64 / length);
              if (exponent != 0)
                rotate(re[base + r], im[base + r], exponent);
            end
          end
        end
      end
    endfunction

    // Limit to the signed 16-bit range
    static function int sat16(longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return int'(value);
    endfunction

    // Round by a shift of s bits, a half towards plus infinity
    static function longint round_shift(longint value, int shift);
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    // Reverse the low width bits
    static function int bit_reverse(int value, int width);
      int result;
      result = 0;
      for (int b = 0; b < width; b++)
        result = (result << 1) | ((value >> b) & 1);
      return result;
    endfunction

    // Butterfly output B(x) of a 17-bit sum.
    // A rounded half-sum is saturated too, because -j turns a real part of -32,768 into +32,768
    // and 32,767 + 32,768 rounds up to 32,768.
    static function int butterfly_output(int sum, bit shift);
      if (shift)
        return sat16(round_shift(longint'(sum), 1));
      return sat16(longint'(sum));
    endfunction

    // Multiply by W64^exponent
    static function void rotate(inout int value_re, inout int value_im, input int exponent);
      longint w_re;
      longint w_im;
      longint product_re;
      longint product_im;
      w_re = longint'(TWIDDLE_RE[exponent % 64]);
      w_im = longint'(TWIDDLE_IM[exponent % 64]);
      product_re = longint'(value_re) * w_re - longint'(value_im) * w_im;
      product_im = longint'(value_re) * w_im + longint'(value_im) * w_re;
      value_re = sat16(round_shift(product_re, 14));
      value_im = sat16(round_shift(product_im, 14));
    endfunction

    // Position of one bin and the split of its power
    protected function void place(int offset, int slope, int bin, bit [31:0] power,
                                  output longint position, output int word, output int fraction,
                                  output longint weight_high, output longint weight_low);
      position = 64'sd65536 * bin + longint'(offset) + ((longint'(slope) * bin) >>> 15);
      word = int'(position >>> 16);
      fraction = int'((position >>> 8) & 255);
      weight_high = (longint'(power) * fraction) >>> 8;
      weight_low = longint'(power) - weight_high;
    endfunction

    // Compute the spectrum of the frame in the sample buffer
    protected function void compute_spectrum();
      int coarse_re[64][64];
      int coarse_im[64][64];
      int re[64];
      int im[64];
      longint sum_i;
      longint sum_q;
      int index;
      bit [31:0] spectrum[1024];

      // Filter each block and take its coarse FFT
      for (int m = 0; m < 64; m++) begin
        for (int b = 0; b < 16; b++) begin
          sum_i = 0;
          sum_q = 0;
          for (int t = 0; t < taps; t++) begin
            index = history_length + 16 * (m - t) + b;
            sum_i += longint'(coefficients[16 * (taps - 1 - t) + b]) * samples_i[index];
            sum_q += longint'(coefficients[16 * (taps - 1 - t) + b]) * samples_q[index];
          end
          re[b] = sat16(round_shift(sum_i, 7));
          im[b] = sat16(round_shift(sum_q, 7));
        end
        fft(16, {2'b00, scale[3:0]}, re, im);
        for (int q = 0; q < 16; q++) begin
          coarse_re[q][m] = re[q];
          coarse_im[q][m] = im[q];
        end
      end

      // Take the fine FFT of each position and detect power in frequency order
      for (int q = 0; q < 16; q++) begin
        re = coarse_re[q];
        im = coarse_im[q];
        fft(64, scale[9:4], re, im);
        for (int u = 0; u < 64; u++)
          spectrum[step_bin(16 * u + q)] = 32'(longint'(re[u]) * re[u] + longint'(im[u]) * im[u]);
      end

      // Store the spectrum and keep the newest samples as filter history
      foreach (spectrum[k])
        powers.push_back(spectrum[k]);
      spectrum_scale.push_back(scale);
      completed++;
      for (int n = 0; n < history_length; n++) begin
        samples_i[n] = samples_i[BINS + n];
        samples_q[n] = samples_q[BINS + n];
      end
    endfunction

  endclass

endpackage
