// Reference model self-check

module model_selfcheck_tb;

  import spadebill_tables_pkg::*;
  import spadebill_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  int errors;
  int unsigned lcg_state;

  // Draw a repeatable pseudo-random number, so every simulator sees the same stimulus
  function automatic int draw(int range);
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return int'((lcg_state >> 8) % range);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("FAIL: %s", message);
  endfunction

  function automatic int round_away(real value);
    return (value >= 0.0) ? $rtoi($floor(value + 0.5)) : -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic real absolute(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Check the generated tables against their formulas
  task automatic check_tables();
    real window[96];
    real peak;
    real centre;
    real sinc;
    int length;

    for (int e = 0; e < 64; e++) begin
      if (TWIDDLE_RE[e] != round_away(16384.0 * $cos(2.0 * PI * e / 64.0)) ||
          TWIDDLE_IM[e] != round_away(-16384.0 * $sin(2.0 * PI * e / 64.0)))
        fail($sformatf("twiddle %0d differs from its formula", e));
    end

    for (int taps = 3; taps <= 6; taps++) begin
      length = 16 * taps;
      peak = 0.0;
      for (int n = 0; n < length; n++) begin
        centre = (n - (length - 1) / 2.0) / 16.0;
        sinc = (centre == 0.0) ? 1.0 : $sin(PI * centre) / (PI * centre);
        window[n] = sinc * $sin(PI * (n + 0.5) / length) ** 2;
        if (window[n] > peak)
          peak = window[n];
      end
      for (int n = 0; n < length; n++)
        if (pfb_coeff(taps, n) != round_away(32767.0 * window[n] / peak))
          fail($sformatf("coefficient %0d of %0d taps differs from its formula", n, taps));
    end
    $display("tables: twiddles and coefficients of 3 to 6 taps checked");
  endtask

  // Compare the array FFT with a direct DFT, unscaled and fully scaled
  task automatic check_fft(int points, bit [5:0] stage_bits, int amplitude, real tolerance);
    int re[64];
    int im[64];
    int in_re[64];
    int in_im[64];
    real sum_re;
    real sum_im;
    real divisor;
    real angle;
    real error;
    real worst;
    real energy_in;
    real energy_out;
    int stages;
    int shifts;

    stages = (points == 16) ? 4 : 6;
    shifts = 0;
    for (int s = 0; s < stages; s++)
      shifts += stage_bits[s];
    divisor = 1.0 * (1 << shifts);
    worst = 0.0;
    energy_in = 0.0;
    energy_out = 0.0;

    for (int trial = 0; trial < 20; trial++) begin
      for (int n = 0; n < points; n++) begin
        in_re[n] = draw(2 * amplitude + 1) - amplitude;
        in_im[n] = draw(2 * amplitude + 1) - amplitude;
        re[n] = in_re[n];
        im[n] = in_im[n];
        energy_in += 1.0 * in_re[n] * in_re[n] + 1.0 * in_im[n] * in_im[n];
      end
      spadebill_model::fft(points, stage_bits, re, im);

      // Output v holds bin bitrev(v)
      for (int v = 0; v < points; v++) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (int n = 0; n < points; n++) begin
          angle = -2.0 * PI * n * spadebill_model::bit_reverse(v, stages) / points;
          sum_re += in_re[n] * $cos(angle) - in_im[n] * $sin(angle);
          sum_im += in_re[n] * $sin(angle) + in_im[n] * $cos(angle);
        end
        error = absolute(re[v] - sum_re / divisor) + absolute(im[v] - sum_im / divisor);
        if (error > worst)
          worst = error;
        energy_out += 1.0 * re[v] * re[v] + 1.0 * im[v] * im[v];
      end
    end

    if (worst > tolerance)
      fail($sformatf("%0d-point FFT, bits %b: error %f against the direct DFT", points, stage_bits, worst));

    // Parseval: output energy is N / divisor^2 times the input energy
    if (absolute(energy_out / (energy_in * points / (divisor * divisor)) - 1.0) > 0.01)
      fail($sformatf("%0d-point FFT, bits %b: energy ratio %f", points, stage_bits,
                     energy_out / (energy_in * points / (divisor * divisor))));
    $display("fft: %0d points, bits %b, worst error %0.3f (limit %0.1f), energy ratio %0.5f",
             points, stage_bits, worst, tolerance, energy_out / (energy_in * points / (divisor * divisor)));
  endtask

  // Check that a half rounds towards plus infinity in every stage
  task automatic check_rounding();
    int re[64];
    int im[64];
    for (int points = 16; points <= 64; points += 48) begin
      foreach (re[n]) begin
        re[n] = 0;
        im[n] = 0;
      end
      re[0] = 1;
      im[0] = -1;
      spadebill_model::fft(points, 6'b111111, re, im);
      for (int v = 0; v < points; v++)
        if (re[v] != 1 || im[v] != 0)
          fail($sformatf("%0d-point impulse (1, -1) gives (%0d, %0d) at %0d, expected (1, 0)", points, re[v], im[v], v));
    end
    $display("rounding: impulse (1, -1) through fully scaled FFTs gives (1, 0) in every bin");
  endtask

  // Compare a whole spectrum with the filter bank and both DFTs in real arithmetic
  task automatic check_spectrum_direct(int taps);
    spadebill_model model;
    int sample_i[3072];
    int sample_q[3072];
    real filtered_re[64][16];
    real filtered_im[64][16];
    real coarse_re[64][16];
    real coarse_im[64][16];
    real sum_re;
    real sum_im;
    real angle;
    real magnitude;
    real error;
    real worst;
    int index;
    int bin;
    int signed_fine;
    int coefficient;

    model = new(taps, 10'h3FF);
    for (int n = 0; n < 3072; n++) begin
      sample_i[n] = draw(65) - 32;
      sample_q[n] = draw(65) - 32;
      model.push_sample(8'(sample_i[n]), 8'(sample_q[n]));
    end

    // Filter the blocks of spectrum 2
    for (int m = 0; m < 64; m++)
      for (int b = 0; b < 16; b++) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (int t = 0; t < taps; t++) begin
          index = 2048 + 16 * (m - t) + b;
          coefficient = pfb_coeff(taps, 16 * (taps - 1 - t) + b);
          sum_re += coefficient * sample_i[index];
          sum_im += coefficient * sample_q[index];
        end
        filtered_re[m][b] = sum_re / 128.0;
        filtered_im[m][b] = sum_im / 128.0;
      end

    // Take the coarse DFT of each block
    for (int m = 0; m < 64; m++)
      for (int c = 0; c < 16; c++) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (int b = 0; b < 16; b++) begin
          angle = -2.0 * PI * b * c / 16.0;
          sum_re += filtered_re[m][b] * $cos(angle) - filtered_im[m][b] * $sin(angle);
          sum_im += filtered_re[m][b] * $sin(angle) + filtered_im[m][b] * $cos(angle);
        end
        coarse_re[m][c] = sum_re / 16.0;
        coarse_im[m][c] = sum_im / 16.0;
      end

    // Take the fine DFT of each channel and compare magnitudes in bin order
    worst = 0.0;
    for (int c = 0; c < 16; c++)
      for (int f = 0; f < 64; f++) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (int m = 0; m < 64; m++) begin
          angle = -2.0 * PI * m * f / 64.0;
          sum_re += coarse_re[m][c] * $cos(angle) - coarse_im[m][c] * $sin(angle);
          sum_im += coarse_re[m][c] * $sin(angle) + coarse_im[m][c] * $cos(angle);
        end
        magnitude = $sqrt(sum_re * sum_re + sum_im * sum_im) / 64.0;
        signed_fine = (f < 32) ? f : f - 64;
        bin = (64 * c + signed_fine + 512) % 1024;
        error = absolute($sqrt(1.0 * model.bin_power(2, bin)) - magnitude);
        if (error > worst)
          worst = error;
      end
    if (worst > 6.0)
      fail($sformatf("spectrum with %0d taps: magnitude error %f against direct DFTs", taps, worst));
    $display("spectrum: %0d taps, worst magnitude error %0.3f against the direct filter bank and DFTs",
             taps, worst);
  endtask

  // Response of coarse channel c to a tone, from a filter bank whose window spans the newest 16 T samples
  function automatic real channel_gain(int taps, int channel, real frequency);
    real sum_re;
    real sum_im;
    real angle;
    real coefficient;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int s = 0; s < 16 * taps; s++) begin
      coefficient = pfb_coeff(taps, s);
      angle = 2.0 * PI * frequency * s - 2.0 * PI * channel * (s % 16) / 16.0;
      sum_re += coefficient * $cos(angle);
      sum_im += coefficient * $sin(angle);
    end
    return sum_re * sum_re + sum_im * sum_im;
  endfunction

  // Power share of a 64-point DFT bin at a distance from the tone
  function automatic real dirichlet_power(real distance);
    real numerator;
    if (absolute(distance) < 1.0e-9)
      return 1.0;
    numerator = $sin(PI * distance) / (64.0 * $sin(PI * distance / 64.0));
    return numerator * numerator;
  endfunction

  // Check that a tone lands in its bin, with its image in the neighbouring coarse channel
  task automatic check_tone(int taps, real frequency);
    spadebill_model model;
    int expected;
    int nearest;
    int channel;
    int neighbour;
    int fine;
    int image;
    int peak_bin;
    bit [31:0] peak;
    real image_ratio;
    real predicted_ratio;
    real leakage;
    real leakage_limit;
    real offset;
    real kept;
    real angle;

    model = new(taps, 10'h3FF);
    for (int n = 0; n < 2048; n++) begin
      angle = 2.0 * PI * frequency * n;
      model.push_sample(8'(round_away(100.0 * $cos(angle))), 8'(round_away(100.0 * $sin(angle))));
    end

    // Expected bin, and the alias of the tone in the coarse channel on its far side
    expected = spadebill_model::tone_bin(frequency);
    nearest = round_away(1024.0 * frequency);
    channel = round_away(nearest / 64.0);
    neighbour = (nearest >= 64 * channel) ? channel + 1 : channel - 1;
    fine = ((nearest - 64 * neighbour + 32) % 64 + 64) % 64 - 32;
    image = ((64 * neighbour + fine + 512) % 1024 + 1024) % 1024;
    predicted_ratio = channel_gain(taps, neighbour, frequency) / channel_gain(taps, channel, frequency);

    // Share of a 64-point DFT's power outside the three bins round an off-bin tone
    offset = 1024.0 * frequency - nearest;
    kept = 0.0;
    for (int m = -1; m <= 1; m++)
      kept += dirichlet_power(offset - m);
    leakage_limit = (1.0 - kept) / dirichlet_power(offset) * (1.0 + predicted_ratio) + 0.005;

    peak_bin = 0;
    peak = 0;
    for (int k = 0; k < 1024; k++)
      if (model.bin_power(1, k) > peak) begin
        peak = model.bin_power(1, k);
        peak_bin = k;
      end
    image_ratio = 1.0 * model.bin_power(1, image) / model.bin_power(1, expected);

    // Power outside the bin, the image and their neighbours, as a share of the peak
    leakage = 0.0;
    for (int k = 0; k < 1024; k++)
      if ((k < expected - 1 || k > expected + 1) && (k < image - 1 || k > image + 1))
        leakage += model.bin_power(1, k);
    leakage = leakage / peak;

    if (peak_bin != expected || peak == 0)
      fail($sformatf("tone %f with %0d taps peaks in bin %0d, expected %0d", frequency, taps, peak_bin, expected));
    if (absolute(image_ratio - predicted_ratio) > 0.1 * predicted_ratio + 0.002)
      fail($sformatf("tone %f with %0d taps: image in bin %0d at %f of the peak, expected %f",
                     frequency, taps, image, image_ratio, predicted_ratio));
    if (leakage > leakage_limit)
      fail($sformatf("tone %f with %0d taps leaks %f of its peak", frequency, taps, leakage));
    $display("tone: f %9.6f, %0d taps, bin %4d (expected %4d), image %4d at %0.4f (expected %0.4f), leakage %0.5f (limit %0.4f)",
             frequency, taps, peak_bin, expected, image, image_ratio, predicted_ratio, leakage, leakage_limit);
  endtask

  // Check the bin order of the output steps
  task automatic check_bin_order();
    bit seen[1024];
    int bin;
    foreach (seen[k])
      seen[k] = 0;
    for (int s = 0; s < 1024; s++) begin
      bin = spadebill_model::step_bin(s);
      if (bin < 0 || bin > 1023 || seen[bin])
        fail($sformatf("step %0d maps to bin %0d twice or out of range", s, bin));
      else
        seen[bin] = 1;
    end
    if (spadebill_model::step_bin(0) != 512 || spadebill_model::step_bin(1) != 0 ||
        spadebill_model::step_bin(16) != 480 || spadebill_model::step_bin(17) != 992 ||
        spadebill_model::step_bin(16 * 32) != 513)
      fail("step to bin map misses DC, the band edge or the fine bin sign");
    if (spadebill_model::tone_bin(0.0) != 512 || spadebill_model::tone_bin(0.5) != 0 ||
        spadebill_model::tone_bin(-0.5) != 0 || spadebill_model::tone_bin(1.0 / 1024.0) != 513 ||
        spadebill_model::tone_bin(-3.0 / 1024.0) != 509)
      fail("tone bin map");
    $display("order: 1,024 steps map to distinct bins, DC and band edges in place");
  endtask

  // Check the running values, the split and the frame against hand-worked cases
  task automatic check_doppler();
    spadebill_model model;
    spadebill_model second_model;
    longint sums[1024];
    longint total;
    longint position;
    longint weight_high;
    longint weight_low;
    int drops;
    int offset;
    int slope;
    int word;
    int fraction;
    bit dropped;
    bit [31:0] words[1025];
    longint expected_sum;

    model = new(4, 10'h3FF);
    for (int n = 0; n < 6 * 1024; n++)
      model.push_sample(8'(draw(256) - 128), 8'(draw(256) - 128));

    // No load: every bin stays in its word
    void'(model.contribution(1, sums, drops, dropped));
    for (int k = 0; k < 1024; k++)
      if (sums[k] != model.bin_power(1, k))
        fail($sformatf("unshifted bin %0d moved", k));
    if (drops != 0 || dropped)
      fail($sformatf("unshifted spectrum counts %0d dropped updates, expected none", drops));

    // Offset of 2.5 bins: half of each power moves two words up and half three words up
    model.load_at(2, 32'h0002_8000, 0, 0, 0);
    void'(model.contribution(2, sums, drops, dropped));
    for (int w = 0; w < 1024; w++) begin
      expected_sum = 0;
      if (w >= 2)
        expected_sum += model.bin_power(2, w - 2) - model.bin_power(2, w - 2) * 128 / 256;
      if (w >= 3)
        expected_sum += model.bin_power(2, w - 3) * 128 / 256;
      if (sums[w] != expected_sum)
        fail($sformatf("offset 2.5: word %0d holds %0d, expected %0d", w, sums[w], expected_sum));
    end
    if (drops != 5)
      fail($sformatf("offset 2.5 drops %0d updates, expected 5", drops));

    // Conservation: kept plus dropped weight is the spectrum's power
    model.load_at(3, 32'hFFF0_1234, 32'h9000_0000, 32'h0001_8000, 32'h0100_0000);
    for (int j = 3; j < 6; j++) begin
      void'(model.contribution(j, sums, drops, dropped));
      model.running_values(j, offset, slope);
      total = 0;
      for (int w = 0; w < 1024; w++)
        total += sums[w];
      for (int k = 0; k < 1024; k++) begin
        model.split(j, k, position, word, fraction, weight_high, weight_low);
        if (weight_high + weight_low != model.bin_power(j, k) || fraction != ((position >>> 8) & 255) ||
            position != 65536 * longint'(k) + offset + ((longint'(slope) * k) >>> 15))
          fail($sformatf("split of bin %0d in spectrum %0d", k, j));
        if (word < 0 || word > 1023)
          total += weight_low;
        if (word + 1 < 0 || word + 1 > 1023)
          total += weight_high;
      end
      expected_sum = 0;
      for (int k = 0; k < 1024; k++)
        expected_sum += model.bin_power(j, k);
      if (total != expected_sum)
        fail($sformatf("spectrum %0d: kept and dropped weight %0d, power %0d", j, total, expected_sum));
    end

    // Dropped updates of a silent spectrum are not counted
    second_model = new(4, 10'h3FF);
    for (int n = 0; n < 1024; n++)
      second_model.push_sample(0, 0);
    second_model.load_at(0, 32'hFFFE_8000, 0, 0, 0);
    void'(second_model.contribution(0, sums, drops, dropped));
    if (drops != 0 || dropped)
      fail($sformatf("offset -1.5 on a silent spectrum counts %0d dropped updates, expected none", drops));

    // Offset -1.5 drops both words of bin 0 and the lower word of bin 1
    second_model = new(4, 10'h3FF);
    for (int n = 0; n < 1024; n++)
      second_model.push_sample(8'(draw(256) - 128), 8'(draw(256) - 128));
    second_model.load_at(0, 32'hFFFE_8000, 0, 0, 0);
    void'(second_model.contribution(0, sums, drops, dropped));
    if (drops != (second_model.bin_power(0, 0) != 0 ? 2 : 0) + (second_model.bin_power(0, 1) != 0 ? 1 : 0) || !dropped)
      fail($sformatf("offset -1.5 counts %0d dropped updates, expected 3", drops));

    // Running values advance modulo 2^32 from a load
    second_model = new(4, 10'h3FF);
    second_model.load_at(1, 32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0001, 32'hFFFF_FFFF);
    second_model.load_at(4, 32'hFFF0_1234, 32'h9000_0000, 32'h0001_8000, 32'h0100_0000);
    second_model.running_values(0, offset, slope);
    if (offset != 0 || slope != 0)
      fail("spectrum 0 without a load is not at zero");
    second_model.running_values(1, offset, slope);
    if (offset != 32'h7FFF_FFFF || slope != 32'h8000_0000)
      fail("a load does not set O and S");
    second_model.running_values(3, offset, slope);
    if (offset != 32'h8000_0001 || slope != 32'h7FFF_FFFE)
      fail($sformatf("running values do not wrap modulo 2^32: O %h S %h", offset, slope));
    second_model.running_values(4, offset, slope);
    if (offset != 32'hFFF0_1234 || slope != 32'h9000_0000)
      fail($sformatf("a second load does not set O and S: O %h S %h", offset, slope));
    second_model.running_values(6, offset, slope);
    if (offset != 32'hFFF3_1234 || slope != 32'h9200_0000)
      fail($sformatf("a second load does not replace the rates: O %h S %h", offset, slope));

    // Frame header fields
    if (!model.expected_frame(4, 2, 4097, 1, 0, words))
      fail("frame over completed spectra reported incomplete");
    if (words[0][31:16] != 2 || words[0][15:4] != 1 || words[0][3:0] != 4'b1010)
      fail($sformatf("header %h", words[0]));
    if (model.expected_frame(5, 2, 0, 0, 0, words))
      fail("frame over a missing spectrum reported complete");
    if (model.total_drops(3, 3) == 0)
      fail("drops not summed");
    $display("doppler: hand-worked offsets, conservation of power, wrap and header checked");
  endtask

  // Check saturation of sums and a reset that repeats the same spectra
  task automatic check_saturation_and_reset();
    spadebill_model model;
    bit [31:0] words[1025];
    bit [31:0] first_power;
    longint sum;

    // Fold a full-scale DC tone onto one word with no scaling
    model = new(5, 10'h000);
    for (int n = 0; n < 4 * 1024; n++)
      model.push_sample(8'sd127, 8'sd127);
    model.load_at(0, 32'h0000_0000, 32'h8000_0001, 0, 0);
    if (!model.expected_frame(0, 4, 0, 0, 0, words))
      fail("saturation frame incomplete");
    sum = 0;
    for (int j = 0; j < 4; j++)
      sum += model.bin_power(j, 512);
    if (sum <= 64'hFFFF_FFFF || words[0][0] != 1'b1)
      fail($sformatf("saturation flag missing, sum of DC power %0d", sum));
    for (int w = 1; w < 1025; w++)
      if (words[w] != 32'hFFFF_FFFF && words[w] > 64'hFFFF_FFFF)
        fail("word past the limit");

    // Reset and repeat: numbering restarts and results repeat
    first_power = model.bin_power(2, 512);
    model.reset();
    if (model.spectra() != 0 || model.bin_power(0, 512) != 0)
      fail("reset keeps spectra");
    for (int n = 0; n < 3 * 1024; n++)
      model.push_sample(8'sd127, 8'sd127);
    if (model.spectra() != 3 || model.bin_power(2, 512) != first_power)
      fail("spectra after reset differ");
    if (!model.expected_frame(0, 1, 0, 0, 0, words) || words[0][1] != 1'b0)
      fail("a load survived the reset");

    // A smaller shift gives four times the power per stage
    model = new(4, 10'h3FF);
    for (int n = 0; n < 2048; n++)
      model.push_sample(8'(round_away(20.0 * $cos(2.0 * PI * 0.125 * n))),
                        8'(round_away(20.0 * $sin(2.0 * PI * 0.125 * n))));
    first_power = model.bin_power(1, 640);
    model.reset();
    model.set_scale(10'h37F);
    for (int n = 0; n < 2048; n++)
      model.push_sample(8'(round_away(20.0 * $cos(2.0 * PI * 0.125 * n))),
                        8'(round_away(20.0 * $sin(2.0 * PI * 0.125 * n))));
    if (absolute(1.0 * model.bin_power(1, 640) / first_power - 4.0) > 0.05 || model.scale_of(1) != 10'h37F)
      fail($sformatf("one shift less gives a power ratio of %f", 1.0 * model.bin_power(1, 640) / first_power));
    $display("saturation and reset: flag, limit, repeat after reset and stage shift checked");
  endtask

  initial begin
    errors = 0;
    lcg_state = 32'd20260101;

    check_tables();
    check_bin_order();
    check_rounding();
    check_fft(16, 6'b000000, 500, 8.0);
    check_fft(16, 6'b001111, 20000, 4.0);
    check_fft(64, 6'b000000, 200, 24.0);
    check_fft(64, 6'b111111, 20000, 6.0);
    check_fft(64, 6'b010101, 2000, 24.0);
    check_spectrum_direct(3);
    check_spectrum_direct(6);
    check_tone(4, 0.0);
    check_tone(4, 37.0 / 1024.0);
    check_tone(4, -100.0 / 1024.0);
    check_tone(3, 140.0 / 1024.0);
    check_tone(5, -276.0 / 1024.0);
    check_tone(6, -0.5);
    check_tone(6, 415.0 / 1024.0);
    check_tone(4, 0.3 + 0.2 / 1024.0);
    check_doppler();
    check_saturation_and_reset();

    if (errors == 0)
      $display("SELFCHECK PASS");
    else
      $error("SELFCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
