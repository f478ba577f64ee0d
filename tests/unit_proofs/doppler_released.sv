// Release 1.2's doppler with the revision's ports

module doppler_released (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        in_valid,
  input  logic [31:0] in_power,
  input  logic [9:0] in_index,
  input  logic [1:0] frame_tag,
  input  logic [31:0] shadow_offset,
  input  logic [31:0] shadow_slope,
  input  logic [31:0] shadow_offset_rate,
  input  logic [31:0] shadow_slope_rate,
  input  logic        load_toggle,
  input  logic        cfg_in_reset,
  output logic        load_done_toggle,
  output logic [31:0] load_spectrum,
  output logic [31:0] spectrum_count,
  output logic [31:0] drop_count,
  output logic        update_valid,
  output logic        update_first,
  output logic        update_tag,
  output logic        update_drop,
  output logic [31:0] update_power,
  output logic [31:0] update_high,
  output logic        even_high,
  output logic [8:0] even_address,
  output logic [8:0] odd_address,
  output logic        even_keep,
  output logic        odd_keep
);

  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  doppler u_released (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_in_reset      (core_in_reset),
    .in_valid           (in_valid),
    .in_power           (in_power),
    .in_index           (in_index),
    .frame_tag          (frame_tag),
    .shadow_offset      (shadow_offset),
    .shadow_slope       (shadow_slope),
    .shadow_offset_rate (shadow_offset_rate),
    .shadow_slope_rate  (shadow_slope_rate),
    .load_toggle        (load_toggle),
    .cfg_in_reset       (cfg_in_reset),
    .load_done_toggle   (load_done_toggle),
    .load_spectrum      (load_spectrum),
    .spectrum_count     (spectrum_count),
    .drop_count         (drop_count),
    .update_valid       (update_valid),
    .update_first       (update_first),
    .update_tag         (update_tag),
    .update_drop        (update_drop),
    .update_power       (update_power),
    .update_high        (update_high),
    .even_high          (even_high),
    .even_address       (even_address),
    .odd_address        (odd_address),
    .even_keep          (even_keep),
    .odd_keep           (odd_keep)
  );

endmodule
