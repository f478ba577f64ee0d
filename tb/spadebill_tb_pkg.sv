// Spadebill testbench classes

package spadebill_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import spadebill_model_pkg::*;

  // rd_ready modes of the readout receiver
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLED = 2;
  localparam int READY_STALL_AT = 3;
  localparam int READY_TAKE_AT = 4;

  string test_name = "";

  // Stop the run with a reason
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    $finish;
  endfunction

  // Xorshift generator, so that a run repeats exactly whatever seed the simulator takes
  class bench_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1F2E_3D4C : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform integer from low to high, both included
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Words of one frame as taken from the readout stream
  class readout_frame;
    bit [31:0] words[$];
    bit aborted;
    bit after_readout_reset;
    int epoch;
    realtime end_time;
  endclass

  // Everything the bench knows about the core between two core resets
  class bench_epoch;
    int number;
    spadebill_model model;
    bit [9:0] scale;

    // Samples taken, with the clk_core edges of sample 0 and of each frame's last sample
    int samples;
    longint sample_zero_edge;
    longint frame_last_edges[$];

    // Spectra tagged by the strobe
    bit tags[int];

    // Integration rule in force and the next frame expected
    int source;
    int count;
    int next_first;
    int next_sequence;
    int frames_checked;
    int frames_lost;
    int readout_resets;
    int skipped;
    int saturated_frames;
    int dropped_frames;

    // Spectra counts that the test set for the frames from a spectrum on, and the first candidate
    // distance of such a frame when a skipped candidate changed the count
    int count_from[int];
    int first_period_from[int];
    int first_period;

    // A change of source whose boundary falls between two spectra
    bit change_pending;
    int change_source;
    int change_low;
    int change_high;

    // Spectrum boundaries: clk_core edge phase after sample 0, and the spectrum at boundary 0
    longint boundary_phase;
    int boundary_spectrum;

    // Tones that must peak in their own word from a spectrum on
    int tone_words[$];
    int tone_from;

    function new(int number, int taps, bit [9:0] scale, int source, int count);
      this.number = number;
      this.scale = scale;
      this.source = source;
      this.count = count;
      model = new(taps, scale);
      samples = 0;
      next_first = 0;
      next_sequence = 0;
      frames_checked = 0;
      frames_lost = 0;
      readout_resets = 0;
      skipped = 0;
      saturated_frames = 0;
      dropped_frames = 0;
      first_period = 0;
      change_pending = 0;
      change_source = 0;
      change_low = 0;
      change_high = 0;
      boundary_phase = -1;
      boundary_spectrum = 0;
      tone_from = 0;
    endfunction
  endclass

endpackage
