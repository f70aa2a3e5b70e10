module hvr_fabric (clk, rst_n, scan_en, scan_in, scan_out, hv_in_valid, hv_in_data, hv_out_valid, hv_out_data,
  result_valid, key_valid, cfg_commit, blk_valid);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input hv_in_valid;
  input [1:0] hv_in_data;
  output hv_out_valid;
  output [1:0] hv_out_data;
  input [1:0] result_valid;
  output [1:0] key_valid;
  input [1:0] cfg_commit;
  output [1:0] blk_valid;

  wire clk_tile;
  wire rst_tile;
  wire scan_en_tile;
  wire cfg_far;
  wire hv_mid_valid;
  wire [1:0] hv_mid_data;
  wire [1:0] scan_mid;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_tile));
  BUFx2_ASAP7_75t_R rst_buffer (.A(rst_n), .Y(rst_tile));
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_tile));
  BUFx2_ASAP7_75t_R cfg_buffer (.A(cfg_commit[1]), .Y(cfg_far));

  hvr_tile \gen_tile[0].tile  (.clk(clk_tile),
    .hv_in_valid(hv_in_valid),
    .hv_in_data(hv_in_data),
    .result_valid(result_valid[0]),
    .cfg_commit(cfg_commit[0]),
    .rst_n(rst_tile),
    .scan_en(scan_en_tile),
    .scan_in(scan_in),
    .hv_out_valid(hv_mid_valid),
    .hv_out_data(hv_mid_data),
    .key_valid(key_valid[0]),
    .blk_valid(blk_valid[0]),
    .scan_out(scan_mid));

  hvr_tile \gen_tile[1].tile  (.clk(clk_tile),
    .hv_in_valid(hv_mid_valid),
    .hv_in_data(hv_mid_data),
    .result_valid(result_valid[1]),
    .cfg_commit(cfg_far),
    .rst_n(rst_tile),
    .scan_en(scan_en_tile),
    .scan_in(scan_mid),
    .hv_out_valid(hv_out_valid),
    .hv_out_data(hv_out_data),
    .key_valid(key_valid[1]),
    .blk_valid(blk_valid[1]),
    .scan_out(scan_out));
endmodule
